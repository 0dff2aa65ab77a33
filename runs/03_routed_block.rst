.. ------------------------------------------------------------------------------
.. 03_routed_block.rst    Routed block on the netlist of 49,807 cells
.. ------------------------------------------------------------------------------

===========================================
Routed block on the netlist of 49,807 cells
===========================================

1 Runs
======

Synthesis was run again on the committed mirror at RULES = 6, and
gave 49,807 cells. The layout was then built from the floorplan with
``make final`` on 8 threads, first with the flow of commit ec16d5d (run E)
and then with commit 81b3950 (run F). Run F took 3 min 6 s from the floorplan
to the picture, with a peak of 2.3 GB. The time of each step is listed
below.

=================  ======  =========
Step               Wall    Peak
=================  ======  =========
floorplan          3 s     0.3 GB
global placement   8 s     0.7 GB
placement          6 s     0.6 GB
placement picture  6 s
clock tree         59 s    2.1 GB
global route       12 s    1.5 GB
congestion map     22 s
detailed route     40 s    2.3 GB
final views        13 s    2.1 GB
GDS merge          8 s
final picture      5 s
=================  ======  =========

2 Overflow and hold in run E
============================

Global routing in run E left three M2 tracks over their adjusted capacity
near the middle of the die, which the router took without an error:

::

    M2              373877         89820           24.02%             1 /  0 /  3
    [INFO GRT-9011] Tightest area (62.7, 80.9) (65.0, 83.2) um: 111% of what detailed routing can fill

Detailed routing still closed with no violation, but hold at the fast corner
read -0.0 ps on one end after extraction, since hold repair at global route
pads only the ends that miss.

3 Fixes
=======

The global route stage now counts the gcells that its congestion report
lists and stops on any, and the M2 adjustment went from 0.40 to 0.30. The
route stage extracts the routed wires and, where setup misses or hold is
under 3 ps, runs the router's repair on extracted wires. In run F that
repair added 1,000 hold cells, 0.6% of the cell area.

4 Result
========

The figures of both runs are given in the table below. Slack is from the
flow's own extraction, setup at the slow corner (SS) and hold at the fast
corner (FF).

=============================  ==========  ==========
Figure                         Run E       Run F
=============================  ==========  ==========
Overflow (tracks)              3           0
Router violations              0           0
Setup, slow (ps)               +59.0       +61.1
Hold, slow (ps)                +9.8        +19.9
Setup, fast (ps)               +285.6      +260.6
Hold, fast (ps)                -0.0        +6.8
Standard cells                 61,272      62,272
Cell area (um2)                10,094.1    10,152.6
Utilization                    57.3%       57.6%
SLVT share                     2.4%        2.3%
=============================  ==========  ==========

Utilization counts cells, taps and macros over the core, macro row included.
The clock tree of run F is described in the table below (slow corner,
without derates).

=======  =========  ===========  =========  ===========
Clock    Registers  First (ps)   Last (ps)  Limit (ps)
=======  =========  ===========  =========  ===========
clk_adp  7,436      312          334        350
clk_h    6,059      306          324        420
clk_q    1,314      307          363        420
pclk     836        184          188        none
=======  =========  ===========  =========  ===========

The worst arrival differences at the crossing registers are 18.0 ps
(clk_adp to clk_h) and 8.6 ps (clk_h to clk_q) at the slow corner, against
80 ps. Run F leads four mirror write clocks and one trace FIFO read clock by
44 to 49 ps, and hold repair put 469 cells on macro inputs, all in the band
above the macros.

5 Sign-off
==========

A sign-off run of the timing and layout groups on run C, the same flow on
the earlier netlist of 50,592 cells, passed placement, macros, grid, routing,
corners, parasitics, slack, clocks, electrical and exceptions. Its figures
were +140.2 ps of setup in ``func`` at SS, +7.5 ps of hold in ``func`` at FF
and +2.8 ps in ``shift`` at FF, 30.1 ps of clock slew at TT, and 21.0 ps of
port skew. DRC and LVS passed on run C in a separate run.

Run F passed sign-off's placement, routing, electrical, slack, DRC and LVS
checks. Its slack by mode and corner is given in the table below. The flow's
own extraction read +61.1 ps of setup at SS and +6.8 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +67.2        +26.5
func   TT      +207.4       +14.8
func   FF      +264.9       +8.1
shift  SS      +4,997.0     +22.6
shift  TT      +5,272.8     +12.3
shift  FF      +5,420.2     +3.3
=====  ======  ===========  ==========

Sign-off counts 74.1% utilization, since its core area (18,341 um2) leaves
out the macro stripe, which has no rows. The router's checker found no
violation, and the DRC deck found none beyond the 12 rules that stock blocks
break (35,775 markers, on 52 of 256 windows).

Sign-off's equivalence check proved the final netlist equal to the
synthesized one (scan_en and scan_mode held at 0). The power check could not
run, because the workload failed on the final netlist:

::

    BENCH FAIL: rx_out_ctrl is 00, expected 78 passed through in cycle 85 (core left reset at edge 83)

The gate-level check fails in the same way on the synthesized netlist, in all
eleven tests and from every start state, so the failure does not come from
the layout.

6 Not checked
=============

The clocks, constrained, sdc and exceptions checks were not run on run F.
Power and IR drop are unmeasured until the workload passes on the netlist.
