.. ------------------------------------------------------------------------------
.. 07_capture_mode.rst    Scan capture as a third sign-off mode
.. ------------------------------------------------------------------------------

=====================================
Scan capture as a sign-off mode
=====================================

1 Mode
======

In scan capture scan_mode is high and scan_en is low. The clock muxes pass
scan_clk onto the clk_adp and pclk trees, the divider gates are forced open,
so the clk_h and clk_q trees carry scan_clk too, and every scan flop takes its
functional data input for one pulse. The mode is timed at 100 MHz at every
corner, with the tester's budget of shift (every pin against scan_clk at
4.0 ns, minimum 0) and none of the functional hold multicycles. Its
constraints are ``constraints/capture.sdc`` (commit 2f1d206), written in the
style of ``constraints/shift.sdc``.

The three sign-off modes are compared in the table below.

=======  =========  =======  ==========================  ===================
Mode     scan_mode  scan_en  Clocks                      Hold multicycles
=======  =========  =======  ==========================  ===================
func     0          0        clk_adp, clk_h, clk_q, pclk  gearbox, held picks
shift    1          1        scan_clk on every tree      none
capture  1          0        scan_clk on every tree      none
=======  =========  =======  ==========================  ===================

2 Cause
=======

In capture the pclk handshakes, which are asynchronous and carry no hold
check in ``func``, become paths inside one clock. The pclk tree is about
130 ps shorter than the core trees at the slow corner (140 ps against
267 to 271 ps of mean arrival). The 806 register pairs from pclk to clk_h,
most of them the master rule copy into ``u_rule_table``, would need that much
hold padding if both trees met scan_clk at the same point. In the same way the gearbox and held-pick paths
lose their hold multicycle and are checked at the same edge.

3 Findings
==========

The layout constraints already cover these paths. They leave scan_mode and
scan_en free, define scan_clk_h and scan_clk_q on the divider gate outputs,
and name no scan clock in the hold multicycles or in the pclk exceptions, so
the flow repairs capture hold beside shift and func. Only their wording was
brought up to date (commit bd5f525).

The tree builder already balances the pclk tree to the core trees on
scan_clk. The scan_clk net has two sinks, the test inputs of the two clock
muxes, and the builder counts the trees behind them, so it puts six buffers
between the shared root buffer and the pclk mux. The scan_clk arrival at the pclk mux is 193 ps at SS
and 123 ps at FF, against 60 ps and 37 ps at the clk_adp mux. A trial at the
clock-tree stage with ``-no_insertion_delay`` (``build/capture/trial_no_insertion``)
lost this padding and the divider balance with it:

::

    tree: slow    pclk              836    159    162    160
    tree: slow    clk_h            6059    371    541    518
    crossing: slow    pclk    clk_h      806    -342.2 ps                      80 ps
    hold buffers: 11709 cells added by hold repair
    slack: slow    hold    -313.0 -494712.8     3074

No false path was needed between the pclk tree and the core trees in
capture. The clock-tree stage now states why insertion delays must stay
counted, and the clock-tree report gives the scan_clk arrival of every tree
and the arrival difference over the pclk crossings on scan_clk (commit
94e4128). The routed layout reads as below in ``final.log``:

::

    tree: slow    clk_adp          7436    281    306    292
    tree: slow    pclk              836    302    305    304
    crossing: slow    pclk    clk_h      806      12.3 ps                      80 ps
    crossing: slow    clk_h   pclk       739     -12.7 ps                      80 ps
    crossing: fast    clk_adp pclk         1     -18.5 ps                      80 ps

The mean register clock arrival of each tree in sign-off's ``func`` and
``capture`` timing is given in the table below, in ps.

=======  ==========  ==========  ==========  ==========
Tree     func, SS    capture,    func, FF    capture,
                     SS                      FF
=======  ==========  ==========  ==========  ==========
clk_adp  268.8       286.4       165.3       173.8
clk_h    271.2       288.8       172.0       180.5
clk_q    266.6       284.2       163.0       171.5
pclk     139.7       300.5       89.2        189.8
=======  ==========  ==========  ==========  ==========

On scan_clk the pclk tree comes 12 to 16 ps after the core trees. The worst
capture hold over the pclk crossings is +14.5 ps at FF (pclk to clk_h, into
``u_rule_table.rule_match[308]``) and +9.7 ps at FF (clk_h to pclk, into
``u_apb_registers.snapshot_sync.meta``).

4 Reset crossings
=================

With the capture mode added and the reset entries limited to ``func``, the
crossing check failed:

::

    fail unlisted/capture: 3868 crossings with no [[crossing]] entry: presetn (asynchronous) to
        u_rule_table.tx_enable[5] (scan_clk), rst_adp_n (asynchronous) to u_tx_pass.stage1_ctrl[7] (scan_clk)

In scan mode both resets pass their synchronizers and reach the core and APB
flops as data. A crossing entry of scheme ``other`` for capture alone names
both ports, with the rule that the tester changes them only between capture
pulses, while scan_clk is low. The check then passed 10 of 10 items
(``build/capture/so_crossings_after``). Shift was not searched, since it only
shifts the chains.

5 Result
========

The layout was built with ``make final BUILD=build/capture THREADS=4`` from a
clean export of commit 538ffdb (netlist of 50,468 cells), first with its own
flow and then with the three commits above. Every stage's DEF and the final
netlist came out the same, and equal to the layout of sign-off run S1. The
worst sign-off slack before and after is given in the table below, in ps,
from ``--only timing`` runs in ``build/capture/so_timing_before`` and
``build/capture/so_timing_after``.

=======  ======  ==========  ==========  ==========  ==========
Mode     Corner  Setup       Setup       Hold        Hold
                 before      after       before      after
=======  ======  ==========  ==========  ==========  ==========
func     SS      +80.2       +80.2       +16.9       +16.9
func     TT      +270.7      +270.7      +11.1       +11.1
func     FF      +309.9      +309.9      +5.5        +5.5
capture  SS      +5,118.0    +5,118.0    +13.5       +13.5
capture  TT      +5,351.7    +5,351.7    +10.2       +10.2
capture  FF      +5,483.2    +5,483.2    +5.5        +5.5
=======  ======  ==========  ==========  ==========  ==========

The worst capture hold at FF is a scan input
(``gen_direction[0].u_slot_filter.slot_hits[6]``/SI), which the timer checks
with scan_en low as well, and the same end as in ``shift``. The worst at a
functional data input is +6.1 ps at FF, on the gearbox to filter path
(``gen_direction[1].u_slot_filter.held_data[353]``). Capture hold costs no
functional setup: the 2,723 ends whose hold is over 30 ps tighter in capture
than in ``func`` all keep at least +476 ps of setup at SS. Every check of the
timing group passed in both runs, which took 36 minutes each with 4 jobs. The
run after the change reads:

::

    PASS  slack        63 of 63 items passed, 593 s
    PASS  clocks       24 of 24 items passed, 2172 s
    PASS  constrained  26 of 26 items passed, 2172 s
    PASS  exceptions   3 of 3 items passed, 2173 s
    PASS  sdc          31 of 31 items passed, 2175 s

6 Not checked
=============

* Only the timing and crossings checks were run on the capture mode. No
  whole sign-off was run.
* The layout is that of commit 538ffdb with its outline and RTL. The fixed
  outline and the RTL changes that followed it were not built here.
* The resets are timed in capture by set_max_delay alone, and the rule that
  they change only while scan_clk is low rests on the test patterns. No capture
  pattern was simulated.
* The hand-off views still carry the SDC of func and shift only.
