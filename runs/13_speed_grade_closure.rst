.. ------------------------------------------------------------------------------
.. 13_speed_grade_closure.rst    Closure of the 1.25 GHz grade
.. ------------------------------------------------------------------------------

==============================
Closure of the 1.25 GHz grade
==============================

1 Starting point (run 13A)
==========================

Run 13A timed the routed layout of release 1.0 (run S2, commit c23edbc) at 800 ps with only the
period changed, using the sign-off timing check of the 1250 grade on the build of the release
(``signoff run signoff/flit_tracer_1250.toml --only timing`` on commit 3617c4d's constraints). It
failed on setup at the slow corner, and every other slack item passed::

    FAIL  slack        62 of 63 items passed, 479 s
          fail setup/func/SS: -0.014775 ns (at least 0), u_trace_fifo.used[3]$_SDFFE_PP0P_/QN to
          u_trace_fifo.gen_bank[2].memory.regfile/wdata_in[14]; 8 of 32143 endpoints miss, by
          0.03628 ns in all

All 8 failing endpoints are write data pins of the trace FIFO macros. The two worst paths, read with
an exploratory timing session on the same parasitics, are shortened below. Times are in ps.

=============================================  ==========================================
u_trace_fifo.used[3] to wdata_in[14], bank 2   u_clock_generator.phase[0] to wdata_in[3]
=============================================  ==========================================
launch clock at the register 299.1             launch clock at the register 298.7
resume decision, 9 gates, to 538.5             slot and data index, 5 gates, to 573.3
data select buffers (fanout 34), to 818.6      select buffers (fanout 12 and 24), to 702.9
mux and inverter, to 891.7                     mux and inverter, to 855.0
HB3xp67 hold cell, 126.2, to 1017.9            HB1xp67, HB2xp67, HB1xp67, 157.1, to 1014.1
macro clock 261.1 (38 ps before the launch)    macro clock 261.1
slack -14.8                                    slack -11.9
=============================================  ==========================================

2 Diagnosis
===========

The first path runs from the occupancy count through the resume decision into the write data
select. The RTL took the data select's hit test from hit_present, whose pick index includes the
shift of a frame that leaves drop mode, and that shift depends on the occupancy. The shift matters
only in slot 0, where the data select does not use the hit test, so this is a structural path that
no cycle exercises. The RTL now forms the hit test of the data select from the frame's shift
register (specification, section 7.2).

Both paths end in hold cells on the mux output. At the fast corner the hit record bits are launched
by u_record_merge.pick on clk_q at 159.4 ps, and the FIFO write clock arrives at 191.8 ps. With the
macro's 55 ps hold and the 8 ps uncertainty, the pick-to-mux-to-pin path of about 54 ps needs about
27 ps more. Hold repair put that delay on the shared mux output, where the layout of S2, closed at
888.9 ps, still had setup room. A cell of 55 ps at FF costs 90 to 126 ps at SS there, because it
drives the 10 fF wire to the macro pin.

The plan proposed a register copy of the phase beside the FIFO for the write address and enable.
The paths do not support it. The phase counter is clocked at 298.7 ps at SS, after the FIFO's write
clock (261.1 ps), and at 800 ps the write address had 431 ps and the write enable 185 ps of setup
slack. The other write-side launch points were read the same way in run 13B: the mirror macros'
write data, address and enable pins had at least 437 ps of setup slack at SS and 11.9 ps of hold
slack at FF.

3 First layout at 800 ps (run 13B)
==================================

Run 13B built commit a50d8fa's RTL with the flow closed at 800 ps (GRADE 1250), from synthesis to
GDS, in a build folder of its own. The worst 100 clk_adp endpoints at placement and at global route
were read before routing. They are counted by unit below.

=======================  ====================  =======================================
Unit                     Placement (ideal)     Global route (propagated clocks)
=======================  ====================  =======================================
u_counters               59, worst +46.1 ps    23, worst +41.5 ps
u_rx_mirror              22, worst +57.2 ps    39, worst +40.5 ps
u_tx_mirror              19, worst +46.3 ps    20, worst +51.3 ps
u_trace_fifo             0                     18, worst +48.7 ps (write data)
=======================  ====================  =======================================

At placement the clocks are ideal and the FIFO's hold cells do not exist yet. At global route the
FIFO's write data paths stand among the mirrors' release and entry state paths and the counters'
increment carry, with no overflow. Hold repair after the tree added 4,155 cells, 149 of them at the
trace FIFO's inputs (26, 56, 61 and 6 a bank) against 171 in S2, and the write data setup slack
at SS went from -14.8 to +74.8 ps on the flow's own extraction. The slacks of each stage are
listed below, in ps, on the flow's estimates.

===================================  ==========  ==========
Stage                                Setup, SS   Hold, FF
===================================  ==========  ==========
Placement, ideal clocks              +46.1       not timed
Clock tree, after repair             +12.3       +10.0
Global route, before repair          -0.6        +0.3
Global route, after repair           +39.7       +10.0
Detailed route, extracted            +37.8       +5.4
===================================  ==========  ==========

The sign-off timing check of each grade then passed on this layout, with the figures below in ps.

===================================  ========================  ========================
Figure (sign-off timing only)        1250 grade                1125 grade
===================================  ========================  ========================
Setup, func, SS / TT / FF            +50.0 / +178.7 / +221.6   +138.9 / +267.6 / +310.5
Hold, func, SS / TT / FF             +23.9 / +12.9 / +3.4      +23.9 / +12.9 / +3.4
Hold, shift and capture, FF          +3.4                      +3.4
===================================  ========================  ========================

The worst hold path at FF is now u_record_merge.pick to the FIFO's write data (+3.4 ps in every
mode), through the mux and a buffer with no delay cell. The delay cells on the mux outputs remain:
the worst write data path at SS (from the phase counter through the select) still carries an
HB4xp67 and an HB1xp67 of 158 ps together, and has +83.7 ps of setup slack on S4's parasitics,
because the select no longer carries the occupancy. The worst setup path at SS moved to the
mirrors' entry state and release compare.

4 Whole run S3
==============

Run S3 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit a157738
with an empty build folder. Its layout is equal to that of run 13B, DEF for DEF. The 1250 run failed
two checks and passed the other 27::

    ERROR power        0 of 1 items passed, 291 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
    ERROR ir           0 of 1 items passed, 291 s
    SIGNOFF FAIL flit_tracer_1250 (not signed off): 27 passed; failed: power, ir; ...

The power workload of the 1250 configuration had been written as ``test=workload +seed=1
+period_ns=0.8``, which the sign-off command reads neither as a run name nor as plusargs alone. It
takes the run's name as it lists it, followed by the plusargs. With ``test=workload,seed=1
+period_ns=0.8`` a power and IR run on the layout of 13B passed at 151.5 mW and 1.96% (commit
82ae805). S3 was stopped during its 1125 run, and the whole run was made again as S4.

5 Whole run S4
==============

Run S4 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 82ae805
with an empty build folder, from 05:59 to 07:28 (89 minutes). Its layout is equal to that of 13B
and S3, DEF for DEF. Both configurations judged the one layout and passed, and every own check
passed at both grades::

    SIGNOFF PASS flit_tracer_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS flit_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks:
    PASS own-mix            both grades, one layout
    PASS own-scan           both grades, one layout
    PASS own-clock          grade 1250
    PASS own-reset          grade 1250
    PASS own-reset-netlist  grade 1250
    PASS own-reset-final    grade 1250
    PASS own-clock          grade 1125
    ...

The record check is not applicable with --record, which renewed runs/signoff.csv for both
configurations. The figures at both grades are listed below. The clock figures of the own checks
are the same at both grades, because the clock tree's arrivals do not depend on the period.

=========================================  ==========================  ==========================
Figure                                     Grade 1250                  Grade 1125
=========================================  ==========================  ==========================
Setup, func, SS / TT / FF                  +50.0 / +178.7 / +221.6 ps  +138.9 / +267.6 / +310.5 ps
Hold, func, SS / TT / FF                   +23.9 / +12.9 / +3.4 ps     +23.9 / +12.9 / +3.4 ps
Hold, shift and capture, SS / TT / FF      +21.0 / +12.9 / +3.4 ps     +21.0 / +12.9 / +3.4 ps
Skew (sign-off)                            26.5 ps                     26.5 ps
Insertion adp / h / q, SS (own)            294.3 / 283.7 / 289.6 ps    294.3 / 283.7 / 289.6 ps
Insertion adp / h / q, FF (own)            187.8 / 180.3 / 177.7 ps    187.8 / 180.3 / 177.7 ps
Crossing adp-h / h-q, SS (own)             18.3 / 9.4 ps               18.3 / 9.4 ps
Crossing adp-h / h-q, FF (own)             15.0 / 10.2 ps              15.0 / 10.2 ps
Power at TT, workload                      151.5 mW at 800 ps          136.1 mW at 888.9 ps
Static IR drop, VDD / VSS                  1.96% / 1.54%               1.75% / 1.38%
Four-state reset (own), clk_adp period     800.0 ps, RESET X PASS      888.9 ps, RESET X PASS
SLVT share, utilization (own)              1.90%, 57.31%               1.90%, 57.31%
=========================================  ==========================  ==========================

The port paths at the 1250 grade were read from S4's slow-corner parasitics with the exploratory
timing session. The least setup slack from each input group is +99.6 ps from div_sync, +157.2 ps
from rx_in_*, +168.8 ps from tx_in_*, +512.3 ps from rty_* and +1,133.6 ps from trace_tready, and to
the outputs +99.8 ps (rx_out_*), +99.1 ps (tx_out_*) and +1,294.2 ps (trace_*).

The five worst setup and hold paths of each mode at each grade are listed in the run record "Worst
paths of sign-off run S4". At both grades the worst setup path is the RX mirror's entry state
(released to in_use), followed by the event counters' carry and the release compare from the retry
interface. The worst hold paths are the record merge's picks into the trace FIFO's write data.

6 The 1125 grade against release 1.0
====================================

The figures of the 1125 grade in run S2 (release 1.0) and in run S4 are listed below. Every figure
stays within its limit. Setup improved by 64.8 ps, because the layout is closed at 800 ps and the
write data select no longer carries the occupancy. Hold at the fast corner lost 3.2 ps in func and
1.5 ps in shift and capture. The worst hold path is now a pick-to-write-data path with no delay
cell. The flow's own extraction reads the worst hold after routing at +5.4 ps, above its routed hold
margin of 3 ps, so repair stops there, and sign-off's extraction reads +3.4 ps.

=========================================  ==========================  ==========================
Figure, grade 1125                         S2 (c23edbc)                S4 (82ae805)
=========================================  ==========================  ==========================
Setup, func, SS / TT / FF                  +74.1 / +239.4 / +291.8 ps  +138.9 / +267.6 / +310.5 ps
Hold, func, SS / TT / FF                   +27.3 / +15.2 / +6.6 ps     +23.9 / +12.9 / +3.4 ps
Hold, shift and capture, SS / TT / FF      +24.8 / +11.2 / +4.9 ps     +21.0 / +12.9 / +3.4 ps
Skew (sign-off)                            25.9 ps                     26.5 ps
Insertion adp / h / q, SS (own)            300.3 / 296.5 / 295.5 ps    294.3 / 283.7 / 289.6 ps
Insertion adp / h / q, FF (own)            191.5 / 191.5 / 183.1 ps    187.8 / 180.3 / 177.7 ps
Crossing adp-h / h-q, SS (own)             19.6 / 8.2 ps               18.3 / 9.4 ps
Crossing adp-h / h-q, FF (own)             14.7 / 9.8 ps               15.0 / 10.2 ps
SLVT share (own)                           1.98%                       1.90%
Static IR drop, VDD / VSS                  1.75% / 1.38%               1.75% / 1.38%
Power at TT, workload                      136.7 mW                    136.1 mW
Synthesized cells                          51,249                      50,781
Cell area                                  10,149 um2                  10,134 um2
Coverage, lines / branches                 99.1% / 98.6%               99.1% / 98.6%
Mutants caught, all / control              100% / 95%                  100% / 95%
Router and DRC violations                  0 and 0                     0 and 0
=========================================  ==========================  ==========================

7 Period-derived bounds
=======================

Each grade's SDC, as sign-off read it in S4 (timing/func/SS/effective.sdc of each configuration),
holds the bounds below, all computed from the one clk_adp period of the grade.

=====================================  ==========  ==========
Bound                                  1250        1125
=====================================  ==========  ==========
clk_adp period                         0.800 ns    0.8889 ns
set_max_delay from rst_adp_n           0.800 ns    0.8889 ns
set_max_delay from presetn             1.600 ns    1.7778 ns
set_max_delay from pclk to clk_h       1.600 ns    1.7778 ns
set_max_delay from clk_adp, clk_h      10.0 ns     10.0 ns
to pclk
=====================================  ==========  ==========

8 Not checked
=============

* The mirror logic's placement was read on the layout of S2 only (run record "Placement of the
  mirror logic"). The layout of S4 places it in the same way, as its picture shows, and its worst
  setup path is inside the RX mirror's control, with about 3 to 9 ps of wire.
* Hold at the fast corner (+3.4 ps) was not given more margin by an ECO, because it meets the limit
  and any change to the routed database would need a new whole run.
* The flat timing of the block inside a top was not run.
