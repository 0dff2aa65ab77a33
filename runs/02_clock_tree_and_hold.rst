.. ------------------------------------------------------------------------------
.. 02_clock_tree_and_hold.rst    Clock tree, macro lead and hold repair
.. ------------------------------------------------------------------------------

======================================
Clock tree, macro lead and hold repair
======================================

1 Runs
======

The clock tree stage (``flow/cts.tcl``) ran on the netlist at RULES = 6
(50,592 cells) and the same placement four times. Each run built the tree on
SLVT buffers with clock wires priced on M5, hung the macro clock pins on the
register tree, read the constraints again, and repaired setup and then hold
with the slow (SS) and fast (FF) libraries loaded together. The hold margin
was 10 ps. A run of the stage took 60 s to 140 s on 4 to 8 threads.

==========  ===========================================================
Run         Change
==========  ===========================================================
B           the trial's tree, macros moved to the branch nearest the lead
C1          scan muxes on SLVT
C           the lead measured at the macro pin against its level position
D           the lead measured against the launching register
==========  ===========================================================

2 Insertion
===========

In run B the latest clk_adp register was clocked 346 ps after the edge at
the slow corner, against the specification's limit of 350 ps. The report of
its clock path showed the scan mux, a plain ``OA222x2`` gate in LVT, at 49 ps
on its late arc:

::

    26.22  101.97 ^ _052174_/Y (OA222x2_ASAP7_75t_L)     early
    48.86  126.48 ^ _052174_/Y (OA222x2_ASAP7_75t_L)     late

The stage now swaps each gate on a clock port's net for its SLVT twin before
the tree is built, which keeps the logic unchanged. The clk_adp insertion
then fell by 20 ps, as given in the table below (slow corner, without the
5% derates, register clock pins only).

=====  ============  ===========  ===========  =================
Run    clk_adp (ps)  clk_h (ps)   clk_q (ps)   Worst crossing
=====  ============  ===========  ===========  =================
B      346           335          394          21.8 ps
C1     326           324          342          16.4 ps
C      330           324          342          18.9 ps
D      338           324          342          not read
=====  ============  ===========  ===========  =================

The limits are 350 ps for clk_adp and 420 ps for clk_h and clk_q, and 80 ps
at the crossing registers. After detailed routing and extraction, run C
reads 322 ps for clk_adp with 24 ps of skew.

3 Macro lead
============

Before the lead, hold at the mirror write ports missed by 6 to 17 ps and the
trace FIFO read ports by up to 6 ps. One level of the tree is about 50 ps, so
a move of one branch is all that the lead of 50 ps allows. Run C took a
branch only if the macro pin came no more than 50 ps earlier than before.
That rule moved three of the eight mirror write clocks and the four FIFO read
clocks. Run D measured the lead against the register that launches the
worst hold path into the macro, which was already 10 to 15 ps earlier than
the macro, and so moved all eight write clocks, each 26 to 48 ps ahead.

The hold buffers that repair put on the inputs of each macro are given in the
table below. Every one of them stands in the band of rows above the macros.

=================  ===  ===  ===
Macro              B    C    D
=================  ===  ===  ===
rx_mirror bank 0   8    1    17
rx_mirror bank 1   9    0    27
rx_mirror bank 2   10   65   16
rx_mirror bank 3   22   3    18
tx_mirror bank 0   0    55   13
tx_mirror bank 1   47   49   16
tx_mirror bank 2   24   48   25
tx_mirror bank 3   5    61   46
trace_fifo bank 0  28   23   24
trace_fifo bank 1  52   42   43
trace_fifo bank 2  56   56   58
trace_fifo bank 3  0    1    1
Total              261  404  304
=================  ===  ===  ===

The count for run B rests on a lead that was not measured at the pin, and
some of its moves may have put a macro more than 50 ps ahead.

4 Hold repair
=============

Run C placed 5,716 hold cells, 181 of them during setup repair, and 5,536
of them delay cells (``HB1xp67`` to ``HB4xp67``, freed for hold repair
alone). By the input that the last cell of each chain drives, they serve
flop data inputs (2,523), scan inputs (2,055), macro inputs (417) and other
gates (225). A flit input has a hold budget of 0 ps against the register
nearest the mean arrival, and the check launches at that register's early
arrival and captures at the input register's late one. In the trial tree
these were 274.5 ps and 343.8 ps, so each flit input needs about 80 ps of
delay at the slow corner.

In the first global route of run A, the hold repair padded every end within
the 10 ps margin and added 1,960 cells for three misses of under 5 ps. That
stage now pads the failing ends alone, and added 244 cells in run C.

5 Result
========

Run D was routed in a scratch folder and compared with run C, as given in the
table below (extracted, slow corner for setup and fast corner for hold).

=====  ===========  ==========  ============  ==================
Run    Setup (ps)   Hold (ps)   Hold cells    Macro hold cells
=====  ===========  ==========  ============  ==================
C      +134.5       +7.1        5,535         404
D      +70.4        +0.9        5,356         304
=====  ===========  ==========  ============  ==================

The worst setup path of run D runs into ``trace_fifo`` bank 2 through a
delay cell that drives 9.5 fF with a 179 ps edge, and its worst hold path
ends at a tx_mirror read address. Run C keeps 64 ps more setup slack and
6 ps more hold slack for 100 more hold cells, so the flow keeps the rule of
run C.

6 Not checked
=============

The trace FIFO write clocks stay on their own clock gate and were not moved.
The crossing figures of run D were not read.
