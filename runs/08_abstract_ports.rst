.. ------------------------------------------------------------------------------
.. 08_abstract_ports.rst    Abstract port timing and test-mode SDC reads
.. ------------------------------------------------------------------------------

=====================
Abstract port timing
=====================

1 Run
=====

The comparison runs in every ``make handoff``. The table below comes from the hand-off build of
release 1.0 (``make handoff THREADS=6`` in the fresh clone of commit c23edbc), on the layout that
sign-off run S2 judged. The causes and fixes of section 3 were found on the S1 layout, in a hand-off
build (``make handoff BUILD=build/handoff2 THREADS=2 HANDOFF_LAYOUT=build/handoff/layout
HANDOFF_LAYOUT_COMMIT=bf39dba``) from an export of commit 9c8c903 with the hand-off scripts of
commit b65ea5b.

Each corner was timed in three sessions of its own, with every clock uncertainty set to zero so that
only the block's own requirement is compared:

* the block as sign-off reads it (DEF, hand-off SPEF, the project's SDC with the sign-off helper),
* the block with the delivered SDC alone (hand-off netlist and SPEF, kit Liberty),
* the Liberty abstract as the only cell of a top, with the delivered clocks, derates and func budgets
  on the top's ports, and the six lines of ``flit_tracer_top.sdc``.

2 Results
=========

The worst slack of each port group and the largest difference at any one port are given in the table
below. It was written by ``scripts/compare_ports.py``, and the check holds the abstract to the block
timed with the same budgets (the delivered SDC) within 5 ps.

.. include:: 08_abstract_ports_table.rst

Every row passes on the S2 layout. The largest difference is 3.4 ps, at trace_tready hold at SS::

    delivered sdc SS setup: largest difference from the block's own 23.6 ps
    delivered sdc FF setup: largest difference from the block's own 12.8 ps
    abstract ports: PASS, tolerance 5.0 ps, 0 failed

On the S1 layout, after the fixes, no difference was above 1.0 ps. The first comparison there failed
on 13 of 20 rows. The largest differences, abstract less delivered, were
as follows.

======  ========================  =====  ======  =====
Corner  Ports                     Check  Before  After
======  ========================  =====  ======  =====
SS      rty_* (in, clk_h)         setup  -17.7   +0.2
SS      trace_tready (in, clk_q)  setup  -25.8   -0.2
SS      trace outputs (clk_q)     hold   -5.6    +0.3
SS      flit outputs (clk_adp)    setup  +29.7   +1.0
SS      flit outputs (clk_adp)    hold   +28.2   +0.4
FF      flit outputs (clk_adp)    setup  +16.6   -0.2
FF      flit outputs (clk_adp)    hold   +15.9   -0.3
======  ========================  =====  ======  =====

3 Causes and fixes
==================

The flit outputs differed because the abstract's clock-to-output arcs hold no derate, while its setup
and hold arcs do. A model written at SS from the func constraints without their derates has the same
clock-to-output tables as the delivered one and setup tables about 20 ps lower (rx_in_data[5]: 91.5
against 111.7 ps), and the block's late arrival at rx_out_data[126] is 1.05 times the abstract's arc
(611.3 against 581.6 ps). The differences were 5% of the arcs at both corners. The comparison top now
takes the delivered SDC's cell and net derates, as the chiplet top must (integration notes, section
4.2). The views themselves are unchanged.

The suspects named first were ruled out. The model constraints hold no set_driving_cell, and the arc
above shows no 25 ps of driver delay. Each corner's view is written in a session of its own. A model
written without any port budget is identical to the delivered one, so the reference pins of the
budgets do not enter the arcs.

The rty, trace_tready and trace output rows differed because the delivered SDC timed these budgets
against the block's own clk_h and clk_q. OpenSTA then credits the clock reconvergence along the block's
path from clk_adp to the divider gate, although the delay carries -source_latency_included::

    Startpoint: rty_tx_ack_seq[4] (input port clocked by clk_h)
      18.10 2037.66   clock reconvergence pessimism

The retry controller and the debug hub share no part of that path, so the credit is wrong for a
budget. The delivered SDC now times these budgets against the virtual clocks clk_h_io and clk_q_io,
which have the same waveforms, and the abstract's top takes the same clocks. The sign-off SDC keeps
the credit through its reference registers, which is why the column against sign-off still differs
at these pins.

4 Resolved budgets
==================

The delivered SDC places each budget at the mean clock arrival. The project's SDC places it at a
register near the mean, whose late arrival the timer takes for an input and whose early arrival it
takes for hold. The delivered files therefore read 21.1 ps (SS) and 11.8 ps (FF) more slack at the
clk_adp inputs and as much less at the clk_adp outputs, and up to 23.5 ps less at the trace outputs.

5 Test-mode reads
=================

The shift files failed check_setup with 10,040 unconstrained endpoints, because OpenSTA passes no
rising edge through a clock gate whose enable or test enable is held at 1. Shift holds the test
enable (SE) of all nine clock gates through scan_en, and capture holds that of the two divider gates
through scan_mode. The session that resolves the budgets now lists each held enable, and the generator
sets it to 0 at the gate in the delivered file, so that the gate passes the clock on its free enable.

A first attempt defined the root clock again on each gate output, as the flow SDC does, with the
measured arrival there as source latency. It timed every register but lost the reconvergence credit
between clock gates and read -3.1 ps of hold in shift at SS, against +13.5 ps in S1, so it was
dropped.

The fresh-session reads of every delivered file are listed below, with the files' own uncertainties.

=======  ======  ===========  ==========  =========  ======================
Mode     Corner  check_setup  Setup       Hold       Held enables set to 0
=======  ======  ===========  ==========  =========  ======================
func     SS      clean        +71.4 ps    +26.0 ps   none
func     FF      clean        +276.7 ps   +5.8 ps    none
shift    SS      clean        +5130.9 ps  +25.3 ps   9
shift    FF      clean        +5491.9 ps  +5.8 ps    9
capture  SS      clean        +5130.9 ps  +25.3 ps   2
capture  FF      clean        +5491.9 ps  +5.8 ps    2
=======  ======  ===========  ==========  =========  ======================

check_setup still names the APB core reset synchronizer's first stage
(u_apb_registers.core_reset_sync.meta) as unconstrained in the scan modes, where the reset bypass
leaves only rst_adp_n and presetn to reach it. The read accepts an endpoint that only inputs bounded
by set_max_delay reach, as it accepts those inputs.

The new bad case, tests/cases/handoff_read_bad, is a shift SDC without the held enables. Its read
fails as it must::

    FAIL check_setup:
    unconstrained endpoint: scan_out[3]
    PASS handoff_read_bad: the read failed as it must, 10039 unconstrained endpoints

6 Not checked
=============

* Only the func mode is compared with the abstract, and only at SS and FF.
* The mean arrivals come from the hand-off's own extraction. S1's own figures at SS differ by at most
  1.0 ps (clk_q).
* Which abstract arcs pass through a macro was not traced. Such arcs hold the macros' 10% derate in
  their setup and hold arcs, and will get the top's 5% in their clock-to-output arcs.
* No sign-off run has judged the capture mode, so its delivered files are compared with nothing.
* The read check's last edit, which writes out one loop without changing what it accepts, was run
  again on shift at SS only (same result).
