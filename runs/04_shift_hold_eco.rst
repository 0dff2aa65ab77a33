.. ------------------------------------------------------------------------------
.. 04_shift_hold_eco.rst    Shift-mode hold at the APB inputs and the ECO
.. ------------------------------------------------------------------------------

=======================================
Shift-mode hold at the APB inputs
=======================================

1 Runs
======

The RTL gained the ``scan_mux`` wrapper, built from fixed inverter, AND and
OR cells, and synthesis gave 49,889 cells. The layout was rebuilt from the
floorplan with the flow of commit 101b8bc (run G, 2 min 53 s on 8 threads)
and taken through sign-off's placement, equivalence, electrical, slack,
routing, DRC and LVS checks. An ECO round on the routed database followed,
and its result was timed by sign-off again.

2 Clock tree on the new mux
===========================

The fixed AND and OR cells of the scan mux take their SLVT twins in the
clock tree stage, as the plain gate did before. The clk_adp insertion fell
from 334 ps to 295 ps at the slow corner, and every mirror write clock now
leads its registers by 42 to 49 ps. Hold repair placed 3,419 cells, 271 of
them on macro inputs.

The layout constraints leave scan_mode free, so the timer now checks the
gating of the two scan mux AND gates, and reads about -4.86 ns there against
the falling edge of scan_clk:

::

    -4856.84 Startpoint: scan_mode (input port clocked by scan_clk) | Endpoint: u_clock_generator.apb_mux.selector.test_and
    [WARNING RSZ-9497] 2 endpoints miss hold by more than 200 buffers give, such as
        u_clock_generator.adp_mux.selector.test_and/A. They are left; look at their constraints.

scan_mode is static while a clock runs, and sign-off holds it by case
analysis in both modes, so the two checks appear only in the flow. They are
left out of the hold figures below.

3 Sign-off on run G
===================

Sign-off passed placement, equivalence, electrical, routing, DRC and LVS,
and failed slack on hold in ``shift`` at every corner:

::

    fail hold/shift/FF: -0.012904 ns (at least 0), apb_pwdata[3] to
        u_apb_registers.master_match[131]$_SDFFE_PP0P_/D; 71 of 32102 endpoints miss

In ``shift`` the functional inputs are timed against scan_clk with a
minimum delay of 0 ps. The layout constraints time the APB inputs against
pclk alone, so the flow's hold repair never saw these paths.

4 ECO
=====

The ECO round (``flow/eco.tcl``) reads sign-off's parasitics and its slack
table for every mode and corner. Each end whose hold slack is under 5 ps
gets a delay cell of its own in front of it, the smallest whose delay at the
fast corner covers the deficit. The round placed 236 delay cells (206 on APB
register inputs and 30 on pass-through inputs) and added or resized 284
cells in all. It legalized them with every other cell locked, and rerouted
573 nets in 2 s with no router violation.

5 Result
========

The sign-off slack before and after the ECO is given in the table below.

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup before  Setup after   Hold before   Hold after
                (ps)          (ps)          (ps)          (ps)
=====  ======  ============  ============  ============  ============
func   SS      +83.5         +83.5         +29.4         +29.3
func   TT      +249.9        +249.7        +16.8         +17.4
func   FF      +297.9        +297.8        +8.1          +9.9
shift  SS      +5,187.2      +5,189.8      -2.8          +25.5
shift  TT      +5,398.7      +5,398.8      -8.6          +13.1
shift  FF      +5,513.4      +5,513.5      -12.9         +5.0
=====  ======  ============  ============  ============  ============

The ECO added 17.0 um2 of cells (10,048.3 to 10,065.3 um2). Its layout is
``build/eco/final.def`` and ``build/eco/final.gds``.

Sign-off's power and IR checks passed on the ECO layout. The workload now
runs on the final netlist, and gives 136.0 mW (104.0 mW of it in the macros,
an estimate from their typical view and the 4 mW per macro) and a static
drop of 2.85% (19.95 mV) against the limit of 3%, with the supplies fed at
their M9 pins.

6 Not checked
=============

After the ECO only sign-off's slack, power and IR checks were run. Routing,
DRC, LVS and the electrical check were not repeated on the ECO layout, and
the clocks check was not run on either layout. The flow's constraints
still lack the shift budgets of the functional ports, so a rebuild needs the
ECO round again.
