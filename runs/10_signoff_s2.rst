.. ------------------------------------------------------------------------------
.. 10_signoff_s2.rst    Whole sign-off run S2 with pause and capture
.. ------------------------------------------------------------------------------

==================================================
Whole sign-off run S2 with the pause and capture
==================================================

1 Run
=====

Run S2 is the first whole sign-off of the block with the read-out pause in the RTL, the capture
mode in sign-off, the outline fixed at the freeze rectangles and the M8 straps centred on the M6
pairs. It ran in a fresh clone of commit c23edbc with an empty build folder, 8 threads, as the
first step of release 1.0::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The make target synthesizes, lays out the block from floorplan to GDS, runs the whole sign-off
command and then the project's own checks. The sign-off run took 2,079 s and ended in SIGNOFF PASS,
with 29 checks passed and frozen, antenna, rebuilt, levels and record not applicable. It wrote its
15 main figures to runs/signoff.csv. The verdict and the figures are those below::

    PASS  slack        63 of 63 items passed, 654 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  clocks       24 of 24 items passed, 2072 s
    PASS  faults       2 of 2 items passed, 68 s
    figures: bench_record_rate_pct=100 synth_cells=51249 die_area_um2=25025 core_area_um2=18402
    cell_area_um2=10149 wire_length_um=5.8069e+05 power_mw=136.7 period_ns=0.8889
    setup_slack_ns=0.074125 hold_slack_ns=0.004882 timed_endpoints=98919 exceptions=23
    excepted_endpoints=19098 max_delays_ns=12.667 multicycles=1
    SIGNOFF PASS flit_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The notes that qualify the pass are the same as in run S1 (run record "Whole sign-off runs S0 and
S1"), with these changes. The reset crossings of the capture mode are listed with a reason and not
verified (other/rst_adp_n), because in capture both resets reach their flops past the
synchronizers. The counter snapshots into apb_prdata are now a verified qualified crossing. One
compare point of the rtl check rests on random cycles (u_rx_mirror.event_superseded[1]). Mutant
109, a stuck reset term in the slot filter's clock gate enable, survives. It is believed to change
no output, because the gate is enabled anyway whenever a filter register holds a value that the
reset must clear, but that is not proved.

2 Before and after
==================

S1 is the whole run on commit 7f12e9a, before the pause, the capture mode and the grid change. Its
figures and those of S2 are listed below. Own-check figures come from make own-checks on the same
layout, run after S1 on commit 5fc9dbf and after S2 in the same make signoff.

========================================  =====================  =====================
Figure                                    S1 (7f12e9a)           S2 (c23edbc)
========================================  =====================  =====================
Synthesized cells, sign-off's count       50,468                 51,249
Placed standard cells                     61,061                 62,513
Utilization of the core (own)             56.9%                  57.4%
Setup, func, SS / TT / FF                 +80.2 / +243 / +296    +74.1 / +239.4 /
                                                                 +291.8 ps
Hold, func, SS / TT / FF                  +16.9 / +11.1 / +5.5   +27.3 / +15.2 / +6.6 ps
Hold, shift, SS / TT / FF                 +14 / +10 / +5.5       +24.8 / +11.2 / +4.9 ps
Hold, capture, SS / TT / FF               not a mode             +24.8 / +11.2 / +4.9 ps
Clock skew (sign-off)                     25 ps                  25.9 ps
Insertion adp / h / q at SS (own)         289 / 287 / 281 ps     300.3 / 296.5 / 295.5 ps
Insertion adp / h / q at FF (own)         not read               191.5 / 191.5 / 183.1 ps
Crossing arrivals adp-h / h-q, SS (own)   17.1 / 11.3 ps         19.6 / 8.2 ps
Crossing arrivals adp-h / h-q, FF (own)   17.4 / 15.3 ps         14.7 / 9.8 ps
SLVT share (own)                          1.84%                  1.98%
Static IR drop VDD / VSS                  2.04% / 2.84%          1.75% / 1.38%
Power at TT, workload run                 136.1 mW               136.7 mW
Router and DRC violations                 0 / 0                  0 / 0
Line / branch coverage                    99.3% / 98.9%          99.1% / 98.6%
Mutants caught, all / control             100% / 100%            100% / 95%
Testbench runs passing                    11 of 11               12 of 12
Planted faults caught                     none listed            2 of 2
========================================  =====================  =====================

Functional setup lost 6.1 ps at SS. The worst path runs from the FIFO's occupancy count to the
FIFO macros' write address, whose hold buffers (delay cells of 76 to 126 ps) take most of the
margin. Capture added no hold repair that could have cost it, because the flow's SDC already timed
the capture paths when S1's layout was built, where capture hold read +5.5 ps at FF (run 07A, run
record "Capture sign-off mode"). The pause's decision path is not among the five worst. Hold at the
fast corner, which binds, moved by about 1 ps.

3 Worst paths
=============

The five worst setup paths at the slow corner and the five worst hold paths of either corner are
listed for each mode in the file beside this record (10_signoff_s2_paths.rst), generated by
scripts/worst_paths.py from the run's timing reports. The last column gives the cell stage with the
largest delay on each path. The summary is below.

* func setup (+74.1 ps) is limited by the FIFO macro write ports. The address and enable from
  u_trace_fifo.used and the phase counter pass through hold delay cells of up to 126 ps before the
  macro's 55 ps setup, and the macros' typical-only view makes these paths estimates.
* func hold (+6.6 ps at FF) is limited at the FIFO macros' read address from the clk_q read
  pointer, which the macro's 50 ps hold requires.
* shift and capture hold (+4.9 ps at FF) are limited at APB write data inputs with the tester's
  0 ns minimum budget into the master rule registers. No path between two clock trees is among the
  five worst in capture.
* shift and capture setup have over 5 ns of slack at the 10 ns scan period.

4 Own checks
============

make own-checks ran on the same layout and passed every check: utilization and SLVT share, skew,
insertion at the slow and the fast corner, crossing arrivals, clock slew, the scan shift through
every chain, and the four-state reset simulation on the RTL, the synthesized netlist and, new in
this run, the final netlist.

The crossing figure is printed once for each corner in func. It is the largest difference, in
either direction, between the clock arrivals of the launch and the capture register, over every
register pair of the crossing (7,074 from clk_adp to clk_h and 787 from clk_h to clk_q, none from
a macro). The own check of S2 printed these lines, shortened here::

    PASS func  slow   crossing clk_adp>clk_h           19.6 ps  limit   80  7074 register pairs
    PASS func  slow   crossing clk_h>clk_q              8.2 ps  limit   80  787 register pairs
    PASS func  fast   crossing clk_adp>clk_h           14.7 ps  limit   80  7074 register pairs
    PASS func  fast   crossing clk_h>clk_q              9.8 ps  limit   80  787 register pairs

An earlier record of this run gave 19.6 / 9.8 ps, which took the larger of the two corners for
each crossing (SS for clk_adp to clk_h, FF for clk_h to clk_q). The same make signoff also prints
the flow's clock tree report after CTS, at 16.5 / -7.4 ps (SS) and 12.3 / 8.8 ps (FF). That report
gives the launch arrival less the capture arrival, with its sign, on parasitics estimated from the
placement, so it is not the own check's figure.

A later run of the clock check at both speed grades, on the S2 layout with S2's parasitics
(``build/owngrade``), printed the same four figures at each grade. That check also prints the worst
pair's launch arrival less its capture arrival, which was positive in all four cases (+19.6, +8.2,
+14.7 and +9.8 ps).

5 Not checked
=============

* The residual early drops of open item S5 are measured only by the burst run's all-hit traffic
  (449 records, 3,391 hits dropped, 8 markers, with the marker counts exact). Drops while a mirror
  holds 13 unreleased flits are covered by the reference model's cases, not by a bench run.
* Mutant 109 survives and is not proved equivalent.
* The multicycles at constraints/clocks.sdc:121 and 128 rest on RTL assertions that every bench run
  carries, not on a proof.
* Every figure through a macro and the power and IR figures rest on the macros' typical-only views.
