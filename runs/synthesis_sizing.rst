.. ------------------------------------------------------------------------------
.. synthesis_sizing.rst    First synthesis and the choice of RULES
.. ------------------------------------------------------------------------------

=============================
First synthesis and RULES
=============================

1 Runs
======

The first complete RTL was synthesized at the slow corner (SS, 0.63 V, 100 C)
on the layout constraints, once for each of three rule counts. The RTL was
that of commit 5ec4d31 with the mirror (``flit_mirror.sv``, SHA-256 starting
``cffc2cc10229``) before its first commit, and the synthesis script that of
commit 7f96555. The commands were:

* ``make synth`` (``RULES`` = 8, the package default)
* ``make synth RULES=6 SYNTH_DIR=build/synth/rules6``
* ``make synth RULES=10 SYNTH_DIR=build/synth/rules10``

Each run took under 30 s on 8 threads.

2 Size against RULES
====================

The counts of each run are listed in the table below. Cells include the
twelve macros (3,302 um2 of the area). The estimated slack is that of
synthesis with estimated wires and no clock tree depth. The ideal slack is
the worst clk_adp setup slack of a static timing run of the netlist in
``func`` mode, with the 5% derates, ideal clocks and no wire parasitics.

=====  ======  ======  ===========  ==========  ==========  ===========
RULES  Cells   Flops   Buffers and  Area (um2)  Estimated   Ideal slack
                       inverters                slack (ps)  (ps)
=====  ======  ======  ===========  ==========  ==========  ===========
6      50,309  15,604  12,881       11,220.8    +2          +132.1
8      54,052  16,302  13,805       11,725.6    +10         +128.1
10     57,709  17,000  14,492       12,259.0    +25         +152.0
=====  ======  ======  ===========  ==========  ==========  ===========

Each rule adds about 1,850 cells. RULES = 6 comes nearest to the estimate of
50,000 cells (0.6% above it), and RULES = 8 is 8.1% above it. Most buffers
and inverters restore the true output of the ``DFFHQN`` flops, since every
register keeps the polarity of its RTL name. SLVT cells are 1.8% to 1.9% of
the total in all three runs.

3 Timing at RULES = 8
=====================

The worst setup path of each clock in the ideal static timing run is given in
the table below. The worst hold slack before port buffers is -14.0 ps, from
``rx_in_data`` to the first pass-through stage under the input delay of 0 ps,
and is left to layout.

=======  ==========  ================================================================
Clock    Slack (ps)  Path
=======  ==========  ================================================================
clk_adp  +128.1      ``u_rx_mirror.released[12]`` to ``u_rx_mirror.release_mask[10]``
clk_h    +277.5      ``u_clock_generator.phase[0]`` to ``u_record_merge.first_hits[12]``
clk_q    +284.5      ``u_trace_fifo.used[4]`` to ``u_trace_fifo.read_pointer[6]``
pclk     +5,142.6    ``apb_paddr[3]`` to ``u_apb_registers.apb_prdata[12]``
=======  ==========  ================================================================

Synthesis trades spare time for area, so its own estimate leaves the four
latest paths within 20 ps of the clock, all in clk_adp. They are listed in
the table below.

==========  ================================================================
Slack (ps)  Path
==========  ================================================================
+10.3       ``u_tx_mirror.released[6]`` to ``u_tx_mirror.release_mask[1]``
+14.3       ``u_counters.event_count[64]`` to ``u_counters.event_count[95]``
+19.0       ``u_counters.event_count[224]`` to ``u_counters.event_count[254]``
+19.6       ``u_retry_interface.rx_replay_seq[2]`` to ``u_rx_mirror.entry_seq[3][5]``
==========  ================================================================

The release span of the mirror is a ripple of 26 gates over the 16 entries,
and the replay compare and rewind reaches the entry registers through 20 gates
with fan-outs of 50 to 70. With wires by fan-out and no buffers the replay
path misses by 106 ps at RULES = 6. These two mirror paths and the 32-bit
event counters are the ones to watch after placement.

4 Reset bound in the layout constraints
=======================================

The first run at RULES = 8 found the clock out of reach by 169 ps, on a
path from ``rst_adp_n`` to ``u_clock_generator.phase[0]``, and so aimed every
path at what it could reach. The lines of that log are kept in
``tools/logs/synthesis_reset_bound.txt``.

The layout constraints leave ``scan_mode`` free, so ``rst_adp_n`` also reaches
all 16,302 flops through the scan bypass of the synchronizers. It was bounded
by one clk_adp period, and synthesis took the port to arrive 857 ps late for
a net read over the whole die. These are shift paths, so the layout
constraints now bound both resets by the shift period, as in ``shift``. The
functional bound of one clk_adp period still covers the synchronizers in
``func``. The effect on the same RTL, an earlier state of the mirror than in
section 2, is given in the table below.

===================  ==========  ==========
Figure               Before      After
===================  ==========  ==========
Cells                53,826      54,157
Area (um2)           11,790.0    11,741.6
Estimated slack      -169 ps     +3 ps
===================  ==========  ==========

5 Checks
========

The synthesized netlist at RULES = 8 was proved equal to the RTL by
``make eq`` in 33 s, with the 12 macros compared at their pins. The same job
on a copy of the netlist with one ``AND2x2`` changed to ``OR2x2`` found the
two unequal (exit status 1) and named the trace FIFO write and read enables
as differing points.

The early sign-off run on this netlist passed the lock, constrained and
exceptions checks and failed the sdc check on six items. The sign-off
configuration gives no driver or ``load_ff`` for any port, and no port budget
for the ``shift`` mode, where the constraints time every pin against
scan_clk at 4.0 ns. With a ``[[timing.port]]`` entry for all ports (driver
``BUFx4_ASAP7_75t_L``, 5 fF) and one for ``shift`` (0 to 4.0 ns) in a local
copy of the configuration, all 22 sdc items passed. The exceptions check
notes that the two hold multicycles rest on the RTL's assertions.

6 After the choice
==================

With RULES set to 6 and the mirror as first committed (commit c72b474),
synthesis gives 49,807 cells, of which 15,633 are flops, and 11,305.8 um2.
Its estimate meets the clock with 4 ps to spare, and the mirror's registered
replay value now starts the latest paths, to the release mask and the entry
sequence numbers. The worst setup slack of each clock in the ideal static
timing run is +145.0 ps for clk_adp (the event counters), +404.9 ps for
clk_h, +220.9 ps for clk_q and +5,140.6 ps for pclk.

On this netlist ``make eq`` passed again, and ``make eq-placed`` proved the
netlist of global placement, with its scan chains, equal to it register by
register. A direct proof of an earlier placed netlist against the RTL ended
undecided after 24 minutes, so the placed netlist is proved through the
synthesized one. The early sign-off run gave the same result as in section 5.

7 Not checked
=============

Not checked here: shift timing of the clk_h and clk_q flops, which the static
timer does not reach through a clock gate whose test enable is held at 1, any
timing with wire parasitics or a clock tree, and hold.
