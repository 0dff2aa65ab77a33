.. ------------------------------------------------------------------------------
.. 06_own_checks.rst    Project checks on the signed-off layout
.. ------------------------------------------------------------------------------

=======================================
Project checks on the signed-off layout
=======================================

1 Run
=====

The project's own checks cover the targets that the sign-off command does not
measure. They were run with ``make own-checks OWN_THREADS=8 THREADS=8`` on
commit 5fc9dbf, after sign-off run S1 had ended, and took 3 min 7 s. They read
the layout that S1 signed off (``build/layout/final.def`` and ``final.v``, flow
of commit 0800c94) and S1's own parasitics at SS and FF. The four-state reset
run reads the RTL and the synthesized netlist. Every check passed, and make
ended with status 0.

2 Clock tree
============

The clock check times the tree with propagated clocks and without the 5%
derates, at the register clock pins alone, so the macro clock pins are left
out. The figures in ``func`` are given in the table below against the limits of the
Kington-FTR specification, section 3.1.

========================  ==========  ==========  ==========
Figure (ps)               Slow (SS)   Fast (FF)   Limit
========================  ==========  ==========  ==========
Skew, clk_adp             24.4        16.4        80
Skew, clk_h               18.7        15.0        80
Skew, clk_q               12.2        8.9         80
Skew, pclk                3.5         3.7         80
Insertion, clk_adp        288.9       not read    350
Insertion, clk_h          287.2       not read    420
Insertion, clk_q          280.9       not read    420
Crossing, clk_adp>clk_h   17.1        17.4        80
Crossing, clk_h>clk_q     11.3        15.3        80
========================  ==========  ==========  ==========

The crossing figures are those that this run printed for each corner. Each is
the largest difference, in either direction, between the clock arrivals of the
launch and the capture register, over 5,642 register pairs from clk_adp to
clk_h and 787 pairs from clk_h to clk_q. The check printed no sign then. The
worst pair at SS is ``gen_direction[1].u_gearbox.pair_data[54]`` to
``gen_direction[1].u_slot_filter.held_data[54]``. Both modes and corners have
no unclocked register and no register without a rising edge.

The SDC sets no clock-path transition limit, so the clock-path slew is
recorded and not judged. The worst slew on every clock pin of the tree is
given in the table below.

=========  ==========  ==========  ==============================
Clock      Slow (ps)   Fast (ps)   Worst pin at SS
=========  ==========  ==========  ==============================
clk_adp    64.7        49.1        macro_clock_buffer_06580/A
clk_h      52.2        40.6        clkbuf_leaf_14__016412_/A
clk_q      51.6        28.0        macro_clock_buffer_116591/Y
pclk       34.1        23.6        clkbuf_leaf_27__016403_/A
scan_clk   64.7        49.1        macro_clock_buffer_06580/A
=========  ==========  ==========  ==============================

3 Utilization and SLVT
======================

The mix of the placed cells is given in the table below. The floorplan sizes
the core at the starting utilization of 53%, and the utilization grows with
the clock tree, the hold cells and the buffers. The SLVT cap is that of the
specification, section 8.7.

=======================  ==========================================  ==========
Figure                   Value                                       Limit
=======================  ==========================================  ==========
Utilization              56.90% of a core of 23,676.9 um2            none
SLVT share               1.84% (1,124 of 61,061 standard cells)      32%
=======================  ==========================================  ==========

Utilization counts 10,036.8 um2 of standard cells, 64.8 um2 of taps
(2,221) and 3,370.8 um2 of macros, and leaves out the fill cells.

4 Scan shift
============

The chains were traced from the final netlist, and a random pattern was
shifted through all eight at once in a zero-delay simulation, 64 bits past
the longest chain. Every scan flop lies on a chain. The results are given in
the table below.

=====  ========  ======  =========  ========  ======
Chain  Clock     Length  Output     Bits out  Result
=====  ========  ======  =========  ========  ======
0      clk_adp   2,475   inverted   65        PASS
1      clk_adp   2,475   inverted   65        PASS
2      clk_adp   2,476   true       64        PASS
3      clk_h     2,019   inverted   521       PASS
4      clk_h     2,019   inverted   521       PASS
5      clk_h     2,019   inverted   521       PASS
6      clk_q     1,310   true       1,230     PASS
7      pclk      834     true       1,706     PASS
=====  ========  ======  =========  ========  ======

5 Four-state reset
==================

The reset testbench starts every register and memory at X, holds both resets
for 40 ns, releases them, pulses div_sync and makes one APB read. The control
outputs (rx_out_ctrl, tx_out_ctrl, trace_tvalid, trace_tlast, apb_pready,
apb_pslverr and scan_out) are sampled at every falling edge of clk_adp and
pclk from the end of those 40 ns, while both resets are still asserted, to
the end of the run. None was unknown in any sample. The run passed on the RTL
and on the synthesized netlist, with no error line in either log.

6 Not checked
=============

* Insertion is read at the slow corner only, and shift mode is checked only
  for unclocked registers and slew.
* The macro clock pins are in none of the skew, insertion or crossing figures.
* The reset run was made on the RTL and the synthesized netlist, not on the
  final netlist.
* The scan shift simulation has no cell delays and checks only the shift. Its
  timing is covered by sign-off's ``shift`` slack, and capture is not tested.
* The bad inputs of ``tests/cases`` (``make own-cases``) were not run again
  on this commit.
