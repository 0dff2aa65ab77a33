.. ------------------------------------------------------------------------------
.. 16_release_1_2.rst    Exclude-rule ECO and spare cells on release 1.1
.. ------------------------------------------------------------------------------

==============================================
Release 1.2: exclude-rule ECO and spare cells
==============================================

1 Runs
======

Release 1.2 is an ECO on the routed database of release 1.1. The RTL, bench and model changes are
patches in eco/ that make applies to a copy, and the layout change is the ECO stage flow/eco1.tcl on
the routed release. The runs that decided it are listed below. 16A to 16D ran in the working build,
whose release database was that of run S4, on files that were then committed without a change to the
ECO's logic. S5 and S6 ran in fresh clones with empty build folders, so each built release 1.1 again
before the ECO. S6 is the one make signoff of the committed flow, start to end.

=====  ===========  =======================================================  ===================================
Run    Commit       What ran                                                 Result
=====  ===========  =======================================================  ===================================
16A    uncommitted  ECO stage without the spares, then equiv, rtl,           all passed, setup +50.0 ps, hold
                    structure, crossings and slack at grade 1250             +8.7 ps; frozen could not read the
                                                                             start database, so its DEF is named
16B    uncommitted  the same layout, layout and deck checks at grade 1250    frozen, placement, grid, LVS, DRC,
                                                                             routing, clocks, sdc, constrained
                                                                             and exceptions passed; power and IR
                                                                             failed, because the release bench
                                                                             rejects PARAM bit 8
16C    uncommitted  ECO stage with the spares, whole run at grade 1250       24 checks passed (equiv, rtl,
                                                                             gatesim, frozen, slack among them)
                                                                             before the run was stopped to free
                                                                             cores for S5
16D    uncommitted  the same layout, whole run at grade 1125                 29 checks passed; faults failed
                                                                             because the clean bench's compile
                                                                             was stopped by a clean-up of S5's
                                                                             processes, and record had no row
S5     1ec8c10,     release 1.1 rebuilt and signed off, ECO stage, ECO       SIGNOFF PASS at all four
       b42d360      sign-off at both grades, own checks of both layouts      configurations (29, 29, 30 and 30
                                                                             passed), own checks below
H3     b40d33b      make handoff on S5's clone (section 8)                   every check passed, 20 views
R4     b40d33b      make release, grade 1250 ECO configuration, on S5's      SIGNOFF PASS, 31 passed, release
                    clone and record                                         bars met, record within 2%
R5     b40d33b      make release, grade 1125 ECO configuration, beside R4    SIGNOFF PASS, 31 passed, release
                                                                             bars met, record within 2%
S6     49a1e56      make signoff THREADS=8 SIGNOFF_FLAGS=--record in a       SIGNOFF PASS at all four
                    fresh clone with an empty build folder (section 1.1)     configurations (29, 29, 30 and 30
                                                                             passed), every own check passed;
                                                                             every figure equal to S5's
R6     49a1e56      make release on S6's clone, grade 1250 ECO               SIGNOFF PASS, 31 passed, release
                    configuration                                            bars met, record within 2%
R7     49a1e56      make release on S6's clone, grade 1125 ECO               SIGNOFF PASS, 31 passed, release
                    configuration, beside R6                                 bars met, record within 2%
H4     49a1e56      make handoff on S6's clone, beside R6 and R7             every check passed, 20 views,
                                                                             manifest names S6
=====  ===========  =======================================================  ===================================

S5 began as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 1ec8c10. It built release
1.1 again, with every DEF and the synthesized netlist equal to those of run S4 by SHA-256, signed it
off at both grades side by side (SIGNOFF PASS, 29 passed each, every figure equal to S4's), and ran
the ECO stage and the ECO's synthesis. It then stopped at the ECO pair, because the sign-off command
refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit b42d360 made the release bars a target of their own (make release). The rest of S5 ran by
hand in the same clone at that commit, with the commands that make signoff now runs: the ECO pair
with ``--record`` side by side at four threads, the own checks of release 1.1 beside it, and then the
own checks of the ECO. The ECO layout of S5 is equal, by SHA-256 of its DEF, to that of 16C and 16D.
The release runs R4 and R5 then ran side by side on the same clone (make release, 69 minutes), beside
the hand-off build, and compared the ECO's figures with the record that S5 wrote.

1.1 Run S6
----------

S6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 49a1e56 in a fresh clone with an
empty build folder, run once from start to end (23:02 to 01:51 UTC, 2 hours 49 minutes; make exit
0). It synthesized and built release 1.1 (layout stages about 3 minutes), signed it off at both
grades side by side at four threads each (76 minutes), ran the ECO stage and the ECO's synthesis,
signed the ECO off at both grades side by side (81 minutes), and ran the own checks of both layouts::

    flit_tracer_1250: SIGNOFF PASS flit_tracer_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    flit_tracer: SIGNOFF PASS flit_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    flit_tracer_1250_eco1: SIGNOFF PASS flit_tracer_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    flit_tracer_eco1: SIGNOFF PASS flit_tracer_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Against S5: the synthesized netlists, the release DEF and the ECO DEF are equal by SHA-256 (release
DEF dd766ec7..., ECO DEF ab8c6e03..., ECO netlist 97647a2f...); every figure of the four
report.json files is equal except the RTL simulation's run time; the record, runs/signoff.csv, which
S6 wrote with --record, is unchanged in the clone. Every own check passed on its first run, the clock
checks of the ECO among them (section 7). The own fill check and the net analysis of section 2 were
committed after 49a1e56 and ran on S6's build from commit 9503646.

make release then ran on S6's clone (R6 and R7 side by side, 82 minutes) beside make handoff (H4,
48 minutes, section 8)::

    flit_tracer_1250_eco1: SIGNOFF PASS flit_tracer_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    flit_tracer_eco1: SIGNOFF PASS flit_tracer_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Their record checks compare every figure with runs/signoff.csv within 2%, and pass.

2 The ECO stage
===============

The stage reads release 1.1's final database, takes out fill, adds the logic and the spares as named
cells at the place of the cells that they drive, and legalizes only the new cells, with every release
cell locked. It then pads hold in two passes and routes incrementally, so that only the nets whose
pins changed lose their wires. These lines are from its log in S5::

    eco: 63508 cells and 62824 nets at the start
    eco cells: 334 added, 60 of them scan flops
    spares: 48 groups on a 8 x 6 grid, pitch 19.23 x 19.93 um, 0 points skipped
    eco: 60 ends under 9.5 ps hold at FF in 18 tables
    eco: 60 hold cells from the release's sign-off
    eco: 10 hold cells from the routed ECO
    eco: 0 antenna violations
    eco: 0 router violations
    eco: 980 cells added, 0 removed, 0 resized, 0 moved
    eco: fill cells 290967 at the start, 286469 after the ECO
    eco: 729 nets rerouted
    run: eco1 24 s, peak 2.5 GB

The new logic is 334 cells and cuts 160 release nets (specification, section 12.3), the spares are 48
groups of 12 cells (section 12.4), and the hold repair added 70 delay cells. The legalizer moved 8 new
cells over more than 12 rows, the farthest by 7.7 um (a master EXCL flop), because the rows beside the
APB registers were full. The frozen check of S5 counts the changes below against the release 1.1
DEF, with the ECO's own goals.

=============  =============  ========  ========
Figure         Goal           1250, S5  1125, S5
=============  =============  ========  ========
cells_added    at most 1,060  980       980
cells_removed  0              0         0
cells_resized  0              0         0
cells_moved    0              0         0
nets_rerouted  at most 1,200  914       914
=============  =============  ========  ========

The frozen check counts 914 rerouted nets, where the stage's own count of nets whose pins changed is
729. make eco-route-diff (scripts/eco_route_diff.py, an analysis and not a check) sorts the nets of the
ECO layout against release 1.1's DEF, on the layout of S5 and S6, which are equal::

    nets: 452 added, 0 removed, 277 with changed pins, 185 with changed wiring alone
    nets: added, changed pins and changed wiring together 914
    wiring alone by use: CLOCK 2, SIGNAL 183
    wiring alone by the nearest new cell to the wires' box: within 1 um 185, 1 to 10 um 0, farther than 10 um 0
    wiring alone, clock nets: clknet_leaf_213__016419_ clknet_leaf_230__016419_

The 185 nets whose pins did not change are neighbours that the router moved to make room: each has a
new cell within 1 um of its wires. Two of them are clock leaf nets of clk_adp; the clock checks of
the ECO layout (section 6) include their sinks.

The fill count fell by 4,498 cells where the new cells went. The frozen check leaves fill out of its
comparison, and an except entry for fill failed as matching no change (16A), so the configurations
list none. The own fill check (make check-eco-fill, scripts/check_eco_fill.py) stands in, on the
layout of S5 and S6::

    fill: start layout 290967 filler cells, ECO layout 286469; 980 new cells (logic 334, spare 576, hold 70)
    fill: 4773 filler cells of the start layout replaced by new cells, 136.804 um2 (hold 161, hold/logic 1, logic 1657, logic/spare 1, spare 2953)
    fill: row length lost with no new cell 0.000 um, fill on former non-fill sites 0.000 um
    check_eco_fill: PASS

It writes the 4,773 replaced filler cells to build/own_eco1/eco_fill_replaced.txt. Its two bad
inputs, a filler cell taken out and one added on a release cell's site, fail as they must (make
check-eco-fill-cases).

3 Hold repair
=============

The first pass read the sign-off tables of S5's base pair (18 tables, every mode and corner at both
grades) and padded the 60 endpoints under the 9.5 ps aim at FF. The worst of them are listed below,
as the stage printed them, with the least setup slack that the same tables give. Those at the trace
FIFO's write data are macro pins, so their figures rest on the typical-only macro view and are
estimates::

    eco hold: u_trace_fifo.gen_bank[3].memory.regfile/wdata_in[5]     6.1 ps short, setup 192.4 ps, HB1xp67
    eco hold: u_trace_fifo.gen_bank[3].memory.regfile/wdata_in[2]     5.6 ps short, setup 211.0 ps, HB1xp67
    eco hold: u_trace_fifo.gen_bank[0].memory.regfile/wdata_in[46]    5.3 ps short, setup 140.0 ps, HB1xp67
    eco hold: u_trace_fifo.gen_bank[0].memory.regfile/wdata_in[44]    4.5 ps short, setup 138.7 ps, HB1xp67
    eco hold: u_retry_interface.tx_release_seq[5]$_SDFF_PP0_/D        3.8 ps short, setup 597.5 ps, HB1xp67

The least setup slack of a padded endpoint is 138.7 ps, at 800 ps and SS, against a cost of about 2
ps of setup for each picosecond of pad, so the pads fit. Setup at SS is +50.0 ps at grade 1250 after
the ECO, as before it. The second pass, on the routed ECO with its own extraction, padded 10 more
endpoints, among them the APB read data of PARAM bit 8 and of RULE_CFG bit 3 (16.4 ps and 0.8 ps
short, from the port through the new AO31) and a scan path from a new slot_excluded flop into the next
slot_hits flop (3.8 ps short), which the first pass could not see.

The worst hold after the ECO is +8.3 ps at FF in every mode at both grades, on the pick crossing from
clk_q into the trace FIFO's write data on clk_adp (u_record_merge.pick[635] to wdata_in[50] of bank
0), timed at its real edge with no multicycle (review row E4). It meets the +8 ps target with 0.3 ps
to spare. The layout's own extraction read that endpoint at or above 9.5 ps, so the aim of 9.5 ps
covered 1.2 ps of the difference between the two extractions there, and no more.

4 Release 1.1 against release 1.2
=================================

The main figures of both releases at both grades are given below, from the sign-off reports of runs
S4 and S5.

=================================  ============  ============  ============  ============
Figure                             1250, S4      1250, S5      1125, S4      1125, S5
=================================  ============  ============  ============  ============
Setup, func, SS                    +50.0 ps      +50.0 ps      +138.9 ps     +138.9 ps
Setup, func, FF                    +221.5 ps     +221.9 ps     +310.4 ps     +310.8 ps
Hold, func, FF                     +3.4 ps       +8.3 ps       +3.4 ps       +8.3 ps
Hold, func, SS                     +23.9 ps      +27.3 ps      +23.9 ps      +27.3 ps
Hold, shift, FF                    +3.4 ps       +8.3 ps       +3.4 ps       +8.3 ps
Hold, shift, SS                    +21.0 ps      +24.2 ps      +21.0 ps      +24.2 ps
Hold, capture, FF                  +3.4 ps       +8.3 ps       +3.4 ps       +8.3 ps
Hold, capture, SS                  +21.0 ps      +24.2 ps      +21.0 ps      +24.2 ps
Worst hold, every mode and corner  +3.4 ps       +8.3 ps       +3.4 ps       +8.3 ps
Clock skew                         26.5 ps       26.7 ps       26.5 ps       26.7 ps
Power at TT, workload              151.5 mW      151.5 mW      136.1 mW      136.2 mW
Static IR drop                     1.96%         1.96%         1.75%         1.75%
Placed cells                       61,275        62,255        61,275        62,255
Synthesized cells                  50,781        51,669        50,781        51,669
Cell area                          10,133.5 um2  10,265.1 um2  10,133.5 um2  10,265.1 um2
Utilization (sign-off core)        73.7%         74.5%         73.7%         74.5%
Wire length                        584,449 um    588,629 um    584,449 um    588,629 um
Router and DRC violations          0             0             0             0
Line / branch coverage             99.1%         99.1%         99.1%         99.1%
Mutants caught, all                100%          100%          100%          100%
Mutants caught, control            95%           100%          95%           100%
=================================  ============  ============  ============  ============

Setup at SS is unchanged at both grades. The veto adds four gates to the compare path into stage 2,
which has a clk_h period and stays off the worst paths. Every hold figure rose, because the delay
cells of the repair sit on the release's shortest paths. The cell count rose by 980, 1.6% of the
placed cells, and the power and IR figures did not move beyond 0.1 mW and 0.01%.

5 Handshake paths of the new bits
=================================

The master-to-active copy of EXCL is timed by the handshake bounds that the constraints set between
pclk and clk_h, not by register names, so the new bits fall under them (review row E5). The worst
setup slack into the six active EXCL flops in func at SS is listed below for both of their sources.

=================================================  ==============  ==============
Start                                              Grade 1250      Grade 1125
=================================================  ==============  ==============
u_apb_registers.master_exclude (pclk, master)      +1448.2 ps      +1626.0 ps
u_reset_control.apb_sync_h.stage_2 (APB reset)     +1336.0 ps      +1513.8 ps
=================================================  ==============  ==============

The exceptions and constrained checks passed at both grades, so no new register was left unconstrained
and every exception still matches.

6 Worst paths
=============

The five worst setup and hold paths of each mode at each grade are in the companion record "Worst
paths of sign-off run S5", generated by scripts/worst_paths.py from S5's sign-off folders.

7 Own checks
============

The project's own checks ran on the ECO layout with make eco-own-checks (build/own_eco1), on the
ECO's parasitics from S5's sign-off of each grade, the patched RTL, the resynthesized netlist and the
ECO's final netlist. The first pass of the clock check failed at both grades on 96 unclocked
registers, the clock pins of the spare flops, which their group's tie cell holds low by design::

    FAIL 1250 func  fast   unclocked registers              96.0 pins limit    0  spare_g000_sdff_0/CLK

Commit ae5525a makes the clock check accept a spare flop's clock pin only where its net is driven by
a TIELO cell, and report the count as a note, and the clock check was run again at both grades in the
same clone (PASS, every figure below). The same fault stopped the hand-off's standalone SDC check in a
trial, and commit b40d33b gives that check the same rule. The spare-cell check's two bad inputs were
added to eco-own-checks by commit 1c6672b and run by hand in S5's clone, where both failed as they
must. The figures are compared with those of release 1.1 (run S4) below.

==========================================  ===================  ===================  ===================
Check                                       Limit                Release 1.1 (S4)     Release 1.2 (S5)
==========================================  ===================  ===================  ===================
Insertion adp / h / q at SS                 350 / 420 / 420 ps   294.3 / 283.7 /      294.5 / 283.8 /
                                                                 289.6 ps             289.7 ps
Insertion adp / h / q at FF                 350 / 420 / 420 ps   187.8 / 180.3 /      188.4 / 180.4 /
                                                                 177.7 ps             177.7 ps
Crossing arrivals adp to h / h to q, SS     80 ps                18.3 / 9.4 ps        19.0 / 9.4 ps
Crossing arrivals adp to h / h to q, FF     80 ps                15.0 / 10.2 ps       15.6 / 10.2 ps
Skew clk_adp / clk_h / clk_q / pclk, SS     80 ps                23.4 / 14.9 / 19.7   23.4 / 14.9 / 19.7
                                                                 / 3.3 ps             / 4.5 ps
SLVT share                                  32%                  1.90%                1.87%
Utilization of the core                     none                 57.3%                57.9%
Scan shift through every chain              all chains           PASS, 8 chains       PASS, 8 chains, 96
                                                                                      spare flops on none
Four-state reset, RTL, synthesized and      no control output X  PASS at both grades  PASS at both grades
final netlists
Spare cells by group and kind, tie-offs,    16 um                none                 PASS, 48 groups,
distance to the nearest group                                                         farthest cell 14.07 um
==========================================  ===================  ===================  ===================

The figures of the clock check do not depend on the grade's period except through the SDC, and read
the same at both grades. The scan shift takes 2,476 cycles a pattern, as in release 1.1.

In S6, make signoff ran the own checks of both layouts itself, and each passed on its first run; the
logs of the ECO's checks differ from S5's only in run times and paths, so every figure above is S6's
too::

    PASS own-mix            both grades, one layout
    PASS own-scan           both grades, one layout
    PASS own-clock          grade 1250
    PASS own-reset          grade 1250
    PASS own-reset-netlist  grade 1250
    PASS own-reset-final    grade 1250
    PASS own-clock          grade 1125
    PASS own-reset          grade 1125
    PASS own-reset-netlist  grade 1125
    PASS own-reset-final    grade 1125
    PASS check-spares       both grades, one layout
    PASS check-spares-cases both grades, one layout

The fill check (make check-eco-fill and check-eco-fill-cases, section 2), which eco-own-checks runs
from commit bf6e8e8 on, ran on S6's build from commit 9503646 and passed; its two bad inputs failed
as they must.

8 Hand-off build
================

H3 is ``make handoff`` on S5's clone, after the sign-off of the ECO pair, at commit b40d33b (it took
47 minutes beside the release runs). It delivers the views of the ECO layout for both grades. Its
checks passed, and its manifest first named no run, because it looked up the judged DEF by file name
and an ECO run also hashes the release DEF that it is frozen against, under the same name. Commit
cc18852 looks the DEF up by its path first, and the manifest alone was written again::

    handoff: PASS, 16816 checks passed, 0 failed
    standalone sdc: PASS at grade 1125, 7 files, 0 faults
    abstract ports at grade 1125: PASS, tolerance 5.0 ps, 0 failed
    standalone sdc: PASS at grade 1250, 7 files, 0 faults
    abstract ports at grade 1250: PASS, tolerance 5.0 ps, 0 failed
    manifest: 20 views, layout judged by 1125:S5,1250:S5

The manifest names release 1.2, the layout's SHA-256 and commit, and run S5 for both grades. The
standalone SDC check first failed in a trial on the 96 tied spare clock pins, which commit b40d33b
accepts where a TIELO drives them. The LEF's pins are those of release 1.1, shape for shape. The
abstract's clk_adp minimum period is 762.3 ps at SS (release 1.1, 762.2 ps) and 440.6 ps at FF
(433.8 ps).

H4 is make handoff on S6's clone at commit 49a1e56, with HANDOFF_RUN_1125=S6 and HANDOFF_RUN_1250=S6,
beside R6 and R7 (48 minutes, exit 0)::

    handoff: PASS, 16816 checks passed, 0 failed
    standalone sdc: PASS at grade 1125, 7 files, 0 faults
    abstract ports at grade 1125: PASS, tolerance 5.0 ps, 0 failed
    standalone sdc: PASS at grade 1250, 7 files, 0 faults
    abstract ports at grade 1250: PASS, tolerance 5.0 ps, 0 failed
    manifest: 20 views, layout judged by 1125:S6,1250:S6

Its manifest names release 1.2, the ECO DEF's SHA-256 (ab8c6e03...), commit 49a1e56 and run S6 for
both grades. Against H3, the netlist, LEF, top SDC, every Liberty view and both SPEF files are equal
by SHA-256; the twelve mode SDC files differ only in the header line that names the commit; the GDS
files have the same size and, compared record by record, differ only in the date stamps of the
library record and of 170 structure records. The twelve port tables (project,
delivered and abstract, func, SS and FF, both grades) hold the same lines as H3's, in another order
(compared sorted). The release 1.1 hand-off H2, which the comparison below needs, was not built
again for S6, so the comparison ran on H3's tables; H4's are the same lines.

The abstract's port tables of H3 were compared with those of release 1.1's hand-off build H2 (make
eco-release-ports RELEASE_HANDOFF=..., scripts/compare_releases.py, tolerance 5 ps a port). The worst
slack of each port group is unchanged within 0.4 ps, or better, as below at SS (grade 1125; grade
1250 reads the same for these groups).

========================  =====  ====  ===========  ===========  ============  ===================
Ports                     Check  Bits  release 1.1  release 1.2  Worst change  Largest port change
========================  =====  ====  ===========  ===========  ============  ===================
rty_* (in, clk_h)         setup  36    +759.6       +759.4       -0.2          23.2
rty_* (in, clk_h)         hold   36    +50.9        +60.8        +9.8          28.2
trace_tready (in, clk_q)  setup  1     +1609.6      +1609.5      -0.0          0.0
trace_tready (in, clk_q)  hold   1     +95.0        +95.0        -0.0          0.0
trace outputs (clk_q)     setup  258   +1748.4      +1748.3      -0.1          0.6
trace outputs (clk_q)     hold   258   +98.4        +98.3        -0.1          0.8
flit inputs (clk_adp)     setup  529   +235.3       +235.8       +0.4          22.6
flit inputs (clk_adp)     hold   529   +62.5        +68.8        +6.3          23.4
flit outputs (clk_adp)    setup  528   +206.1       +205.9       -0.2          9.8
flit outputs (clk_adp)    hold   528   +108.1       +108.5       +0.4          10.3
========================  =====  ====  ===========  ===========  ============  ===================

The comparison fails its 5 ps tolerance a port at every grade and corner, on four ports whose input
or output path the hold repair padded: rty_tx_ack_seq[5] (hold +28.2 ps, setup -23.2 ps at SS),
rx_in_ctrl[4] (setup -22.6 ps, hold +20.4 ps), div_sync (hold +23.4 ps) and tx_out_data[6] (about 10
ps). Each stays within its budget, and the integration notes list them. Its bad input, one port
moved by 12 ps, fails as it must (make eco-release-ports-case).

9 Not checked or open
======================

* The worst hold at FF is +8.3 ps, 0.3 ps above the target, on macro pins whose timing view is typical
  only.
* The 4 to 6 ps by which a top is taken to read the block's hold worse is the plan's figure. No flat
  timing of the block inside a top was run.
* A stale active EXCL after presetn cannot be seen at the ports, since presetn also clears every
  enable and a COMMIT reloads every field. The bench checks the master copy by read-back, and the
  four-state reset simulation checks only that no control output is unknown after reset.
* In the ECO's bench, tx_replay runs after rx_replay in one run and continues its random stream, so
  its stimulus is not that of release 1.1's seed 4, and in gate simulation it starts from a drained
  block rather than from a random state.
* The ECO's chains of one domain no longer differ by one flop at most (specification, section 12.3).
* The kit has no MUX2 cell, so each spare group holds an AO22 and an inverter in its place.
* Four ports of the abstract moved by more than 5 ps against release 1.1, through the hold repair's
  cells, within their budgets (section 8).
