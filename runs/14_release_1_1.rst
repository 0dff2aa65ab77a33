.. ------------------------------------------------------------------------------
.. 14_release_1_1.rst    Build and release runs of release 1.1
.. ------------------------------------------------------------------------------

=================================
Release 1.1 build and sign-off
=================================

1 Runs
======

Release 1.1 is the layout of run S4, built from a fresh clone of commit 82ae805 with an empty build
folder. The release runs were made on the same clone after it was brought to commit eae155c, whose
design files (RTL, constraints, flow, synthesis script and sign-off configurations) equal those of
82ae805, so make rebuilt nothing. The steps ran one after the other on one machine, except that the
hand-off build ran beside R2 and the end of S4's own checks.

=====  ==========================================================  ==========  ================================
Run    Command                                                     Time        Result
=====  ==========================================================  ==========  ================================
S4     ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``           89 min      SIGNOFF PASS at both grades (29
                                                                               passed each), every own check
                                                                               passed at both
H2     ``make handoff HANDOFF_RUN_1125=S4 HANDOFF_RUN_1250=S4``    38 min      exit 0, 20 views, every hand-off
                                                                               check passed
R2     ``signoff run signoff/flit_tracer_1250.toml -j 8 --release  36 min      SIGNOFF PASS (30 passed),
       --out build/signoff/release_1250``                                      release bars met
R3     ``signoff run signoff/flit_tracer.toml -j 8 --release       33 min      SIGNOFF PASS (30 passed),
       --out build/signoff/release_1125``                                      release bars met
=====  ==========================================================  ==========  ================================

S4 is recorded in the run record "Closure of the 1.25 GHz grade", section 5. Its figures renewed
runs/signoff.csv for both configurations, and R2 and R3 compared the release's figures with them.

2 Hand-off build
================

H2 wrote the GDS, the netlist, the LEF, and Liberty and SPEF at SS and FF once for both grades, the
SDC of func, shift and capture at SS and FF for each grade in build/handoff/1125 and
build/handoff/1250, the top's lines (flit_tracer_top.sdc) and the manifest. It started while the own
checks of S4 were still running, after both sign-off reports had been written, and reads nothing that
those checks write. Its checks passed, as its log shows::

    handoff: PASS, 16816 checks passed, 0 failed
    standalone sdc: PASS at grade 1125, 7 files, 0 faults
    abstract ports at grade 1125: PASS, tolerance 5.0 ps, 0 failed
    standalone sdc: PASS at grade 1250, 7 files, 0 faults
    abstract ports at grade 1250: PASS, tolerance 5.0 ps, 0 failed
    manifest: 20 views, layout judged by 1125:S4,1250:S4

Every one of the twelve delivered SDC files read with ``check_setup: clean`` in a fresh session. The
Liberty written at grade 1250 agreed with the delivered one, written at 1125, within 0.01, and only
the clk_adp minimum period differed (by 0.0002 ps at SS). The abstract's clk_adp minimum period is
762.2 ps at SS, below the 800 ps of grade 1250. ``make handoff-cases`` then failed each bad case as it
must, on the same clone. The manifest names commit eae155c, at which the clone stood, for the views
of the layout; the run record "Abstract port timing of run S4" gives the port figures.

3 Release runs
==============

R2 and R3 ran every check with the release bars on the layout of S4, each with the hand-off build
beside it, and compared the release's figures with those that S4 wrote. R2 ended as below::

    PASS  faults       2 of 2 items passed, 59 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_record_rate_pct=100 synth_cells=50781 die_area_um2=25025 core_area_um2=18402
    cell_area_um2=10134 wire_length_um=5.8445e+05 power_mw=151.47 period_ns=0.8
    setup_slack_ns=0.049999 hold_slack_ns=0.003441 ...
    SIGNOFF PASS flit_tracer_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

R3 ended as below::

    PASS  faults       2 of 2 items passed, 67 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_record_rate_pct=100 synth_cells=50781 die_area_um2=25025 core_area_um2=18402
    cell_area_um2=10134 wire_length_um=5.8445e+05 power_mw=136.13 period_ns=0.8889
    setup_slack_ns=0.1389 hold_slack_ns=0.003441 ...
    SIGNOFF PASS flit_tracer: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of both release runs equal those of S4. Their notes are those of S4: macro figures are
estimates from the typical-only view, the power leaves glitches out, LVS traces metal and vias to the
cells' pins without device extraction, and the capture reset crossings are listed with a reason and
not verified.

4 Not checked
=============

* The release runs were made on commit eae155c, not on 82ae805, where S4 was built. The commits
  between them change documents, run records, the sign-off record that S4 wrote, mutant patches
  and the mutant proof jobs, and no input of the layout, so make rebuilt nothing.
* The mutant proofs (``make eq-mutants``) are not part of the release; their result is in the
  mutant record.

