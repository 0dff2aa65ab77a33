.. ------------------------------------------------------------------------------
.. 11_release_1_0.rst    Build and release runs of release 1.0
.. ------------------------------------------------------------------------------

=================================
Release 1.0 build and sign-off
=================================

1 Runs
======

Release 1.0 was built from a fresh clone of commit c23edbc with an empty build folder, in the three
steps below, one after the other on one machine.

=====  =======================================================  ==========  ============================
Run    Command                                                  Time        Result
=====  =======================================================  ==========  ============================
S2     ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``        43 min      SIGNOFF PASS (29 passed),
                                                                            every own check passed
H1     ``make handoff THREADS=6``                               22 min      exit 0, 14 views, every
                                                                            hand-off check passed
R1     ``signoff run signoff/flit_tracer.toml -j 10 --release   37 min      SIGNOFF PASS (30 passed),
       --out build/signoff/release``                                        release bars met
=====  =======================================================  ==========  ============================

S2 is recorded in the run record "Whole sign-off run S2 with the pause and capture". Its figures
renewed runs/signoff.csv, which R1 compared the release's figures with.

2 Hand-off build
================

H1 wrote the GDS, the netlist, the LEF, Liberty and SPEF at SS and FF, the SDC of func, shift and
capture at SS and FF, the top's lines (flit_tracer_top.sdc) and the manifest into build/handoff.
Its own checks passed, as its log shows::

    handoff: PASS, 16812 checks passed, 0 failed
    abstract ports: PASS, tolerance 5.0 ps, 0 failed
    manifest: 14 views, layout judged by S1

The manifest named the run S1, because the default run name in flow/handoff.mk at commit c23edbc was
still S1. The layout it names is that of S2 (the DEF's SHA-256 equals the one S2 judged). The
manifest was written again with ``make handoff HANDOFF_RUN=S2`` after R1, and the default is S2
from commit e3ccf2c on.

3 Release run
=============

R1 ran every check with the release bars on the layout of S2 and the hand-off build beside it. It
ended in SIGNOFF PASS with exit status 0, and its record check compared the release's figures with
those that S2 wrote::

    PASS  faults       2 of 2 items passed, 61 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_record_rate_pct=100 synth_cells=51249 die_area_um2=25025 core_area_um2=18402
    cell_area_um2=10149 wire_length_um=5.8069e+05 power_mw=136.7 period_ns=0.8889
    setup_slack_ns=0.074125 hold_slack_ns=0.004882 ...
    SIGNOFF PASS flit_tracer: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of S2. Its notes are those of S2 (run record "Whole sign-off run S2 with
the pause and capture", section 1): macro figures are estimates from the typical-only view, the
capture reset crossings are listed and not verified, one rtl compare point rests on random cycles,
mutant 109 survives, and the two multicycles of constraints/clocks.sdc rest on RTL assertions.

4 Not checked
=============

* The hand-off views were checked by make handoff's own checks and by R1's checks of the layout.
  No chiplet top has read them.
* The figures of the open items (specification, section 11) are not release bars and stay open.
