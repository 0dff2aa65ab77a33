.. ------------------------------------------------------------------------------
.. 05_signoff.rst    Whole sign-off runs S0 and S1 of the block
.. ------------------------------------------------------------------------------

==================================
Whole sign-off of the routed block
==================================

1 Runs
======

The routed block in ``build/layout`` was judged twice by the whole sign-off
command, with 8 jobs. The layout was built by the flow of commit 0800c94 from
the netlist of 50,468 synthesized cells at RULES = 6. That flow gives the
functional pins their shift budgets and repairs shift-mode hold itself, so
the layout needs no ECO round. Each run took about 25 minutes.

The two runs are listed in the table below.

===  ==============  ==========  ===========================================
Run  Commit          Options     Verdict
===  ==============  ==========  ===========================================
S0   0800c94         none        SIGNOFF FAIL (27 passed, sdc failed,
                                 record error)
S1   7f12e9a         --record    SIGNOFF PASS (28 passed)
===  ==============  ==========  ===========================================

Apart from a run record, only the functional-mode SDC, the sign-off
configuration, the testbench and the layout picture changed. The layout was
built again from the same sources before S1. Its DEF and netlist have the
same SHA-256 as in S0, and only the GDS file was written anew.

Note that S0 read a working tree that changed while it ran. The testbench
gained an accept that names nothing during a capture (commit bf5b51a) two
minutes after S0 started, and S0's coverage of 716 of 721 lines is that of
the bench with this case. The input hashes in the S0 report were taken as it
ended, after ``constraints/func.sdc`` had changed, so they do not name the
SDC that S0 timed. The sdc item's own text ([0, 0] ns) shows which one it was.

2 Failures in S0
================

S0 failed two checks. The lines of the report are given below.

::

    FAIL  sdc          20 of 22 items passed, 1470 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]]
            gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]]
            gives output_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for flit_tracer: run once with --record, and commit it

Since commit 42b5b64 the functional-mode SDC times every scan_in and scan_out
port against the clock of its chain (clk_adp for chains 0 to 2, clk_h for 3
to 5, clk_q for 6 and pclk for 7), so that scan_out keeps a hold check. The
external delay was 0 ps, and the sign-off configuration gave these ports no
functional-mode budget, so the sdc check had no limit to hold the SDC to. The
record check fails on every run before the first one with ``--record``.

3 Fix
=====

A zero budget for ``scan_in*`` and ``scan_out*`` in ``func`` was first added
to the sign-off configuration (commits 5d79c1f and ace6b48). An early run of
the constraint checks on the placed DEF refused it, because a budget must
leave the outside some time:

::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0] ns as written at SS
    (max above 0)

Commit 065392e gives each scan port a nominal external delay of 100 ps (max)
and 0 ps (min) in ``func``, in the SDC and as [0.0, 0.1] ns in the sign-off
configuration. The tester leaves these pins idle in functional mode, so the
figure binds nothing in use. The early run then passed all 22 sdc items, and
so did S1.

S1 ran with ``--record`` and wrote its 15 main figures to
``runs/signoff.csv``, which its record check reads as N/A ("15 figures were
written to runs/signoff.csv, not compared"). That file must be committed for
later runs to be compared with it.

4 Figures
=========

The main figures of both runs are compared in the table below. Slack is
sign-off's, on its own extraction with the 5% derates. Every figure is the
same in both runs, since the layout is the same. The floorplan's
utilization is that of the flow's final stage of the same layout.

===========================================  ============  ============  ================
Figure                                       S0            S1            Limit
===========================================  ============  ============  ================
Setup, func, SS (ps)                         +80.2         +80.2         at least 0
Setup, func, TT (ps)                         +242.9        +242.9        at least 0
Setup, func, FF (ps)                         +296.2        +296.2        at least 0
Setup, shift, SS (ps)                        +5,118.0      +5,118.0      at least 0
Setup, shift, TT (ps)                        +5,351.7      +5,351.7      at least 0
Setup, shift, FF (ps)                        +5,483.2      +5,483.2      at least 0
Hold, func, SS (ps)                          +16.9         +16.9         at least 0
Hold, func, TT (ps)                          +11.1         +11.1         at least 0
Hold, func, FF (ps)                          +5.5          +5.5          at least 0
Hold, shift, SS (ps)                         +13.5         +13.5         at least 0
Hold, shift, TT (ps)                         +10.3         +10.3         at least 0
Hold, shift, FF (ps)                         +5.5          +5.5          at least 0
Clock latency, scan_clk, shift, SS (ps)      287.9         287.9         none
Clock skew (ps)                              25.1          25.1          none
Port skew, worst (ps)                        14.3          14.3          by clock
Clock slew at register pins, TT (ps)         30.2          30.2          at most 60
Power, workload, TT (mW)                     136.1         136.1         none
Power of the macros (mW)                     104.0         104.0         none
IR drop, VSS (%)                             2.84          2.84          at most 3
IR drop, VDD (%)                             2.04          2.04          at most 3
DRC violations                               0             0             0
DRC stock markers (12 rules)                 35,964        35,964        not judged
Router violations                            0             0             0
Utilization, sign-off (%)                    73.2          73.2          none
Utilization, floorplan (%)                   56.9          56.9          none
Synthesized cells                            50,468        50,468        at most 100,000
Placed standard cells                        61,061        61,061        none
Cell area (um2)                              10,036.8      10,036.8      none
Line coverage (%)                            99.31         99.31         at least 90
Branch coverage (%)                          98.88         98.88         at least 90
Mutants caught, all                          30 of 30      30 of 30      at least 85%
Mutants caught, control                      20 of 20      20 of 20      at least 70%
Record rate, workload (%)                    100           100           at least 99.9
===========================================  ============  ============  ================

The clock latency is the latest mean arrival at the register clock pins. In
``func`` at SS the mean arrivals are 268.8 ps (clk_adp), 271.2 ps (clk_h),
266.6 ps (clk_q) and 139.7 ps (pclk). The port skew limit is set per clock,
from 44.4 ps for clk_adp to 500 ps for pclk and scan_clk, and the worst margin
is at the clk_adp port registers (13.1 ps against 44.4 ps at SS). Sign-off
counts utilization over a core of 18,401.5 um2 that leaves out the macro
stripe, and the floorplan counts it over 23,676.9 um2 with the macro row. The
specification's own clock targets are measured in the record of the project's
checks on this layout.

5 Estimates and items not checked
=================================

Both runs passed these checks with the notes below, and their figures carry
the same limits.

* The macros have typical-only timing views, so every path that touches a
  ``fakeregfile_128x64`` is an estimate. Their power is the 4 mW per macro of
  the sign-off limits for all twelve, which overstates the trace FIFO's
  1.5 mW. Power and IR drop are therefore estimates.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* One set of RC rules serves both the slow and the fast corner (96.4 pF of
  wire at each).
* The DRC deck ran on 52 of the die's 256 windows. The 35,964 markers in the
  12 rules that stock blocks also break are not judged.
* LVS traced the GDS's metal and vias to the cells' pins without device
  extraction, since the PDK has no LVS deck. The macros are black boxes taken
  as their LEF pins.
* The RTL compare proved 15,633 of 15,635 register next states. The other two
  (``u_record_merge.held_excess[1]`` and ``u_rx_mirror.event_superseded[1]``)
  rest on 64 random runs of 20,000 cycles.
* Both equivalence checks compare with scan_en and scan_mode at 0 and leave
  out scan_out. The scan shift simulation covers the chains.
* The crossing check lists 737 crossings of ``u_counters.event_snapshot`` as
  'other' with a reason, and does not verify them. It did not search the
  shift mode.
* The two multicycle paths of ``constraints/clocks.sdc`` (lines 121 and 128)
  are not proved by sign-off and rest on assertions in the RTL.
* presetn and rst_adp_n are timed by set_max_delay alone.
* IR drop is static, with ideal supplies at the M9 pin shapes.
