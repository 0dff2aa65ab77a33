.. ------------------------------------------------------------------------------
.. integration.rst    What the chiplet top must provide and receives
.. ------------------------------------------------------------------------------

=================================
Kington-FTR integration notes
=================================

-------
1 Block
-------

Kington-FTR (top module flit_tracer) is delivered as one hardened flat ASAP7 block of 158.166 um by
158.220 um, and the chiplet places one per die-to-die module, four in all. The die-to-die adapter lies
on its west edge, the protocol layer on its east edge and the debug hub on its north edge. The south
edge has no pins. The flit bus crosses the block in exactly two clk_adp cycles in both directions, as
the adapter's signed-off budget assumes. The block holds twelve fakeregfile_128x64 macros, whose
Liberty view is typical only.

The block is delivered for two speed grades, 1125 and 1250, on one layout (section 3.1). The
delivered release is 1.4, whose layout is placed and routed from the RTL in the floorplan and with the
constraints of the earlier releases, so the pins, clocks, port budgets, resets and test modes of
sections 2 to 7 hold for it. The figures that these notes give for a layout (clock arrivals, slack,
abstract limits, power and IR drop) come from the layout of release 1.1, sign-off run S4 (commit
82ae805, SIGNOFF PASS at both grades) and hand-off build H2, and each names its run. Release 1.4 has
figures of its own, and the README's targets table gives the results of its latest whole run (run
S9). The manifest (section 10) names the release and the grade, run and commit of each view.

------
2 Pins
------

Every signal pin lies on the edge that faces its partner. The pins by edge and layer are listed below.

======  =====  ==================================================  ==========  =======================
Edge    Pins   Ports                                               Layers      Position
======  =====  ==================================================  ==========  =======================
West      528  rx_in_*, tx_out_*                                   M4, M6      48 um band at mid height
West       38  rty_* (36), div_sync, rst_adp_n                     M4, M6      16 um band above it
West        1  clk_adp                                             M6          mid height
East      528  tx_in_*, rx_out_*                                   M4, M6      48 um band at mid height
North      83  apb_* (81), pclk, presetn                           M5, M7      west third
North      19  scan_clk, scan_mode, scan_en, scan_in, scan_out     M5, M7      one third to one half
North     259  trace_*                                             M5, M7      east half
South       0  none
======  =====  ==================================================  ==========  =======================

Signals inside the block use M1 to M7, and the abstract LEF blocks M1 to M7 over the whole block, so
the top routes no signal across it. M8 and M9 carry the block's power mesh. The supply pins are the
VDD and VSS straps on M9, 1.6 um wide at a pitch of 10.8 um.

Every port was timed with the driver and load below, the same at all ports. The top must not load a
port more, nor drive it more weakly, without timing the port again.

===========  ====================  ===========================================
Assumption   Value                 Applies to
===========  ====================  ===========================================
Driver       BUFx4_ASAP7_75t_L     every input, the clock inputs included
Load         5.0 fF                every output
===========  ====================  ===========================================

--------
3 Clocks
--------

The top supplies the three clocks below. The block divides clk_adp itself, so the top delivers neither
clk_h nor clk_q.

========  ==================  ==========  ==========  ===================================
Clock     Source              Frequency   Period      Note
========  ==================  ==========  ==========  ===================================
clk_adp   adapter PLL         by grade    by grade    must run during both resets
pclk      APB fabric          100 MHz     10 ns       asynchronous, must run during presetn
scan_clk  test pin            100 MHz     10 ns       scan modes only, held low otherwise
========  ==================  ==========  ==========  ===================================

Inside the block, two clock gates on the clk_adp root make clk_h (two clk_adp periods) and clk_q (four
clk_adp periods), each high for half a clk_adp period. Their rising edges are clk_adp rising edges.
The retry controller runs on its own clk_h and the debug hub on its own clk_q, and their rising edges
must coincide with those of the block at the block's clk_adp pin.

The alignment is made by div_sync. The top connects the adapter's divider sync pulse, one clk_adp cycle
wide, to div_sync, and the same pulse aligns the dividers of the retry controller and the debug hub.
Call the clk_adp rising edge that samples div_sync high edge 0. The edges that follow are given below
(Kington-FTR specification, section 3.2).

========================  ===  ===  ===  ===  ===  ===  ===  ===  ===
clk_adp edge              0    1    2    3    4    5    6    7    8
========================  ===  ===  ===  ===  ===  ===  ===  ===  ===
clk_h rises                         yes       yes       yes       yes
clk_q rises                                   yes                 yes
========================  ===  ===  ===  ===  ===  ===  ===  ===  ===

The first common rising edge of clk_h and clk_q is edge 4, the fourth clk_adp rising edge after the
edge that samples div_sync, in all three dividers. Edges 8, 12 and so on are common edges from then
on. A load only stretches a period and never shortens one.

After every core reset one div_sync must be sampled at edge R-1 or later, where edge R is the first
clk_adp rising edge at which rst_adp_n is high (Kington-FTR specification, section 4.2). Such a pulse
ends the wait whether or not presetn is still asserted. The block stays in reset until it is sampled,
and meanwhile no valid beat crosses it. A pulse sampled before edge R-1 loads the divider but does
not end the wait. After the release every div_sync must be in phase. One out of phase is ignored
and sets DIV_SYNC_ERR in CORE_STATUS.

The clock insertion limits and the arrivals measured on the layout of release 1.1 are listed below.
The insertion is the latest register clock arrival at SS without derates, from the project's own
checks in run S4, and the clock tree path is that of H2's slow abstract. Both are the same at the two
grades, because the tree does not depend on the period. The top balances the adapter's and the hub's
clocks against the block's arrivals, which the Liberty abstract carries as its clock tree path.

========  ==========  ===============  ===========================================
Clock     Limit       Insertion, SS    Abstract clock tree path, SS (min to max)
========  ==========  ===============  ===========================================
clk_adp   350 ps      294.3 ps         240 to 308 ps (rise, by input slew)
clk_h     420 ps      283.7 ps         carried by the rty and trace arcs
clk_q     420 ps      289.6 ps         carried by the rty and trace arcs
========  ==========  ===============  ===========================================

3.1 Speed grades
================

A speed grade is named by its clk_adp frequency in MHz and sets the clk_adp period alone. clk_h and
clk_q follow it at two and four clk_adp periods, and pclk and scan_clk are the same at both grades.
One layout serves both grades. It is closed at grade 1250 and signed off at each grade with the
configuration given below.

=====  ===================  =========  =========  =====  ========  =============================
Grade  clk_adp              clk_h      clk_q      pclk   scan_clk  Sign-off configuration
=====  ===================  =========  =========  =====  ========  =============================
1125   1.125 GHz, 888.9 ps  1777.8 ps  3555.6 ps  10 ns  10 ns     signoff/flit_tracer.toml
1250   1.25 GHz, 800.0 ps   1600.0 ps  3200.0 ps  10 ns  10 ns     signoff/flit_tracer_1250.toml
=====  ===================  =========  =========  =====  ========  =============================

The port budgets of section 4.1 are the same in ns at both grades, so at grade 1250 the block keeps
a smaller share of each period. The budgets and their share of the capture clock's period are
listed below.

==========================  ========  ========  ===============  ===============
Ports                       Clock     External  Share at 1125    Share at 1250
==========================  ========  ========  ===============  ===============
rx_in_*, tx_in_*, div_sync  clk_adp   400 ps    45%              50%
rx_out_*, tx_out_*          clk_adp   400 ps    45%              50%
rty_*                       clk_h     800 ps    45%              50%
trace_*                     clk_q     1.4 ns    39%              44%
apb_*                       pclk      4.0 ns    40%              40%
==========================  ========  ========  ===============  ===============

The bounds that the constraints derive from a period, at the reset inputs and the handshakes between
pclk and the core, follow the grade as the Kington-FTR specification, section 7.1, lists them.

The top chooses a grade as follows.

* A session that times the block from its netlist, alone or flat in the top, reads the delivered SDC
  files of its grade with the hand-off netlist and SPEF. They stand in the hand-off folder of the
  grade's name (1125 or 1250, section 10) and hold periods and bounds as plain numbers, so no
  variable is set.
* A top that uses the Liberty abstract times it with its own clk_adp at the grade's period and with
  flit_tracer_top.sdc. The abstract, the top lines, the LEF, the netlist and the SPEF are the same at
  both grades. The abstract's minimum_period of clk_adp belongs to the layout and must not exceed the
  grade's period.
* A flow that reads the project's own constraints/func.sdc or constraints/flow.sdc sets the Tcl
  variable GRADE, or else the environment variable GRADE, to 1125 or 1250 before reading it. Without
  either, the SDC stops with an error. The shift and capture constraints do not depend on the grade.

The results of each grade on the layout of release 1.1 are listed below. The slack of sign-off comes
from run S4, and the delivered SDC reads, the abstract comparison and the abstract itself from hand-off
build H2 (run record "Abstract port timing of run S4").

=============================================  ========================  ========================
Figure                                         Grade 1125                Grade 1250
=============================================  ========================  ========================
Sign-off run and verdict                       S4, SIGNOFF PASS          S4, SIGNOFF PASS
Worst setup slack, func, SS                    +138.9 ps                 +50.0 ps
Worst hold slack, func, FF                     +3.4 ps                   +3.4 ps
Delivered SDC read, func, setup at SS          +130.0 ps                 +41.1 ps
Delivered SDC read, func, hold at FF           +6.2 ps                   +6.2 ps
Abstract against delivered SDC, largest        0.7 ps (tolerance 5 ps)   0.7 ps (tolerance 5 ps)
minimum_period of clk_adp in the abstract      762.2 ps SS, 433.8 ps FF  762.2 ps SS, 433.8 ps FF
=============================================  ========================  ========================

The abstract's minimum_period of clk_adp at SS lies 37.8 ps below the period of grade 1250 and
126.7 ps below that of grade 1125. The delivered reads time the hand-off SPEF, and their worst func
setup at SS is 8.9 ps lower than sign-off's at both grades. At grade 1250 it lies on the same path as
in sign-off (u_rx_mirror.released[9] to u_rx_mirror.in_use[3]). Their worst hold at FF is 2.8 ps
higher than sign-off's.

-------------
4 Port timing
-------------

4.1 Budgets
===========

The external delays of the Kington-FTR interface, section 1, count from the mean clock arrival at the
block's registers. The top's launching and capturing registers are thus assumed to be clocked at the
same time as the block's registers on average. The budgets and the mean arrivals that they assume are
listed below. The arrivals are those that hand-off build H2 found on its own extraction of the S4
layout, the same at both grades and as the delivered SDC files hold them. The figures of run S4 at SS
(274.8, 268.4, 272.1 and 139.1 ps) lie within 2.1 ps of them.

================================  ========  ========  =============  =============
Ports                             Clock     External  Arrival, SS    Arrival, FF
================================  ========  ========  =============  =============
rx_in_*, tx_in_*, div_sync        clk_adp   400 ps    274.6 ps       171.1 ps
rx_out_*, tx_out_*                clk_adp   400 ps    274.6 ps       171.1 ps
rty_*                             clk_h     800 ps    268.3 ps       169.3 ps
trace_*                           clk_q     1.4 ns    274.1 ps       168.7 ps
apb_*                             pclk      4.0 ns    139.0 ps       88.0 ps
scan ports (shift, capture)       scan_clk  4.0 ns    294.8 ps       182.1 ps
================================  ========  ========  =============  =============

The minimum external delay is 0 at every port. In the func mode the scan ports carry a nominal 100 ps
against the clock of their chain, and the tester leaves them idle. rst_adp_n and presetn are
asynchronous and are bounded inside the block only.

4.2 Divided-clock pins
======================

clk_h and clk_q are made inside the block, so the Liberty abstract relates every rty and trace pin to
clk_adp. Timed as written, the top would check these pins one clk_adp cycle after launch, which is
half the real setup time of an rty pin and a quarter of that of a trace pin, and it would check hold
one cycle late. The top must therefore add the lines below for each instance, after its own clocks.
They are delivered as flit_tracer_top.sdc, which expects the variable flit_tracer_instances to hold the
four instance names.

::

    foreach tracer $flit_tracer_instances {
        set_multicycle_path -setup -end 2 -to [get_pins $tracer/rty_*]
        set_multicycle_path -hold  -end 1 -to [get_pins $tracer/rty_*]
        set_multicycle_path -setup -end 4 -to [get_pins $tracer/trace_tready]
        set_multicycle_path -hold  -end 3 -to [get_pins $tracer/trace_tready]
        set_multicycle_path -setup -start 4 -through [get_pins "$tracer/trace_tdata* $tracer/trace_tvalid $tracer/trace_tlast"]
        set_multicycle_path -hold  -start 3 -through [get_pins "$tracer/trace_tdata* $tracer/trace_tvalid $tracer/trace_tlast"]
    }

The reason for each pair is given below.

===============  ==================================================================================
Pins             Reason
===============  ==================================================================================
rty_*            Launched by the retry controller's clk_h and captured by the block's clk_h, whose
                 next edge after launch is the second clk_adp edge. Hold stays at the launch edge.
trace_tready     Launched by the hub's clk_q and captured by the block's clk_q at the fourth clk_adp
                 edge. Hold stays at the launch edge.
trace outputs    Launched by the block's clk_q, so they change only at clk_adp edges that are clk_q
                 edges, and captured by the hub's clk_q one clk_q period later. Hold is checked at
                 the launch edge.
===============  ==================================================================================

The lines hold only while div_sync aligns the three dividers (section 3). The flit, div_sync and APB
pins need no line. With these lines the abstract reads the real edge relation at every rty and trace
pin, and its port slack lies within 0.7 ps of the block timed with the delivered SDC at every port,
at SS and at FF and at both grades (hand-off build H2, run record "Abstract port timing of run S4").

The block was signed off at both grades with a setup uncertainty of 53 ps on clk_h and 107 ps on
clk_q, and 8 ps of hold uncertainty. In the abstract the capture clock of the rty and trace_tready
pins is clk_adp, so the top applies its clk_h and clk_q uncertainty to those pins as an uncertainty
between clocks.

The abstract's setup and hold arcs contain the block's own derates (5% on cells and nets, 10% on the
macros). Its clock-to-output arcs do not, because the router writes delay arcs without derates. The
top must therefore derate each instance's cell delays as it derates its own cells (5% early and late),
which then covers the clock-to-output arcs, and must set no check derate (set_timing_derate
-cell_check) on the instances, which would count the derate twice. Without the cell derate the top
read up to 30 ps (SS) and 16 ps (FF) too much setup and hold slack at the rx_out and tx_out pins on
the layout of run S1 (run record "Abstract port timing").

--------
5 Resets
--------

Both resets are low active, asserted asynchronously and released inside the block by synchronizers.
Their minimum low times are derived in the Kington-FTR specification, section 4.3, and are listed
below with what each one cuts off.

===========  ====================  ==========================================================
Reset        Minimum low time      Effect seen by the top
===========  ====================  ==========================================================
rst_adp_n    16 clk_adp cycles     no valid beat on the flit bus, trace_tvalid low, retry
             (14.2 ns at 1125,     inputs ignored, counters cleared
             12.8 ns at 1250)
presetn      4 pclk cycles         APB accesses wait, rules and enables cleared, recording
             (40 ns)               stops
===========  ====================  ==========================================================

At power-on both resets are asserted together, and they may be released in either order. clk_adp and
pclk must run while their resets are asserted, because the resets act synchronously. The block then
waits for div_sync (section 3). A core reset lasts at least 17 clk_adp cycles with that wait, 15.1 ns
at grade 1125 and 13.6 ns at grade 1250.

A core reset cuts the link, because the flit bus outputs carry no valid beat while the core is in
reset. rst_adp_n must therefore be asserted only together with the adapter's own reset. The core reset
also drops trace_tvalid from the first clk_q edge after rst_adp_n falls, and a record not transferred
by that edge is lost (Kington-FTR interface, section 4.1), so the debug hub's trace receiver is reset
with it.
presetn is the APB fabric's reset. An APB access during it waits and completes afterwards
(Kington-FTR interface, section 6).

------------------
6 Retry controller
------------------

The mirror cannot tell a good RX flit from a corrupted one, so the adapter's retry controller must meet
the three requirements below, stated exactly in the Kington-FTR interface, section 3.9.

a. It reports a replay for every RX flit that fails its check, also while it waits for a
   retransmission.
b. It reports the replay of a failed flit within one clk_adp cycle of that flit's last beat on rx_in.
c. It reports the accept of every earlier flit no later than a replay.

Requirement b is open, because the adapter's replay latency is not yet known (Kington-FTR
specification, section 11, item M3). A later replay can record a corrupted copy of a flit. If the
retry controller cannot meet it, the RX capture decision must be delayed by the replay latency less one
cycle, at about 264 flops for each cycle of delay, which changes the block's area.

After a core reset the RX mirror does not trust the first flit's number until an accept names a flit
that it holds (Kington-FTR interface, section 3.3). Until then flits may be missing or repeated in the
trace.

------
7 Test
------

The scan ports are scan_clk, scan_mode, scan_en, scan_in[7:0] and scan_out[7:0]. There are eight
chains, each inside one clock domain (chains 0 to 2 clk_adp, 3 to 5 clk_h, 6 clk_q, 7 pclk), and chain
i runs from scan_in[i] to scan_out[i]. The three modes and the SDC delivered for each are listed below.

=======  =========  =======  ==========================================  ==========================
Mode     scan_mode  scan_en  Clocks                                      SDC
=======  =========  =======  ==========================================  ==========================
func     0          0        clk_adp, clk_h, clk_q, pclk; scan_clk low   func_SS.sdc, func_FF.sdc
shift    1          1        scan_clk on every tree, dividers held       shift_SS.sdc, shift_FF.sdc
capture  1          0        scan_clk on every tree, dividers held       capture_SS.sdc,
                                                                         capture_FF.sdc
=======  =========  =======  ==========================================  ==========================

In both scan modes the clock muxes pass scan_clk to all three trees and the divider gates are forced
open, so clk_h and clk_q registers see every scan_clk pulse. The reset synchronizers are bypassed, and
rst_adp_n and presetn act directly. Shift and capture are timed at 100 MHz with the tester's budget of
4.0 ns at every pin.

A capture pattern must follow the rules below, which the capture SDC assumes.

* scan_mode stays high through shift and capture, and clk_adp and pclk stay low.
* scan_en falls after the last shift pulse and rises before the next shift pulse, never within
  4.0 ns of a scan_clk edge.
* rst_adp_n and presetn change only between capture pulses, while scan_clk is low, because in
  capture they reach their flops past the synchronizers and are bounded only by one scan_clk period.
* Inputs are driven and outputs strobed against scan_clk with 4.0 ns outside the block.

No capture result needs masking for timing. The pclk tree is balanced to the core trees on
scan_clk, every path between the trees meets hold in capture at every corner, and no capture path is
declared false. The capture mode's figures come from the sign-off run named in the README.

-------
8 Power
-------

The block's supply pins are its M9 straps for VDD and VSS, and the chiplet's grid feeds them from above.
The block's share of the static IR limit is 3% per rail (21 mV at the typical corner's 0.7 V), measured
from its M9 pins. The figures that sign-off run S4 reached at each grade are listed below. The
workload runs at the grade's clk_adp period, so the drop follows the grade.

==========================================  ==================  ================  ================
Figure                                      Limit               S4, grade 1125    S4, grade 1250
==========================================  ==================  ================  ================
Static drop, VDD                            3% (21 mV)          1.75% (12.3 mV)   1.96% (13.7 mV)
Static drop, VSS                            3% (21 mV)          1.38% (9.7 mV)    1.54% (10.8 mV)
Power at TT, workload run                   none (plan 100 mW)  136.1 mW          151.5 mW
==========================================  ==================  ================  ================

S4 fed the block with ideal supplies at the M9 pins, so the chiplet's own drop to those pins adds to
these figures, and the chiplet's IR budget must leave the block its 3% (Kington-FTR specification,
section 11, item IR). Both figures rest on the macros' typical-only power view and an assumed power
per macro (4 mW at grade 1125, 4.5 mW at grade 1250), so they are estimates, and the power is likely
overstated.

-----------------
9 Abstract limits
-----------------

The Liberty abstract is written in the func mode at SS and at FF, one corner a session, from constraints
without the port driving cells, so no arc holds the driver's delay at clk_adp. The port budgets of
those constraints do not enter the arcs, and neither does the clock period. The abstract is written
at grade 1125 and serves both grades, because ``make handoff`` also writes it at grade 1250 and
requires the same arcs with every number within 0.01 ps. In H2 only the minimum_period of clk_adp
differed between the grades, by 0.0002 ps at SS and 0.0001 ps at FF. The clock-to-output arcs carry
no derate (section 4.2). The kit has one set of extraction rules, so the slow and the fast SPEF hold
the same parasitics.

The figures of the abstract that rest on the macros' typical-only Liberty view are estimates. They are
listed below.

=====================================  ======================================================
Figure                                 Why it is an estimate
=====================================  ======================================================
minimum_period of clk_adp              set by the block's internal paths, the macro read and
                                       write paths among them
clock tree path of clk_adp             macro clock pins hang on the register tree, and the
                                       macros' clock pin capacitance is typical
every arc through a macro              typical view with a 10% derate in place of SS and FF
leakage and internal power             macro power is the typical view and an assumed 4 mW
=====================================  ======================================================

-----------------
10 Hand-off views
-----------------

``make handoff`` builds the views below into build/handoff from the routed layout of release 1.4 in
build/layout, which make final builds, and checks each one. It takes the sign-off configurations of
both grades (section 3.1). The views made from the layout serve both grades, and the constraints of
each grade stand in a folder of the grade's name. The manifest (MANIFEST) names the release and the
layout's commit, and lists every view with its grade ("both" for the views of the layout), the commit
and the sign-off run of each grade that it comes from, and its SHA-256. A grade is named with its run
only when that run's report holds the DEF of the layout with the same SHA-256, and a grade whose
sign-off run has no report yet is listed as judged by no run. The hand-off of release 1.4 names run S9
for both grades.

The manifest lists 20 views. The seven views of the layout (GDS, netlist, LEF, two Liberty and two
SPEF files) carry the run of each grade and the layout's commit, and the twelve delivered SDC files
carry the run and the commits of their sources. The top lines carry no run, because no sign-off run
reads them.

===================  ============================================================================
View                 Content
===================  ============================================================================
GDS                  merged layout of the block with its macros
LEF                  abstract with pins, obstructions over M1 to M7 and the M9 supply pins
Liberty              timing abstract in the func mode, flit_tracer_SS.lib and flit_tracer_FF.lib
Netlist              final gate-level netlist with the scan chains stitched
SPEF                 parasitics extracted from the final layout, one file a corner
SDC                  one file a grade, mode and corner, GRADE/MODE_SS.sdc and GRADE/MODE_FF.sdc
Top lines            flit_tracer_top.sdc, the lines of section 4.2
Manifest             MANIFEST
===================  ============================================================================

Each delivered SDC reads in a fresh timer session with the hand-off netlist and SPEF of its corner and
the kit's Liberty, and needs no other file. Its port budgets are plain numbers: the mean clock arrival
of section 4.1 is added to each input delay and taken from each output delay, and each such delay is
marked -source_latency_included because it already counts from the clock edge at the block's pin.
clk_h and clk_q are defined as in the block, as generated clocks on the two divider gate outputs, and
every exception keeps the comment that gives its reason. The arrivals differ by about 100 ps between
SS and FF, so one file serves one corner only.

The budgets of the rty and trace pins count from the virtual clocks clk_h_io and clk_q_io, which have
the waveforms of clk_h and clk_q and stand for the retry controller's and the debug hub's dividers.
Against the block's own clk_h and clk_q, OpenSTA would credit these pins with the clock reconvergence
along the block's path up to its divider gate (18 ps at SS for clk_h on the layout of run S1), which
an outside launch or capture never shares. Every clock uncertainty and exception that names clk_h or
clk_q names its virtual clock as well.

The project's own SDC places each budget at a register near the mean arrival, and a timer then takes
that register's late arrival for setup and its early arrival for hold. The plain numbers sit at the
mean, so in H2 (release 1.1) the delivered SDC reads about 20 ps (SS) and 12 ps (FF) more slack than
the project's SDC at the flit inputs and as much less at the flit outputs, at both grades.

OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, which
would leave the registers behind it untimed. The scan modes hold such enables, as listed below. Each
delivered shift and capture file sets those pins to 0 at the gate, so that the gate passes the clock
on its free enable, and OpenSTA then warns once per pin (Warning 1521) that the propagated 1 differs.
The clock paths keep their reconvergence credit.

=======  ==============================================================  =====
Mode     Held enables                                                    Gates
=======  ==============================================================  =====
shift    SE of every clock gate (scan_en)                                9
capture  SE of the two divider gates (scan_mode)                         2
=======  ==============================================================  =====

The fresh-session reads of the delivered files in H2, on the layout of release 1.1, give the worst
slack below, with the files' own uncertainties, and make handoff writes the same reads for release
1.4. Only the func setup depends on the grade, because shift and capture have no clock of the grade.
Every register is clocked, and check_setup reports nothing beyond the two reset inputs and the APB
core reset synchronizer's first stage, which in the scan modes only those inputs reach and their
set_max_delay bounds. On release 1.4 it also reports the tied clock pins of the spare flops
(section 11).

=======  =====  =================  =================  =================  =================
Mode     Grade  Setup, SS          Hold, SS           Setup, FF          Hold, FF
=======  =====  =================  =================  =================  =================
func     1125   +130.0 ps          +24.5 ps           +311.7 ps          +6.2 ps
func     1250   +41.1 ps           +24.5 ps           +222.8 ps          +6.2 ps
shift    both   +5068.7 ps         +24.5 ps           +5457.5 ps         +6.2 ps
capture  both   +5068.7 ps         +24.5 ps           +5457.5 ps         +6.2 ps
=======  =====  =================  =================  =================  =================

--------------
11 Release 1.4
--------------

Release 1.4 is one layout built from the RTL, which holds the exclude rules of release 1.2, the APB
error responses of release 1.3 and the repaired reset sequencing of sections 3 and 5 (Kington-FTR
design review, section 8). It changes no port, clock or budget, and the top keeps the lines of
section 4.2. The hand-off views come from that layout (section 10).

The layout is a new place and route, not a change on the layout of release 1.3. Its cells, clock
trees and wiring are new, and so are the abstract's arcs, the clock arrivals, the minimum periods and
the slack of every port. The top must therefore time the ports of release 1.4 again with its own
views, and it cannot rely on the comparison of abstract ports that release 1.3 gave against release
1.2. The block keeps a worst hold of at least +8 ps at FF in every mode at both grades, so that a top
that times it flat keeps a hold margin inside it (Kington-FTR specification, section 14.2).

The layout holds 48 spare groups of 12 cells for later fixes in the metal layers alone (Kington-FTR
specification, section 14.1), and none of them is used. Their 96 scan flops have their clock pins tied
low by their group's tie cell and lie on no chain. A top's check_setup therefore reports 96 unclocked
register pins, all of them on ``spare_g*_sdff_*`` instances, which the block's own hand-off check
accepts as tied. Any other unclocked pin is a fault. A later fix finds the spares by the name prefix
``spare_``.

11.1 Software
=============

Software tells the releases apart by PARAM (Kington-FTR interface, section 5.3). Release 1.4 reads
as release 1.3, because its other changes are not visible to software. The value at RULES 6 and the
features of each release are listed below.

=======  =============  =============  ===================
Release  PARAM          Exclude rules  APB error responses
=======  =============  =============  ===================
1.1      0x006          no             no
1.2      0x106          yes            no
1.3      0x306          yes            yes
1.4      0x306          yes            yes
=======  =============  =============  ===================

On release 1.1, RULE_CFG bit 3 reads 0 and is ignored when written. A rule written there as an
exclude rule therefore acts as an include rule and records the slots that it was meant to leave out,
so software must read PARAM bit 8 before it sets EXCL. Rules written with EXCL at 0 give the same
records on every release.

The responses that software sees from release 1.3 on are listed below. A driver that writes
read-only registers or reads COMMIT or SNAPSHOT sees errors where releases 1.1 and 1.2 answered OKAY.

==========================================  ==========================================================
Access or field                             What software sees
==========================================  ==========================================================
Write to a read-only register               apb_pslverr high, the write still ignored
Read of COMMIT or SNAPSHOT                  apb_pslverr high and apb_prdata 0, no other effect
STATUS bit 3, ACCESS_ERR                    1 after any access that ended with apb_pslverr high,
                                            cleared by the next STATUS read (which returns the 1) and
                                            by presetn
PARAM bit 9                                 1, so PARAM reads 0x306
apb_pslverr in a wait state                 low (Kington-FTR interface, section 5.1), so a master
                                            that samples it only with apb_pready high sees no change
==========================================  ==========================================================
