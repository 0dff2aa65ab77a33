.. ------------------------------------------------------------------------------
.. bench_mutants_coverage.rst    Testbench, mutants and coverage on the RTL
.. ------------------------------------------------------------------------------

==========================================
Testbench, mutants and coverage on the RTL
==========================================

1 Runs
======

The sign-off command was run on the RTL with four jobs, first with
``--only lock,design,bench`` and then with ``--only mutants`` and
``--only coverage``. The bench check builds the testbench in Verilator and runs
its eleven entries of the design description, each with its own seed. The
same eleven runs were also made in the four-state simulator, with the kit
cell models that the RTL names and specify blocks off.

2 Bench
=======

2.1 Failure
-----------

On the tree before this work no run passed. Every run stopped at the first
beat after the core left reset, as in the lines below.

::

    FAIL  bench        0 of 11 items passed, 46 s
            fail run/test=workload,seed=1: BENCH FAIL: rx_out_ctrl is 00, expected 78 passed
            through in cycle 85 (core left reset at edge 83)

2.2 Cause and fix
-----------------

Verilator does not re-evaluate combinational logic when a variable is written
from a class process. The runs are class methods, and the APB master's access
task runs in its caller's process, so div_sync reached the phase counter one
clk_adp edge late and the APB slave decoded each access one access late. The
core therefore left reset one cycle after the edge E that the specification
gives, and the bench saw it. The RTL is as specified, and the four-state
simulator gave the specified timing on the same sources.

Every block input is now written by a module process. A run sets a level and
triggers an event, and the process puts the level on the pin in the same
time step. The APB master does the same with its own event.

Two changes followed the Kington-FTR interface as it now stands, and neither
relaxes a check:

* The scoreboard releases serially from the oldest OUTSTANDING entry to the
  last one at or before S, marks the CAPTURING entry on an equal number and
  releases it as its eighth beat ends (section 3.6). It counts out of window
  only when no OUTSTANDING or CAPTURING entry holds S, and it keeps the RX
  mirror out of step after a core reset until an accept names an entry
  (section 3.3).
* apb_reset expects STATUS.CORE_RESET = 1 from a read whose setup phase
  starts at P+2, and 0 from one at P+6 (section 5.3).

The specification gives no read-out latency for a marked flit. The bench reads
it as if an input sampled at the first clk_h edge after its last tap cycle had
released it, and the frame alignments of the scoreboard then hold exactly.

2.3 Result
----------

The bench check before and after is compared in the table below.

==========================  ===========  ===========
Item                        Before       After
==========================  ===========  ===========
Runs passed                 0 of 11      11 of 11
record_rate_pct (workload)  not reached  100.00
Simulated time, all runs    n/a          124 us
Run time, all runs          n/a          1.2 s
Bench check with build      46 s         38 to 46 s
==========================  ===========  ===========

scan_clk had a period of 10 ns in the design description while no run toggled
it, which the check refused. The both_resets run now ends in scan mode with
scan_clk at that period (section 3), so the period stays.

In the four-state simulator all eleven runs end with BENCH PASS and exit 0,
with no assertion failure and no error line.

3 Mutants
=========

The first mutant run caught 27 of 30 mutants over all modules (bar 26) and
17 of 20 in control logic (bar 14), with one more proved equivalent. The six
survivors and the test that now catches each are listed in the table below.

====  ===================================  ============================  ==============================================
No.   Place                                Change                        Answer (run that fails)
====  ===================================  ============================  ==============================================
0     trace_fifo.sv:77, fifo_full          constant 0 inverted when a    Every marker's timestamp must lie one fixed
                                           read is seen at frame start   distance from 4 x frame + write slot for the
                                                                         whole run (burst)
1     scan_mux.sv:24, adp_bypass           select_n stuck at 1           Scan mode with the core held first:
                                                                         rst_adp_n high must let ctrl bits pass
                                                                         two scan_clk edges later (both_resets)
22    record_merge.sv:179, frame_pick      one hit bit stuck at 0 in     Every rule on one opcode with mixed hit
                                           one pick position             densities, so that each pick position
                                                                         carries the full hit vector (burst)
98    reset_control.sv:103, adp_bypass     test_value stuck at 1         The scan mode case of mutant 1 (both_resets)
99    flit_mirror.sv:228, full_accept      ``|unreleased`` inverted      Not in step after a core reset, 16 flits held
                                                                         and an accept that names nothing in the tap
                                                                         cycle of the next first beat (rx_replay)
108   flit_mirror.sv:250,                  sequence compare stuck at 1   A replay of the expected number in each cycle
      replay_capture_hit                                                 around a capture (rx_replay)
====  ===================================  ============================  ==============================================

rx_replay also gained the corrupted first flit after a core reset, dropped by
the replay of its number. Each answer was first run against its mutant in a
local build of the draw, and then the mutant check was run again, with the
result below.

::

    PASS  mutants      2 of 2 items passed, 366 s
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The two new checks were also seen to fail on port faults 11 and 12 of
``tests/cases/tb_faulty_top.sv``. The RTL top was copied with its module
renamed to flit_tracer_core, built with that file and ``+define+FAULT=N`` in
Verilator, and run with ``+test=both_resets +seed=11`` and ``+test=burst
+seed=2``. The runs ended with the lines below.

::

    BENCH FAIL: scan mode: rx_out_ctrl 00 and tx_out_ctrl 06 in scan cycle 12, expected 58 and 06
    (rst_adp_n 11 at the two edges)
    BENCH FAIL: record order or frame drops match no frame alignment in cycle 12402: alignment 3
    expects the marker of frame 3066 in write slot 3 at timestamp 12276, it carries 12275

4 Coverage
==========

The coverage figures are given in the table below. The last column was taken
with a copy of the sign-off configuration that adds the three exclusions of
the next table.

==========  ===========  ==========================  =========================
Measure     First run    With the added accept case  With the exclusions
==========  ===========  ==========================  =========================
Lines       99.03 %      99.31 % (716 of 721)        100 % (714 of 714)
Branches    98.13 %      98.88 % (264 of 267)        100 % (262 of 262)
==========  ===========  ==========================  =========================

The first run missed the RX mirror's abort of a capture by an accept that
names nothing before the mirror is in step, and the clearing of the expected
number that goes with it. rx_replay now sends such an accept during a capture.
What remains cannot be reached by a bench run, and the exclusions below give
the reasons.

=============  ==================================  ==============================================
Module         Point                               Reason
=============  ==================================  ==============================================
timestamp      ``if (carry)``                      The carry into the upper half first comes
                                                   2^24 clk_adp cycles (14.9 ms) after the core
                                                   leaves reset, and the timestamp has no load.
trace_fifo     ``else if (pending_sum[32])``       The marker count saturates only after 2^32
                                                   dropped hits without a marker.
apb_registers  ``default: ;`` of the rule write    A write needs a mapped offset, and the rule
                                                   offsets 14h to 1Ch that reach this default
                                                   are unmapped.
=============  ==================================  ==============================================

5 Open items
============

* The three exclusions are not yet in ``signoff/flit_tracer.toml``. Without
  them coverage still passes at 99.31 % and 98.88 %.
* The gate-level runs of the bench (gatesim) were not run here.
* Scan mode is checked only for the pass-through and the core reset, with
  scan_en low. The shift path is left to the scan shift simulation.
* The read-out latency of a marked flit is the bench's own reading, as
  stated in section 2.2.
