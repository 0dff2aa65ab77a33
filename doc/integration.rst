.. ------------------------------------------------------------------------------
.. integration.rst    What the chiplet top must provide and receives
.. ------------------------------------------------------------------------------

=================================
Kington-FTR integration notes
=================================

-------
1 Block
-------

Kington-FTR (top module flit_tracer) is delivered as one hardened flat block, and the chiplet places
one per die-to-die module, four in all. The die-to-die adapter lies on its west edge, the protocol
layer on its east edge and the debug hub on its north edge. The south edge has no pins. The flit bus
crosses the block in exactly two clk_adp cycles in both directions, as the adapter's signed-off
budget assumes. The outline is given in the Kington-FTR specification, section 8.1, and is fixed at
RTL freeze. The figures there come from the first layout on the RULES = 8 netlist, and the block at
RULES = 6 will be a little smaller.

--------
2 Clocks
--------

The top supplies the three clocks below.

========  ==================  ==========  ===================================================
Clock     Source              Frequency   Note
========  ==================  ==========  ===================================================
clk_adp   adapter PLL         1.125 GHz   must run during both resets
pclk      APB fabric          100 MHz     asynchronous to clk_adp, must run during presetn
scan_clk  test pin            100 MHz     used only in scan mode
========  ==================  ==========  ===================================================

The block divides clk_adp itself, so the top delivers neither clk_h nor clk_q. The adapter's retry
controller and the debug hub's trace port run on their own clk_h and clk_q, and their rising edges
must coincide with those of the block, derived from clk_adp at the block's pin. The port budgets in
the Kington-FTR interface, section 1, are external delays against these clocks. The block's clock
insertion delays (at most 350 ps for clk_adp and 420 ps for clk_h and clk_q) are carried in its
Liberty abstract, and the top balances the adapter's and the hub's clocks against them.

--------------
3 Divider sync
--------------

The top connects the adapter's divider sync pulse, one clk_adp cycle wide, to div_sync. The same
pulse must align the dividers of the retry controller and the debug hub, under the rule of the
Kington-FTR specification, section 3.2. The first common rising edge of clk_h and clk_q is then the
fourth clk_adp rising edge after the edge that samples the pulse, in all three dividers.

After every core reset one div_sync must be sampled at or after the first clk_adp rising edge at which
rst_adp_n is high (edge R in the Kington-FTR specification, section 4.2). The block stays in reset
until it is. Meanwhile no valid beat crosses it and STATUS.CORE_RESET reads 1. A pulse sampled more
than one edge earlier loads the divider but does not end the wait. Further pulses during the wait move
the release, so one pulse is enough. After the release every div_sync must be in phase. One out of
phase is ignored and sets DIV_SYNC_ERR in CORE_STATUS.

-------------------
4 Retry controller
-------------------

The mirror cannot tell a good RX flit from a corrupted one, so the adapter's retry controller must
meet three requirements, which are stated exactly in the Kington-FTR interface, section 3.9.

* It reports a replay for every RX flit that fails its check, also while it waits for a
  retransmission.
* It reports the replay of a failed flit within one clk_adp cycle of that flit's last beat on
  rx_in.
* It reports the accept of every earlier flit no later than a replay.

The second requirement is open, because the adapter's replay latency is not yet known (Kington-FTR
specification, section 11). If the retry controller cannot meet it, the block needs a delayed RX
capture decision, which changes its area.

After a core reset the RX mirror does not trust the first flit's number until an accept names a flit
that it holds (Kington-FTR interface, section 3.3). Until then flits may be missing or repeated in
the trace. After a core reset during traffic, a flit corrupted on the link in that time may also be
recorded.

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
                                   inputs ignored, counters cleared
presetn      4 pclk cycles         APB accesses wait, rules and enables cleared, recording
                                   stops
===========  ====================  ==========================================================

At power-on both resets are asserted together, and they may be released in either order. The block
then waits for div_sync as above.

A core reset cuts the link, because the flit bus outputs carry no valid beat while the core is in
reset. rst_adp_n must therefore be asserted only together with the adapter's own reset. The core
reset also drops trace_tvalid without a transfer, so the debug hub's trace receiver is reset with it.
presetn is the APB fabric's reset. An APB access during it waits and completes afterwards
(Kington-FTR interface, section 6).

-------------------
6 Pins and routing
-------------------

Every pin lies on the edge facing its partner, as listed in the Kington-FTR specification,
section 8.4. The flit bus pins sit in the middle of the west and east edges, at the height of the
pass-through band. Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh, so the
top routes no signal across the block.

----------------
7 Hand-off views
----------------

The Makefile builds the views below from a clean checkout. Figures that rest on the macros'
typical-only Liberty view are estimates, and the Liberty abstract's arcs through the macros are
among them. `make handoff` writes the views into build/handoff.

The kit has one set of extraction rules, so the slow and the fast SPEF hold the same parasitics.
clk_h and clk_q are generated inside the block, so the Liberty abstract times the rty, trace and
APB-side ports against clk_adp and pclk as they reach the block. The chiplet top must apply its own
divided clocks, or multicycles of two and four clk_adp periods, to the rty and trace pins. The SDC
files source the sign-off helper /opt/signoff/sdc.tcl for at_mean_arrival, which the top needs too.

===================  ============================================================================
View                 Content
===================  ============================================================================
GDS                  merged layout of the block with its macros
LEF                  abstract with pins, obstructions and the M9 supply pins
Liberty              timing abstract in the func mode at the slow and the fast corner
Netlist              final gate-level netlist with the scan chains stitched
SPEF                 parasitics extracted from the final layout, one file per corner
SDC                  constraints for the func and the shift mode
Run records          table of runs and a record of each run that decided something
===================  ============================================================================

---------------
8 Power feed
---------------

The block's supply pins are its M9 straps for VDD and VSS, and the chiplet's grid feeds them from
above. The estimated power is about 100 mW at the typical corner (Kington-FTR specification,
section 8.6). The block's own static drop, measured from its M9 pins, stays within 3% per rail, and
its grid is sized for that share alone. Because the drops of the levels add, the top's drop up to the
block's pins must fit within the top's own share of the chiplet's IR budget.

------
9 Test
------

The scan ports are scan_clk, scan_mode, scan_en, scan_in[7:0] and scan_out[7:0], all on the north
edge. In functional operation the top holds scan_mode and scan_en low. In scan mode scan_clk drives
every clock tree, the reset synchronizers are bypassed, and rst_adp_n and presetn act directly, so
the tester controls them. The eight chains, one clock domain each, and the shift mode are described in
the Kington-FTR specification, section 9. Shift is signed off at 100 MHz. Scan capture is not a
sign-off mode in this release (specification, section 11), so capture timing is not guaranteed.
