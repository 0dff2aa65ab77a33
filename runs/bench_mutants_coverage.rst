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

5 Read-out pause
================

5.1 Runs
--------

The read-out pause (Kington-FTR specification, section 5.3) writes every hit
of a frame while both mirrors have more than three free entries, so the bench
no longer expects a frame to drop its hits beyond four. The bench was changed
from the specification and the interface, and then run on the RTL before and
after the pause. The runs and their folders under ``build/pause_tb`` are
listed below. Each used two or three jobs.

===========================  ===================  =======  =======  ================================
Run                          Folder               Bench    RTL      Command
===========================  ===================  =======  =======  ================================
Bench before the pause RTL   local copy, not      22cdd10  c60f760  ``--only design,bench``
                             kept
Bench                        ``bench2``           07c2d78  56c8ee9  ``--only lock,design,bench``
Coverage and mutants, first  ``cover_mutants``    22cdd10  56c8ee9  ``--only coverage,mutants``
Coverage and mutants         ``cover_mutants2``   07c2d78  56c8ee9  ``--only coverage,mutants``
Mutants, second draw         ``mutants_seed2``    07c2d78  56c8ee9  ``--only mutants --seed 2``
All function checks          ``final``            e94b9cd  56c8ee9  ``--only lock,design,bench,``
                                                                    ``coverage,mutants``
===========================  ===================  =======  =======  ================================

5.2 Bench
---------

The scoreboard's frame alignments now follow the read pipeline edge by edge.
At the decision edge of a frame with more than four hits not yet taken, an
alignment holds the read side for four clk_adp cycles if both mirrors have
more than three free entries, and otherwise picks four and drops the rest of
the frame. The documents do not fix the depth of the read pipeline, so the
decision edge of a frame is a third unknown (7 or 11 cycles after its first
read at the earliest), which gives eight alignments. The bench sees a capture
end a few cycles away from the entry table. Where that leaves the free count
at a decision edge open, the alignment forks into both outcomes, up to 32.

The loose read windows allow four clk_adp cycles of pause for each hit beyond
the first in a quarter of a released flit. A pause must never cost a capture,
so an entry that would be free without a pause is taken as free, and a lost
capture then shows in OVERFLOWED.

The new run pause (seed 12) checks an all-hit RX flit with TX idle at both
frame alignments (16 records, no marker), five hits in one frame, and the
threshold of 12 and 13 unreleased flits in either mirror. It also checks a
capture that ends the pauses, a TX release at 16 offsets around an all-hit RX
flit, an accept, an acknowledge and a replay during a pause, and rst_adp_n
alone and presetn alone during a run of pausing frames. burst now expects its
all-hit flits whole and ends with 120 all-hit flits on each direction at line
rate. That traffic must drop with every marker's count equal to the hits
missing around it, and with no overflow. The bench allows twelve runs, so this
traffic closes burst and is not a run of its own (``+test=all_hit`` still
selects it alone).

The bench check before and after the pause RTL is compared in the table below.

==========================  ================  ================
Item                        RTL c60f760       RTL 56c8ee9
==========================  ================  ================
Runs passed                 10 of 12          12 of 12
record_rate_pct (workload)  100.00            100.00
Simulated time, all runs    not measured      182 us
Run time, all runs          not measured      1.5 s
Bench check with build      42 s              98 s
==========================  ================  ================

The last column is from the run ``final`` (bench e94b9cd). That run was made
from a copy of the tree, where the lock check had nothing to compare. The lock
check passed in ``bench2``.

Before the pause RTL, burst and pause stopped where the RTL dropped slots 8
to 11 of an all-hit flit, as in the lines below.

::

    fail run/test=burst,seed=2: BENCH FAIL: record order or frame drops match no frame
      alignment in cycle 8730: alignment 7 expects record of flit 881 slot 8, the port
      gives record of flit 881 slot 12
    fail run/test=pause,seed=12: BENCH FAIL: record order or frame drops match no frame
      alignment in cycle 1615: alignment 7 expects record of flit 0 slot 8, the port
      gives record of flit 0 slot 12

On the pause RTL the all-hit traffic of burst printed the line below.

::

    all-hit traffic: 449 records, 3391 hits dropped, 8 markers

5.3 Mutants
-----------

The first mutant run caught 27 of 30 mutants over all modules and 19 of 20 in
control logic, with one more proved equivalent. The four survivors and their
answers are listed in the table below.

====  ===================================  ============================  ==============================================
No.   Place                                Change                        Answer (run that fails)
====  ===================================  ============================  ==============================================
0     trace_fifo.sv:77, fifo_full          constant 0 inverted when a    A sparse flit ahead of the dropping one fills
                                           read is seen at frame start   the output stage, so that markers are written
                                                                         with trace_tready low and high, with and
                                                                         without a FIFO read at their frame start
                                                                         (pause)
1     flit_mirror.sv:657, RX used_count    bit 3 stuck at 0              The free-entry threshold with 12 and 13
                                                                         unreleased flits in the RX mirror as well as
                                                                         the TX one (pause)
24    record_merge.sv:206, frame_pick      one hit bit stuck at 0 in     Denser flits with every rule on one opcode,
                                           one pick position             so that every pick position carries every
                                                                         candidate (burst)
109   slot_filter.sv:39, filter gate       reset stuck at 0              None. The pause register clears at the first
      enable                                                             clk_adp edge of a core reset, and the gate
                                                                         then runs while either stage holds a valid
                                                                         pair or a hit, so both stages reach their
                                                                         reset values either way.
====  ===================================  ============================  ==============================================

Each answer was first run against its mutant in a local build of the draw,
and then the check was run again (``cover_mutants2``, and again in ``final``
with the same figures), with the result below.

::

    PASS  mutants      2 of 2 items passed, 733 s
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The draw holds four mutants of the pause control besides 109. Mutants 19
(the excess held back while paused) and 29 (the taken mask ignored) fail burst,
and mutant 1 fails pause.

A second draw (``--seed 2``) holds eight more mutants of the pause control.
Seven fail tx_replay, burst or pause, and the eighth (gearbox.sv:40, the
even-beat load with the hold stuck at 1) was proved equivalent. The draw
passed with 26 of 30 over all modules (3 proved equivalent) and 19 of 20 in
control logic. Its survivors are listed in the table below.

====  ===================================  ============================  ==============================================
No.   Place                                Change                        Answer
====  ===================================  ============================  ==============================================
0     slot_filter.sv:39, filter gate       valid terms stuck at 1        None. A power-saving enable whose extra loads
      enable                                                             leave held_valid and the hits at 0.
8     rule_table.sv:73, tx_enable          enable bit of rule 2 stuck    Every rule disabled but naming both
                                           at 1                          directions, on flits of its opcode, must give
                                                                         no record (burst, commit e94b9cd)
11    gearbox.sv:62, pair_timestamp        bit 14 stuck at 0 on the      None. The keeping path loads only at an edge
                                           keeping path                  that also clears pair_valid, and a record
                                                                         takes its timestamp only from a candidate
                                                                         with hits. Also run with pauses at timestamp
                                                                         81,939 (pause), which passes.
19    TX mirror entry_stamp write data     bit 16 stuck at 0             Sixteen TX flits after 81,920 cycles, so
                                                                         that entry 13 holds a timestamp with bit 16
                                                                         set (pause)
94    flit_mirror.sv:444, RX               stuck at 1                    Not in step after a core reset, a replay
      plain_capturing                                                    drops the last captured flit and an accept
                                                                         of its number with the link idle must drop
                                                                         the flit ahead of it (rx_replay)
====  ===================================  ============================  ==============================================

The answers to the second draw were added to two runs. pause now waits until
the timestamp has bits 16 and 14 set (81,936 cycles after the core left reset)
and then repeats four cases of an all-hit RX flit with TX released at
different edges, followed by sixteen TX flits in a row. The scoreboard matches
every record on the exact capture timestamp of its flit, so a lost high bit
shows as an unexpected record. The mutated write port of mutant 19 belongs to
TX entry 13 only, which is why a few TX flits were not enough and the run sends
sixteen. rx_replay gained a case after a core reset, where a replay of the
second of two flits drops it and an accept then names that number while the
link is idle. The accept names nothing, so the first flit must be dropped. The
mutant treats the number as the flit being captured and releases it.

Each answer was run against the mutants of the draw, built from its netlist
with the changed bench, and then the bench check was run on the RTL in
``build/mut3/bench`` (bench 573d460, RTL 56c8ee9). The failing lines and the
bench check are given below.

::

    mutant 19, pause:     BENCH FAIL: unexpected record TX seq 75 slot 15 ts 18244 in cycle 84027,
                          next expected seq 75 ts 83780 slots 8000
    mutant 94, rx_replay: BENCH FAIL: unexpected record RX seq 93 slot 1 ts 4 in cycle 11125,
                          next expected nothing

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  bench        17 of 17 items passed, 55 s

Mutant 11 passed all twelve runs of the changed bench. The proof of the draw
ran out of its time limit, so it stayed a survivor (section 5.5); the miter
later proved it equivalent (sections 5.6 and 5.8). The pause run now simulates 89 us
instead of 41 us, and rx_replay 11 us instead of 10 us. The mutant check was
not run again on the changed bench.

5.4 Coverage
------------

The coverage figures before and after the pause are given in the table below.

==========  ==========================  ==========================
Measure     Before the pause (sec. 4)   Pause RTL (final)
==========  ==========================  ==========================
Lines       99.31 % (716 of 721)        99.07 % (747 of 754)
Branches    98.88 % (264 of 267)        98.61 % (283 of 287)
==========  ==========================  ==========================

The one new point is the branch at record_merge.sv:333, in the logic that
feeds the assertion taken_prefix. It is taken only if a taken candidate is not
a hit or follows an open one, which the assertion itself forbids.

5.5 Proofs of survivors 109 and 11
----------------------------------

Survivor 109 of the sign-off draw and survivor 11 of the second draw were
written as patches against the RTL of commit ad2f0e0, in
``tests/cases/mutant_109.patch`` and ``tests/cases/mutant_seed2_11.patch``.
The mutant check changes only the RX instance (``gen_direction[0]``), so each
patch adds a parameter MUTANT to the module and sets it for that instance.
Mutant 29 of the second draw, a caught mutant in the slot filter
(``slot_hits`` bit 4 stuck at 1), was written the same way in
``tests/cases/mutant_seed2_29.patch``. Each patch was built with the locked
testbench in Verilator. With 109 and with 11 all twelve runs pass, and with 29
tx_replay stops as it did in the draw.

::

    mutant 29, tx_replay: BENCH FAIL: unexpected record RX seq 00 slot 0 ts 0 in cycle 95,
                          next expected nothing

The equivalence checker compared each mutated design with the released one,
both read from ad2f0e0 and not from the work tree. The claim is sequential. A
run starts at power-up with rst_adp_n and presetn asserted, scan_en and
scan_mode are held at 0 as the sign-off scan entry holds them, and every
other input stays free, the resets included, so a reset of any length is
covered. All outputs and the pins of the twelve register file macros, taken
as boxes, are compared in every cycle. Flops that the reset does not set
power up alike (or opposite) in both designs where the checker pairs them,
and what the others hold must never reach a compared point. The checker reads
the mutated design as a netlist of gate cells, so that netlist is first proved
equal to the mutated RTL, register by register, which passed for every patch.
``make eq-mutants`` runs the caught mutant and the two survivors on the whole
block, and ``make eq-mutant-units`` runs the survivors on their own modules,
both into ``build/mutproof/``. Neither is part of ci.

The results are listed in the table below. Every run used four threads, and
the times are wall times of the sequential proof.

=======  ==================  ===========  ======  ==========  ============================
Mutant   Scope               Verdict      Limit   Time        Folder in build/mutproof
=======  ==================  ===========  ======  ==========  ============================
109      whole block         undecided    1800 s  1361 s      ``mutant_109``
109      whole block         undecided    7200 s  4523 s      ``long/mutant_109``
109      slot_filter alone   refuted      1800 s  1 s         ``mutant_109_unit``
11       whole block         undecided    1800 s  1392 s      ``mutant_seed2_11``
11       whole block         undecided    7200 s  4551 s      ``long/mutant_seed2_11``
11       gearbox alone       refuted      1800 s  under 1 s   ``mutant_seed2_11_unit``
29       whole block         refuted      1800 s  8 s         ``mutant_seed2_29``
=======  ==================  ===========  ======  ==========  ============================

The longer runs were made with ``make eq-mutants MUTANT_WALL=7200
MUTANT_DIR=build/mutproof/long``, and their search gave up after 4521 s and
4549 s with the same verdicts as the shorter ones. Each run found the changed
gate or register (the filter gate enable for 109, ``pair_timestamp[14]`` of
the RX gearbox for 11), but neither a trace that carries the change to a
compared point nor a relation between the registers of the two designs that
proves it cannot. The checker's verdict lines are kept in
``tools/logs/mutant_proofs.txt``.

The caught mutant 29 is refuted in 8 s. Its trace first differs at the write
enable of a register file macro in frame 30, the fifteenth clk_adp edge, which
shows that the job fails on a mutant that changes the block.

The same jobs were run again in the checker's replacement claim, in which
every power-up of the mutant must act as some power-up of the release and no
reset is named, with ``make eq-mutants MUTANT_JOB=mutant_replace
MUTANT_DIR=build/mutproof/replace MUTANT_WALL=3600 THREADS=4``. That claim
lets a difference held only in fields without a valid bit be chosen away at
power-up, but not one that the mutant makes later. It refuted mutant 29 in
19 s, at a write enable of a trace FIFO macro, and left 109 and 11 undecided
after 536 s and 586 s, with neither a relation nor a trace.

The unit proofs take the module alone, the filter with RULES = 6, with its
reset held for four clock edges and every input free. Both are refuted, with
the traces below. A frame is half a clock period, and the first rising edge
is in frame 1.

=======  ==================================================  ==========================
Mutant   Inputs                                              Output that differs
=======  ==================================================  ==========================
109      Reset high for edges 1 to 4, pair_valid high, and   ``slot_data[100]`` in
         hold high before edges 1 and 3. The release clocks  frame 9, with
         the filter at every reset edge. The mutant's gate   ``slot_hits`` 0 in both
         stays shut at edges 1 and 3, so slot_data keeps
         the pair of edge 2 in place of that of edge 3.
11       Reset high for edges 1 to 4. At edge 5 an odd beat  ``pair_timestamp[14]`` in
         with ``read_timestamp[14]`` set loads a pair, and   frame 12, with
         at edge 6 (phase[0] high, no hold) an even beat     ``pair_valid`` 0 in both
         ends it. The mutant clears bit 14 as pair_valid
         falls.
=======  ==================================================  ==========================

Neither unit trace is a trace of the block. In the block the read-out pause
clears at the first clk_adp edge of a core reset, the gearbox holds its pair
outputs while the port reset keeps phase at 0, and a record takes its slot
fields only from a candidate with hits. Both traces differ only in fields whose
valid or hit bits are 0. So neither shows a difference at a port of the block
or a testbench gap, and the equivalence checker proves neither mutant at any
scope. Section 5.6 takes both to open tools.

5.6 Miter proofs with open tools
--------------------------------

Because the equivalence checker gave no answer on the whole block, the same
question was put to Yosys and ABC as a sequential miter
(``formal/mutant/``, ``make mutant-miters``, outside ci). Both designs are
read from ad2f0e0 and the patch, flattened, and driven by the same inputs.
The claim is the following.

* A run starts with rst_adp_n and presetn low in its first step. After that
  both resets, clk_adp, pclk and every other input are free in every step,
  scan_en and scan_mode are held at 0, and the two clocks keep no relation to
  each other. Every register is modelled on a global step, so an edge of any
  clock falls in any step.
* Registers power up in any state, the same in both designs where the names
  pair (15,677 bits for each patch here, none unpaired for 109 and 11, and 96
  of the release's hit register unpaired for 29).
* Each output of the block is compared in every step. The twelve register
  files are lifted to ports, so their contents are not modelled. Both designs
  get the same read data, a free value in every step, which covers every
  content that a memory can return. Their clocks, ren_in and wen_in are
  compared in every step, the write address, data and mask while wen_in is
  high, and the read address while ren_in is high.
* RTL arrays are flops, the RTL's assertions are left out, and every x of the
  RTL is a free value of its own in each design. The clock gate cell is read
  as a latch that is open while its clock is low (``formal/mutant/cells.v``).
* ABC's ``dprove`` proves the miter's output constant 0 (latch correspondence,
  K-step induction, interpolation and property-directed reachability), or
  returns a trace that ``formal/mutant/trace.py`` replays on the miter.

A control patch (``tests/cases/mutant_control.patch``) adds the MUTANT
parameter to the gearbox and uses it nowhere, so that its design has the
logic of the release. It must be proved. The caught mutant 29 must be
refuted. The results of run M1, made with the scripts of commit 1609e6b, are
listed in the table below. ABC runs on one thread, with 5400 s for its last
engine.

==================  ==========  =====================  ==========  ===============================
Patch               Verdict     Engine time            Wall (ABC)  Folder in build/miter
==================  ==========  =====================  ==========  ===============================
mutant_control      proved      3.65 s                 13 s        ``mutant_control``
mutant_seed2_29     refuted     0.21 s, frame 1        9 s         ``mutant_seed2_29``
mutant_seed2_11     proved      562.08 s               569 s       ``mutant_seed2_11``
mutant_109          undecided   stopped in the first   7200 s      ``mutant_109``
                                engine
==================  ==========  =====================  ==========  ===============================

Mutant 29 is refuted at the first clk_adp edge. Its hit bit 4 is stuck at 1
and has no partner in the release, so the two need not power up alike. The
hits feed the read-out pause decision, and the RX mirrors' read enables
differ at that edge, while the core is still in reset. The replay of the
trace reads as follows.

::

    frame 0: clk_adp=0 rst_adp_n=0 div_sync=0 pclk=0 presetn=0 scan_clk=0 bad=0
    frame 1: clk_adp=1 rst_adp_n=0 div_sync=0 pclk=0 presetn=0 scan_clk=0 bad=1
        differs u_rx_mirror__gen_bank_0___memory__regfile__ren_in: 0x1 / 0x0
        differs u_rx_mirror__gen_bank_1___memory__regfile__ren_in: 0x1 / 0x0
        differs u_rx_mirror__gen_bank_2___memory__regfile__ren_in: 0x1 / 0x0
        differs u_rx_mirror__gen_bank_3___memory__regfile__ren_in: 0x1 / 0x0

Mutant 11 is proved. Latch correspondence leaves 6,974 of the 61,421
latches, and property-directed reachability closes with an inductive
invariant, which ABC checks again before it reports the result.

::

    Latch-corr (I=  4):   Latches =  6974. Nodes =  77218. Time =     2.23 sec
    K-step (K= 4,I=  4):  Latches =  4357. Nodes =  44297. Time =    25.18 sec
    Property UNDECIDED after interpolation.  Time =   370.07 sec
    Invariant F[29] : 1064 clauses with 0 flops (out of 4351) (cex = 0, ave = 66.03)
    Verification of invariant with 1064 clauses was successful.  Time =     0.03 sec
    Networks are equivalent.  Time =   562.08 sec

Mutant 109 is not decided. Latch correspondence, the first of the proof
engines, had not ended when the run's time limit of 7200 s stopped it, while
it ends in about 2 s for mutant 11. That run began before commit 1609e6b,
with the same miter and ABC commands. The probe below shows where the designs
part. ``make mutant-probe`` runs the same miter with the RX filter's
``held_valid`` and ``slot_hits`` compared as outputs, and it parts at the
first clk_adp edge.

::

    power-up \probe_gen_direction_0__u_slot_filter_held_valid: 0x0
    power-up \probe_gen_direction_0__u_slot_filter_slot_hits[11:6]: 0x8
    power-up \probe_gen_direction_0__u_slot_filter_slot_hits[17:12]: 0x2
    power-up \probe_gen_direction_0__u_slot_filter_slot_hits[23:18]: 0x0
    power-up \probe_gen_direction_0__u_slot_filter_slot_hits[5:0]: 0x0
    power-up \u_record_merge.pause: 0x1
    power-up \u_reset_control.held_adp: 0x0
    power-up \u_reset_control.held_h: 0x1
    frame 0: clk_adp=0 rst_adp_n=0 div_sync=0 pclk=0 presetn=0 scan_clk=0 bad=0
    frame 1: clk_adp=1 rst_adp_n=0 div_sync=0 pclk=0 presetn=0 scan_clk=0 bad=1
        differs probe_gen_direction_0__u_slot_filter_slot_hits: 0x0 / 0x2200

At power-up the read-out pause holds and the core reset of the clk_h side is
already high, while that of the clk_adp side is not. At the first edge the
release's filter gate opens for the reset and clears the hits, and the
mutant's gate stays shut because of the pause, so it keeps the hits it
powered up with. From the RTL, the pause clears at the next clk_adp edge, and
the mutant's gate then opens on the held hits and clears them while the core
reset is still high, because that reset lasts until a div_sync after the
port reset. Reading the reset logic also shows that the same can happen in
operation, when rst_adp_n and presetn fall together during a pause, because
the phase counter then stands at 0 and clk_h ticks at every clk_adp edge. So
the designs do part inside, for about two clk_adp edges of a core reset.
Whether a compared point can see those hits depends on what the record merge
and the mirrors' read side do with them in that reset, and neither the
equivalence checker nor ABC found the relation that settles it, and no trace
reaches a compared point. On the plain miter mutant 109 therefore stays
undecided; section 5.7 proves it by induction over a stated relation.

Two bounded searches were made on mutant 109 with ``make mutant-bounds``,
after signal correspondence (run M2, each stopped by its bound or by its time
limit of 2400 s). They find no compared point that differs, which bounds a
trace and proves nothing beyond it.

==========================================  ====================  ==========
Clocks                                      Steps without a       Time
                                            difference
==========================================  ====================  ==========
free, as in the proof                       9                     2400 s
clk_adp in every step, pclk in every        40                    1125 s
fourth (20 clk_adp cycles in 40 steps)
==========================================  ====================  ==========

5.7 Mutant 109 by induction over a stated relation
--------------------------------------------------

The plain miter cannot prove mutant 109 because the two designs do not keep
equal registers: inside a core reset that meets a pause the RX filter's hits
differ for a few edges, and data fields differ wherever the release's filter
gate ran in reset and the mutant's did not. Signal correspondence drops those
registers, and with them the pause and most of the block. The relation that
does hold was therefore written down (``formal/mutant/lemmas_109.txt``) and
proved by induction (``make mutant-lemmas``, run ML1: ``make -j4
mutant-lemmas mutant-chain`` in a fresh clone of commit 1f64e39).

* Every register bit is equal in both designs, except 3,296 bits: the RX
  filter's valid, hit and data registers and its gate's enable latch, the RX
  half of the merge's first half frame, and the merge's picks.
* rx_state: the RX filter's valid bit and hits are equal, or the mutant
  holds stale ones while both core resets are high, the release's RX
  filter, TX hits, first half, pick count and taken mask are clear, the half
  clock enable matches the phase, and a pause still set meets the port reset
  or the divider sync wait.
* rx_held, rx_slot and rx_first: each data field of the RX filter and of the
  RX first half is equal wherever the release's valid bit or hits over it
  are set. held_pick and pick: the picks are equal wherever the release's
  count is not 0.
* clock_phase, reset_order, sync_wait and pause_in_reset, four facts of the
  release's reset sequencing, each true from the first step because the run
  starts with rst_adp_n low: the half clock enable matches the phase; the
  clk_h core reset is never high while the clk_adp one is low; the clk_adp
  core reset is high while the divider sync is awaited; and a pause meets the
  clk_adp core reset only while the port reset or the sync wait holds it.

The miter's bad output rises where an output or register file pin differs or
where this relation fails. The proof has two parts, both run by ``prove.sh``
with ``MITER_INDUCTION=1``.

* Base: bad is low in the first step, for every common power-up (ABC
  ``bmc3 -F 1`` on the coupled miter).
* Step: from any values of the registers that meet the relation, and any
  inputs, one step keeps it (``formal/mutant/cti.py``). The problem is built
  from the register values themselves: the wire of each register is cut and
  driven by a free input, one input for both designs where the bit is in the
  equality. Every state of the miter that meets the relation is one of these
  inputs, so an unsatisfiable step proves it for all of them. ABC sweeps the
  problem (``fraig``) and solves it (``dsat``).

The lines of run ML1 are the following (``build/miter/lemma_mutant_109``).
Its times depend on the load of the machine: an earlier run of the same
scripts took 250 s for the step.

::

    miter: 12 register files, 25 inputs, 107 compared groups, 293 registers
           as ports, 3296 bits left out of the equality, 10 lemmas
    couple: 15677 register bits coupled, 0 without a partner
    base: No output asserted in 1 frames.  Time = 7.15 sec
    cti: 31354 register bits cut (12381 shared), 61421 other latches,
         48294 inputs a step, 727933 AND gates
    step: 149849 AND gates after fraig; UNSATISFIABLE  Time = 282.19 sec
    proved (wall 400 s after the miter was built)

So mutant 109 is proved equivalent to the RTL of ad2f0e0 under the claim of
section 5.6: from reset, with any common power-up, every output and register
file pin agrees in every step. The stale hits of a core reset that meets a
pause are cleared before the reset ends, at the first clk_h edge after the
pause clears, and until then every reader of the hits is itself in reset.

The induction is seen to answer no. The same run with the reset_order lemma
left out (``build/miter/lemma_weak_109``, part of ``make mutant-lemmas``,
which requires this failure) has a satisfiable step (195.87 s in run ML1).
Its state, replayed with ``cti.py show``, breaks rx_state from a pre-state
that reset_order excludes: the clk_h core reset high, the clk_adp core reset
low, the port reset and the sync wait over, and a pause set. At the next
clk_adp edge, which is a clk_h edge, the release clears its hits, the mutant
keeps 0x924904, and the core reset ends.

::

    step 0: clk_adp=0 rst_adp_n=0 div_sync=1 pclk=0 presetn=0 bad=0
        golden__reg__u_record_merge_pause = 0x1
        golden__reg__u_reset_control_core_sync_stage_2 = 0x1
        golden__reg__u_reset_control_held_adp = 0x0
        golden__reg__u_reset_control_held_h = 0x1
        golden__reg__u_reset_control_sync_seen = 0x1
    step 1: clk_adp=1 rst_adp_n=0 div_sync=0 pclk=0 presetn=0 bad=1
        fails lemma_rx_state
        differs gen_direction_0__u_slot_filter_slot_hits: 0x0 / 0x924904
        golden__reg__u_reset_control_held_h = 0x0

A second control puts a planted fault through the same induction with the
lemmas of 109 (``tests/cases/fault_filter_pause.patch``, the RX filter's gate
ignores the pause; ``build/miter/lemma_fault``, part of ``make
mutant-lemmas``, which requires that it is not proved; run ML2, the same
make in the clone of run ML1 after it was brought to commit 95eb94d, where
only this target was new). Its step is
satisfiable in 0.56 s: the filter moves on while the merge holds its frame,
and rx_state and rx_slot fail. The locked testbench catches the same fault
(``signoff run ... --only bench`` on the RTL of ad2f0e0 with the patch):
burst and pause stop on the merge's frame_held assertion.

The first attempt of this proof, without the four reset facts, failed its
step the same way. Before that, a step failed because the registered read
address of each mapped mirror memory was not yet a port; ``regports.py`` now
names it.

5.8 Mutant 11 against the release 1.1 RTL, by a chain
-----------------------------------------------------

Against the release 1.1 RTL the direct miter of mutant 11 was not decided
(section 5.6). The release 1.1 RTL differs from that of ad2f0e0 only in the
trace FIFO's write data select, and mutant 11 lies in the gearbox, so the
question splits into three miters of the same claim (``make mutant-chain``,
run MC1, in the same fresh clone of commit 1f64e39 as run ML1):

==============================================  ==============================  ========  ===========
Golden side                                     Other side                      Verdict   Engine time
==============================================  ==============================  ========  ===========
RTL of ad2f0e0                                  mutant 11 on ad2f0e0            proved    524.25 s
RTL of ad2f0e0                                  RTL of eae155c                  proved    10.20 s
mutant 11 on ad2f0e0                            mutant 11 on eae155c            proved    10.94 s
mutant 109 on ad2f0e0                           mutant 109 on eae155c           proved    10.98 s
mutant 0 on ad2f0e0                             mutant 0 on eae155c             proved    11.68 s
==============================================  ==============================  ========  ===========

Every register pairs by name in all of them (15,677 bits), and the claim is
the same in each: from any common power-up and inputs, with the same register
file read data, the outputs agree, and so do the register file pins where the
golden side acts on them. Agreement carries along the chain, so mutant 11 on
the release 1.1 RTL agrees with the release 1.1 RTL under that claim. The
same links for mutants 109 and 0, whose proofs against the RTL of ad2f0e0 are
those of sections 5.7 and 5.9, carry them to the release 1.1 RTL. The first
row is the miter of section 5.6, run again with these scripts.

5.9 Mutant 0 of the second draw
-------------------------------

Mutant 0 of the second draw (slot_filter.sv:39, the valid terms of the RX
filter's gate enable stuck at 1; ``tests/cases/mutant_seed2_0.patch``) runs
the filter's gate at every clk_h edge outside a pause. An extra edge finds
the filter empty, so it loads the valid bit and hits as 0, as they were, and
new data fields. Its relation (``formal/mutant/lemmas_seed2_0.txt``) is the
data part of mutant 109's: every register bit equal except 1,711 bits of the
RX filter's data fields, its gate's enable latch and the RX first half, with
rx_held, rx_slot and rx_first over them. Run ML1 (``make mutant-lemmas``,
``build/miter/lemma_mutant_seed2_0``) proves it.

::

    miter: ... 293 registers as ports, 1711 bits left out of the equality, 3 lemmas
    base: No output asserted in 1 frames.  Time = 8.06 sec
    cti: 31354 register bits cut (13966 shared), 61421 other latches,
         48294 inputs a step, 703557 AND gates
    step: 92121 AND gates after fraig; UNSATISFIABLE  Time = 153.10 sec
    proved (wall 266 s after the miter was built)

So mutant 0 is proved equivalent to the RTL of ad2f0e0, and through its chain
link (section 5.8) to the release 1.1 RTL. It was a survivor that the record
judged equivalent without a proof.

5.10 What the miter proofs leave out
------------------------------------

* Register file contents are not modelled, so a proof covers any content and
  a trace may need content that no write could leave.
* The clock gate model and the step model of the clocks are the miter's own.
  Glitches, timing and the crossings' metastability are not covered.
* Every x of the RTL is a free value of its own in each design, and scan_en
  and scan_mode are held at 0, so scan mode is not covered.
* The lemmas, the cut of the register wires and the chain's argument are the
  project's own; ABC decides each part, and the argument that joins the
  parts is written here, not checked by a tool.
* The induction of sections 5.7 and 5.9 starts from the cut register wires:
  31,354 cut bits, every one of the 15,677 register bits of each design. The
  miter's other latches stay free inputs of the step, which can only make it
  harder to prove.


6 Open items
============

* The three exclusions of section 4 are not yet in
  ``signoff/flit_tracer.toml``, and record_merge.sv:333 would be a fourth.
  Without them coverage passes at 99.07 % and 98.61 %.
* Mutants 109 (sign-off draw), 11 and 0 (second draw) still survive the
  testbench, as equivalent mutants must. Each is proved equivalent to the
  RTL of ad2f0e0 and of release 1.1 (sections 5.6 to 5.9), but by the
  open-tool miter and its induction, not by the equivalence checker, which
  gave no answer on 109 and 11 in either claim (section 5.5) and was not run
  on 0. The sign-off mutant check still counts them as survivors.
* The miter proofs leave out register file contents, glitches, timing,
  metastability and scan mode, and their clock gate and clock step models,
  lemmas and chain argument are the project's own (section 5.10).
* Mutants 19 and 94 of the second draw are caught by the changed bench
  (section 5.3), and the mutant check has not been run again on it.
* In burst's section with every rule on one opcode, dense flits at line rate
  keep the mirrors near the threshold and the strict check stops (more than
  32 alignments open). That section rests on the per-record checks of hit
  vector, order within a direction and marker counts.
* Each strict window starts all eight alignments afresh, so an alignment that
  failed in an earlier window is not held against the RTL later.
* all_hit is specified as a run of its own, and the bench runs it at the end
  of burst because of the limit of twelve runs.
* The gate-level runs of the bench (gatesim) were not run here.
* Scan mode is checked only for the pass-through and the core reset, with
  scan_en low. The shift path is left to the scan shift simulation.
* The read-out latency of a marked flit is the bench's own reading, as
  stated in section 2.2.
