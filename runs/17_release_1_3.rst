.. ------------------------------------------------------------------------------
.. 17_release_1_3.rst    Metal-only APB error ECO on release 1.2
.. ------------------------------------------------------------------------------

================================================
Release 1.3: metal-only APB error ECO on spares
================================================

1 Runs
======

Release 1.3 changes the APB responses in the metal layers of release 1.2 alone, with 20 of its spare
cells (Kington-FTR specification, section 13). The RTL, bench and model changes are a second set of
patches in eco/, and the layout change is the stage make eco2 on release 1.2's routed DEF. The runs
below ran in the working build, whose release 1.1 and release 1.2 layouts and sign-off folders were
copied from the build of run S6 (the same DEFs by SHA-256 as S5 and S6). make eco2 and make
eco2-synth built release 1.3 there from the committed files.

=====  ===========  =======================================================  ===================================
Run    Commit       What ran                                                 Result
=====  ===========  =======================================================  ===================================
P1     21c5db3      make eco2-hold-plan: the moves in the timing graph of    worst new path +9.5 ps at FF
                    release 1.2 (S6's extraction), every mode, both grades   (apb_pslverr D, shift and capture)
E1     21c5db3      sign-off equiv and rtl (--only) on release 1.2's DEF     both passed; rtl rests 2 of 49,707
                    with the moves made in its connectivity alone            points on random cycles, as before
T1     uncommitted  the stage on a trial list of its own (13 moves, group    11 nets changed, router DRC 0, no
                    g034), in a scratch build                                branch on M5, M5 to M9 unchanged
T2     beef5fd      make eco2 eco2-mask-diff on the release's list           47 nets changed (20 new), router
                                                                             DRC 0, M5 to M9 and V4 to V9
                                                                             unchanged
S7     785b954      signoff run of both release 1.3 configurations with      SIGNOFF PASS at both grades (30
                    --record, side by side at four threads each              passed each), own checks below
O7     89461e5      make eco2-own-checks on S7's build                       every own check passed (section 7)
O8     112786a      make eco2-own-checks again, with the GDS XOR and its     every own check passed, the XOR
                    two bad inputs among its checks                          and both bad inputs among them
R8     346e361      make release on S7's build, grade 1250 configuration     SIGNOFF PASS, 31 passed, release
                                                                             bars met
R9     346e361      make release on S7's build, grade 1125 configuration,    SIGNOFF PASS, 31 passed, release
                    beside R8                                                bars met, record within 2%
H5     346e361      make handoff on S7's build, beside R8 and R9; the        passed, 20 views (section 8)
                    manifest, written last, names 854fda8
CI     854fda8      .ci/run in a fresh clone with an empty HOME              CI EXIT 0 in 18 minutes
B10    dbdc4a4      signoff run of flit_tracer_eco2, --only bench, mutants   all three passed: mutants 30 of 30
                    and faults, in the working build, after the bench's      and 20 of 20 (mutant 90 caught),
                    wait-state check                                         faults 5 of 5
S8     dbdc4a4      make signoff SIGNOFF_FLAGS=--record, start to end, in a  SIGNOFF PASS in all six
                    fresh clone with an empty build folder                   configurations; own checks of the
                                                                             three layouts passed (section 10)
H6     dbdc4a4      make handoff on S8's clone, its views beside S8's 1.2    passed, 16,816 checks, 20 views,
                    pair and its manifest after the 1.3 pair; make           manifest names S8; ports within
                    eco-release-ports against H4                             0.2 ps of release 1.2 (section 8)
R10    dbdc4a4      make release on S8's clone after S8, grade 1250          SIGNOFF PASS, 31 passed, release
                    configuration                                            bars met, record within 2%
R11    dbdc4a4      make release on S8's clone, grade 1125 configuration,    SIGNOFF PASS, 31 passed, release
                    beside R10                                               bars met, record within 2%
=====  ===========  =======================================================  ===================================

Runs P1 to H5 and B10 ran in the working build described first, and CI in a fresh clone. Run S8 is
the whole make signoff of section 10, from an empty build folder, and H6, R10 and R11 ran on its
clone (R10 and R11 from 13:20 to 14:40, beside S8's own checks and H6's manifest).

2 Trial routes and the layer decision
=====================================

The stage keeps the wiring of every net. A net that loses a pin loses only the wires and vias that
served that pin, found by following wire ends and vias from the other pins. The new pins of a net
that gains pins are routed, in a scratch session where every other net is held as special wiring,
on a stand-in net whose second pin lies on the nearest existing wire of the net on M2 to M4, and the
branch is spliced back. A first attempt that left the gaining net with all its pins had the router
route every pin of the net again, and one that disconnected the old pins for the session read the
held wiring as shorts over them and never settled, so the stand-in net was kept.

Run T1 exercised every kind of move on group g034: a NOR2 on two functional nets, an inverter that
drives another spare, a spare flop's clock pin onto a pclk leaf with its scan enable and a stitch
into chain 7, and a functional input moved onto a spare's output. Its 11 nets routed with no
violation, the leaf's branch was anchored on an M2 wire 5.13 um from the flop, and no branch needed
M5. An early run of the release's list took eco_apb_reset_n_Y's branch up to M5, because its anchor
was a 54 nm jog beside another net's V3. With anchors of 0.5 um and longer preferred, run T2 routed
all 47 nets on M2 to M4: the pclk leaf from an M2 wire 6.39 um from the register, net6990 from an M3
wire 5.08 um away. The kept layers of both configurations are therefore M5 to M9 and V4 to V9, and
the mask target is met.

The comparison of the two DEFs (make eco2-mask-diff) and the XOR of the two GDS files (make
eco2-mask-xor) of run T2's layout are given below. A DEF via counts on its cut layer, and an anchor
wire that is cut counts as one shape removed and two added. In the GDS, M1 does not change, since
the via pads lie inside the cells' M1 pins.

=====  ===========  =========  ====  ============  =============
Layer  DEF removed  DEF added  Nets  XOR polygons  XOR area, um2
=====  ===========  =========  ====  ============  =============
M1     52           72         47    0             0
V1     52           72         47    98            0.032
M2     124          367        47    124           0.796
V2     28           160        45    184           0.060
M3     52           525        45    177           4.336
V3     2            180        36    182           0.079
M4     8            283        36    88            4.347
V4-V9  0            0          0     0             0
M5-M9  0            0          0     0             0
=====  ===========  =========  ====  ============  =============

The XOR first checks that the 170 cells below the top are identical in both files, then XORs the
top level inside the 22 windows where its shapes or via instances differ, and a flat XOR of the whole
pair gave the same table. A copy of the release 1.3 GDS with a box added on M6 and one cut short both
fail it (make eco2-mask-xor-case).

3 Hold of the new paths
=======================

Hold was planned in run P1 on release 1.2's extraction, with the moves made in the timing graph
alone and no wire on the new nets (specification, section 13.4). P1 first ran flow/eco2_hold.tcl in
six sessions started by hand with the environment that the make target sets, and make
eco2-hold-plan at commit 358bf04 then gave the same lines in all six. The same script ran again on the
release 1.3 layout with the FF extraction of run S7 and no moves, which gives the routed figures
below. Both grades give the same figures, since pclk and the scan clock do not depend on the
grade.

==============================  ==============  ==============  ==============  ==============
Endpoint at FF                  Release 1.2     P1, first       P1, with the    S7, routed
                                (S6)            mapping         delay budget
==============================  ==============  ==============  ==============  ==============
access_err D, func              none            +13.7 ps        +29.6 ps        +45.8 ps
access_err D, shift, capture    none            -2.4 ps         +13.5 ps        +34.1 ps
access_err scan input           none            +28.4 ps        +28.4 ps        +34.0 ps
active scan input               +28.1 ps        +16.3 ps        +16.3 ps        +25.5 ps
apb_pslverr D, func             +46.6 ps        +24.9 ps        +25.6 ps        +53.4 ps
apb_pslverr D, shift, capture   +30.5 ps        +8.8 ps         +9.5 ps         +39.2 ps
apb_prdata[3] D, func           +36.6 ps        +43.0 ps        +43.0 ps        +61.3 ps
apb_prdata[3] D, shift          +20.5 ps        +29.9 ps        +29.9 ps        +45.2 ps
apb_prdata[9] D, func           +62.9 ps        +42.1 ps        +42.1 ps        +61.9 ps
apb_prdata[9] D, shift          +62.9 ps        +26.0 ps        +26.0 ps        +45.8 ps
Worst on the register's leaf    +11.8 ps        -2.4 ps         +9.5 ps         +11.4 ps
==============================  ==============  ==============  ==============  ==============

The first mapping missed the target on the register's D input in shift and capture, where
apb_penable reaches it through its input buffer and three spare gates against a scan clock whose
pclk leaf lies later than the mean arrival that the APB inputs are timed at. The spare inverter pair
of g042 and the buffer of g043 on apb_penable, and the buffer of g035 on apb_pwrite, raised the plan
to +9.5 ps at the worst. The routed wire added 5.6 to 29.7 ps to the new paths, so each lies at +25.5
ps or more in S7, and the worst register on the leaf is a release 1.2 scan input (master_mask[65])
that lost 0.4 ps to the new clock load. The worst hold of the block is still +8.3 ps at FF in every
mode at both grades, on the trace FIFO's write data at a macro pin with a typical-only view, as in
release 1.2, so the 0.3 ps above the +8 ps target is unchanged.

The branch to apb_psel's input net (net4607) loads its HB2xp67 delay cell with one more gate and
about 10 um of wire, so the setup slack of the APB read data in shift and capture at SS fell from
+5,063.8 ps to +4,979.3 ps, far from the scan clock's 10 ns.

4 Frozen counts against the plan
================================

Both configurations of run S7 judged the release 1.3 layout against release 1.2's routed DEF. The
frozen check kept base_layers, ports, pins, pin order, outline and the layers M5 to M9 and V4 to V9
with no change (16 of 16 items at each grade), and the goals below passed.

==================  ==========  ======  ======
Figure              Plan        1250    1125
==================  ==========  ======  ======
cells_added         0           0       0
cells_removed       0           0       0
cells_moved         0           0       0
cells_resized       0           0       0
nets_rerouted       at most 47  47      47
hold_slack_ns       0.008       0.0083  0.0083
==================  ==========  ======  ======

5 Release 1.2 against release 1.3
=================================

The figures below come from the report.json files of run S6 (release 1.2, ECO configurations) and
run S7 (release 1.3) at both grades. Setup, hold, power and drop are those of release 1.2 to the
last digit but one. The wire and via counts grew on M2 to M4 alone.

=================================  ============  ============  ============  ============
Figure                             1.2, 1250     1.3, 1250     1.2, 1125     1.3, 1125
=================================  ============  ============  ============  ============
Setup slack, func, SS              +49.958 ps    +49.957 ps    +138.858 ps   +138.857 ps
Hold slack, every mode, FF         +8.281 ps     +8.281 ps     +8.281 ps     +8.281 ps
Placed cells                       62,255        62,255        62,255        62,255
Cell area                          10,265.1 um2  10,265.1 um2  10,265.1 um2  10,265.1 um2
Wire length                        588,628.8 um  589,059.7 um  588,628.8 um  589,059.7 um
Wire on M2 / M3 / M4, um           69,233.6 /    69,264.5 /    69,233.6 /    69,264.5 /
                                   134,118.5 /   134,343.0 /   134,118.5 /   134,343.0 /
                                   128,567.2     128,742.8     128,567.2     128,742.8
Wire on M5 / M6 / M7, um           113,717.5 /   the same      113,717.5 /   the same
                                   86,708.5 /                  86,708.5 /
                                   56,283.5                    56,283.5
Vias                               701,892       702,222       701,892       702,222
Power at TT                        151.515 mW    151.516 mW    136.174 mW    136.175 mW
IR drop, VDD                       1.96%         1.96%         1.75%         1.75%
DRC and router violations          0 and 0       0 and 0       0 and 0       0 and 0
Synthesized cells, registers       51,669,       51,124,       51,669,       51,124,
                                   15,710        15,711        15,710        15,711
Line and branch coverage           99.08% /      99.09% /      99.08% /      99.09% /
                                   98.62%        98.63%        98.62%        98.63%
Mutants caught, all                30 of 30      30 of 30      30 of 30      30 of 30
Mutants caught, control            20 of 20      19 of 20      20 of 20      19 of 20
=================================  ============  ============  ============  ============

The synthesized cells are those of each release's resynthesized reference, which the equivalence
checks compare with the layout's netlist. The twice-patched RTL gave 545 fewer cells, from a
different mapping of logic that misses no clock, and one more register (access_err). The layout's
cells are the same 62,255 in both releases.

The control mutant that survived in run S7 (mutant 90 of the sign-off draw) forces write_only to 0
in the read_only term. With it, a write to COMMIT or SNAPSHOT sets apb_pslverr in the cycle in which
its wait state holds apb_pready low, and the completion of the handshake then sets apb_pslverr from
the handshake alone, so no response that ends with apb_pready high changes and ACCESS_ERR, which is
set only with apb_pready high, does not change either. The interface leaves apb_pslverr free while
apb_pready is low (Kington-FTR interface, section 5.1), so no test of the specified behaviour can
catch it. This rested on that reading of the RTL; no equivalence proof of the mutant was run. The
check still passed (19 of 20, 95% against 70%).

A better test was then written rather than a proof: commit dbdc4a4 states for release 1.3 that
apb_pslverr is low in every wait state (interface, section 5.1, marked 1.3), as the APB protocol
recommends, and the APB master of the release 1.3 bench fails a run that sees it otherwise. The
mutant then fails the bench in the overflow run (seed 5) in run B10 and in both release 1.3
configurations of run S8, which catch 20 of 20 control mutants, and the planted fault
eco2_pslverr_in_wait, the same change as a patch of the RTL patch, fails it in the workload, burst
and replay runs. The RTL of releases 1.1 and 1.2 raises apb_pslverr only together with apb_pready,
as read, but their benches and interface are unchanged.

6 Worst paths
=============

The five worst setup paths (SS) and hold paths (either corner) of each mode at both grades are in
runs/17_release_1_3_paths.rst, written by scripts/worst_paths.py from the timing reports of run S7.
They are those of release 1.2 (runs/16_release_1_2_paths.rst) except the APB read data in shift and
capture at SS (section 3) and, in the hold lists of shift and capture, apb_pwdata[6] into
master_match[262] (+9.1 ps in S6), which left the five worst and was replaced by a counter path at
+9.4 ps.

7 Own checks
============

make eco2-own-checks ran on the release 1.3 layout with the parasitics of run S7 at commit 89461e5,
and every check passed on its first run. The GDS XOR and its bad inputs, which joined these checks at
commit 854fda8, were run on their own on the same build and passed (section 2), and run O8 at commit
112786a ran the whole target again, with every check passing, the XOR among them.

==========================  ======================================================================
Check                       Result
==========================  ======================================================================
own-mix                     utilization 57.87%, SLVT 1.87% of 62,255 cells, as in release 1.2
own-scan                    eight chains shift at 2,475, 2,476, 2,476, 2,025, 2,076, 2,026, 1,310
                            and 841 flops; chain 7 holds the register, 95 spare flops on no chain
own-clock, both grades      every figure passed; pclk skew at FF 3.9 ps, between a master_match
                            flop and the register
own-reset, both grades      RTL, resynthesized and final netlists from four-state reset
check-spares-used           20 of 528 spares in use as listed, every cell within 14.07 um of a
                            group; left and farthest cell from a free spare: NAND2 45 (23.01 um),
                            NOR2 45 (23.09 um), INV 92 (30.10 um), BUF 46 (21.37 um), XOR2 48
                            (15.01 um), AO22 45 (23.16 um), AOI22 46 (21.35 um), OAI22 46 (21.50
                            um), SDFH 95 (15.39 um)
check-spares-used-cases     six bad inputs fail, an unlisted spare connected and a listed spare
                            left tied among them
check-eco-fill              286,469 filler cells before and after, none replaced
check-eco-fill-cases        a filler cell taken out and one added on a cell's site both fail
==========================  ======================================================================

8 Hand-off
==========

Hand-off build H5 (make handoff, with the Makefile naming release 1.3, its layout and run S7) ran
on the build of run S7 beside the release runs and passed 16,816 checks. It delivers the 20 views of
release 1.2's hand-off for both grades, standalone, and the manifest names release 1.3, the DEF's
SHA-256 (875b1528...79a40), commit 854fda8, and run S7 for both grades. The build started at
commit 346e361, and the manifest takes the commit when it is written, at the end. The commits
between them change records and make rules of checks, not the files that build the views. The abstract ports were compared
with those of hand-off H4 of release 1.2 (make eco-release-ports with RELEASE_HANDOFF naming H4's
folder), which passed at both grades and both corners, and a port moved by 12 ps fails the
comparison (make eco-release-ports-case).

==========================================  ========================  ========================
Figure                                      Release 1.2 (S6, H4)      Release 1.3 (S7, H5)
==========================================  ========================  ========================
LEF                                         reference                 the same lines, in
                                                                      another order
minimum_period of clk_adp in the abstract   762.3 ps SS, 440.6 ps FF  762.3 ps SS, 440.6 ps FF
minimum_period of pclk in the abstract      1304.2 ps SS, 843.7 ps    1372.2 ps SS, 876.9 ps FF
                                            FF
Largest change of one abstract port slack   reference                 0.2 ps (rty_* hold, FF)
Top SDC                                     reference                 equal
==========================================  ========================  ========================

The pclk figure is the longest register-to-register path of the APB registers, which the new logic
lengthened by 68.0 ps at SS, against a pclk period of 10 ns. The netlist and the SPEF differ, as the
change requires, and the GDS differs on V1 to M4 (section 2).

Hand-off build H6 (make handoff with HANDOFF_RUN_1125 and HANDOFF_RUN_1250 set to S8) ran on the
clone of run S8 at commit dbdc4a4. Its views were built beside S8's release 1.2 pair, and its
manifest, which needs the reports of S8's release 1.3 pair, was written after that pair. It passed
16,816 checks and names S8 for both grades, the same DEF SHA-256 and commit dbdc4a4. Its LEF,
netlist, both SPEF files and both Liberty views equal H5's by SHA-256, and its GDS is S8's (section
9). make eco-release-ports with RELEASE_HANDOFF naming H4's folder passed at both grades and both
corners, with the largest change of one port 0.2 ps (rty_* hold, FF), as in H5.

9 Not run, and open
===================

The flat timing of the block inside a top, behind the +8 ps target, has still not been run. The
GDS files of release 1.3 from runs S7 and S8 are not byte-equal: they have the same size, and a
record-by-record comparison, made once for this record and not a check of the project, found them
equal apart from the dates in the library and structure header records. No make target compares
GDS files across runs.

Until run S8, one make signoff from a fresh clone with an empty build folder had not been run for
release 1.3, and S7 and the runs after it rested on the layouts of S6, copied. Mutant 90 survived
until commit dbdc4a4 (section 5). Both are closed by runs B10 and S8 (section 10).

10 Whole run S8
===============

Run S8 is make signoff SIGNOFF_FLAGS=--record at commit dbdc4a4, in a fresh clone with an empty
build folder linked under /var/cache, started at 09:05 and ended at 13:37 with make's exit status 0
(4 h 32 min). One pair of sign-off runs at a time, it built and signed off release 1.1 at both
grades, ran make eco1, make eco-synth, make eco2 and make eco2-synth, signed off the four ECO
configurations, and ran the own checks of the three layouts. Every configuration gave SIGNOFF PASS.
The record written by --record equals the committed runs/signoff.csv, so the run left it unchanged.

=====================  ========  ===========================================================
Configuration          Verdict   Figures against the earlier runs
=====================  ========  ===========================================================
flit_tracer_1250       PASS, 29  every report figure equal to S6's but the simulators' times
flit_tracer            PASS, 29  every report figure equal to S6's but the simulators' times
flit_tracer_1250_eco1  PASS, 30  every report figure equal to S6's but the simulators' times
flit_tracer_eco1       PASS, 30  every report figure equal to S6's but the simulators' times
flit_tracer_1250_eco2  PASS, 30  equal to S7's but control mutants, 100% (20 of 20) for 95%
flit_tracer_eco2       PASS, 30  equal to S7's but control mutants, 100% (20 of 20) for 95%
=====================  ========  ===========================================================

The synthesized netlists of the three releases and the routed DEF, netlist and SPEF of each layout
equal those of the working build (S6 for releases 1.1 and 1.2, T2 and S7 for release 1.3) by
SHA-256; the release 1.3 DEF is 875b1528...79a40, as in S7. The own checks of the three layouts
passed on their first run, with the figures of section 7 and of release 1.2's record: 321 PASS lines
and the 18 FAIL lines of the checks' bad inputs, each under a case that passed because its input
failed.

In both release 1.3 configurations, mutant 90 fails the overflow run (seed 5) with the bench's
wait-state check, and the faults check has five faults, eco2_pslverr_in_wait among them, each of
which fails the bench.
