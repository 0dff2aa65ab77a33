.. ------------------------------------------------------------------------------
.. 18_release_1_4.rst    Reset sequencing repair and one layout
.. ------------------------------------------------------------------------------

==================================================
Release 1.4: reset sequencing repair, one layout
==================================================

1 Runs
======

Two faults of the core reset sequencing changed the RTL of the routed block. The RTL, bench and
model of releases 1.2 and 1.3 were therefore applied to rtl/, tb/ and model/, the reset repair was
made there, and the block was placed and routed again by the flow, with the spare groups of release
1.2 in the place stage. The ECO stages of releases 1.2 and 1.3 run at commit 09f40cb. The runs are
listed below.

=====  ===========  =======================================================  ===================================
Run    Commit       What ran                                                 Result
=====  ===========  =======================================================  ===================================
L1     uncommitted  make final on the folded RTL with the reset repair and   router extraction: setup +31.1 ps
                    the spare groups, routed hold aim 3 ps                   at SS, hold +6.0 ps at FF, router
                                                                             violations 0
L2     b9e7408      make final with the routed hold aim at 12 ps             setup +31.1 ps, hold +12.0 ps at
                                                                             FF, router violations 0
B11    b9e7408      signoff run --only design,bench,coverage,mutants on a    all four passed; mutants 30 of 30
                    copy of the tree, bench before the new reset cases       and 20 of 20
B12    fa1c308      sign-off bench with the new reset cases, on the RTL      before: core_reset and both_resets
                    before the repair and on the repaired RTL                fail; after: twelve runs pass
Q1     b9e7408      signoff run --only slack,electrical at grade 1250 on     setup +45.4 ps, hold +9.1 ps at
                    L2's layout                                              FF, both passed
C1     6c46fc8      .ci/run in a fresh clone with an empty HOME, at six      CI EXIT 0 in 11 minutes
                    threads instead of eight, beside S9's layout
S9     6c46fc8      make signoff SIGNOFF_FLAGS=--record, start to end, in a  SIGNOFF PASS at both grades (29
                    fresh clone with an empty build folder                   passed each); every own check
                                                                             passed
H7     6c46fc8      make handoff on S9's clone at four threads, beside R12   passed, 16,816 checks, 20 views,
                    and R13                                                  manifest names S9 at both grades
R12    6c46fc8      make release on S9's clone, grade 1250 configuration     SIGNOFF PASS, 30 passed, release
                                                                             bars met, record within 2%
R13    6c46fc8      make release on S9's clone, grade 1125 configuration,    SIGNOFF PASS, 30 passed, release
                    beside R12                                               bars met, record within 2%
=====  ===========  =======================================================  ===================================

L1, L2, B11 and Q1 ran in the working build, B12 in scratch copies of the tree, and S9 with the runs
after it in its own clone. S9's synthesized netlist and final DEF have the same SHA-256 as L2's.

2 Reset sequencing
==================

The phase counter was held at 0 while both synchronized resets were asserted, and the divider
refused a div_sync load while it was held. rst_adp_n's synchronizer releases at edge R+1, and
presetn's clk_h synchronizer two clk_h edges after presetn is sampled high, so with presetn still
asserted a div_sync at R-1, R or R+1 neither aligned the divider nor ended the core's wait, which
records only a loaded pulse. The adapter sends its pulse as it leaves its own reset, so a power-on
that released rst_adp_n first left the core in reset. A div_sync in reset now loads ahead of the
hold, and the hold is lifted for the three edges that the wait remembers the load, so E is the
fourth edge after the pulse whatever presetn does (rtl/clock_generator.sv, rtl/reset_control.sv).

The trace port's reset reached clk_q through held_q, a clk_q register loaded from the core reset,
so trace_output's synchronous reset acted one clk_q period after the synchronizer allowed, and a
record waiting at a stalled port was transferred at the second clk_q edge after rst_adp_n fell.
core_reset_q now takes the synchronizer's output beside held_q, and the release stays at E through
held_q. held_adp and held_h delay the assertion in their own domains in the same way, which the
free beats of interface section 2.2 and the absence of a transfer on the clk_h ports allow.

The bench gained six power-on episodes in both_resets and four trace-port episodes in core_reset
(specification, section 10.1), and its scoreboard now fails, in every run, a trace transfer after
the first clk_q edge that follows a rst_adp_n fall. Run B12 gave the lines below.

============  =============  ===================================================================
Run           RTL            Bench result
============  =============  ===================================================================
core_reset    before repair  record transferred at clk_q edge q2 (edge 1583) during the core
                             reset, trace_tvalid still high after q1, rst_adp_n falling in
                             cycle q1-1
both_resets   before repair  rx_out_ctrl 00 and tx_out_ctrl 00 for the beats sampled at edge
                             R+6, expected 21 and 71 (E is R+5), div_sync at R+1, presetn at
                             R+23
all twelve    after repair   BENCH PASS; core_reset 26 us and both_resets 33 us of simulated
                             time, against 21 and 21 us before
============  =============  ===================================================================

Run alone in the simulator on the RTL before the repair, the episodes with the pulse at R and R-1
and the later trace-port leads failed in the same way. The episode with the pulse at R+1 and presetn
released two cycles before R passed there, because presetn's synchronizer has let go by R+1. On the
old RTL the new scoreboard check also failed the pause and exclude runs.

3 Layout
========

The first layout of the folded RTL (L1) routed with no violation, but its worst hold at FF was
+6.0 ps on the router's extraction, on the trace FIFO's write data from the record merge's picks
(u_record_merge.pick[387] to bank 3), under the +8 ps that the block owes the top. The repair
after detailed routing aimed at 3 ps. With the aim at 12 ps (specification, section 14.2), L2
padded those ends and read +12.0 ps, at the cost of 2,094 cells, and Q1 read +9.1 ps at grade
1250 with the sign-off extraction, the worst now on an APB input in shift and capture. Setup was
unchanged at +31.1 ps on the router's extraction.

========================================  =========  =========  ==========
Figure                                    L1         L2         S9
========================================  =========  =========  ==========
Standard cells (spares included)          61,592     63,686     63,686
Setup at SS, router extraction            +31.1 ps   +31.1 ps   +31.1 ps
Hold at FF, router extraction             +6.0 ps    +12.0 ps   +12.0 ps
Hold at FF, sign-off, every mode          not run    +9.1 ps    +9.1 ps
Setup at SS, sign-off, grade 1250         not run    +45.4 ps   +45.4 ps
Router violations                         0          0          0
========================================  =========  =========  ==========

The place stage inserted 48 groups of 12 spare cells (576 cells) on the 8 by 6 grid, and the
farthest cell lies 14.05 um from a group. The 96 spare flops are on no chain, and the longest
chain is 2,476 flops.

4 Sign-off
==========

S9 ran make signoff once, start to end, in 1 h 16 min (01:42 to 02:59), from an empty build folder in a fresh clone of 6c46fc8.
It synthesized and laid out the block (synthesis to GDS in about three minutes), signed it off at
both grades side by side with --record, and ran the own checks. Both configurations gave the lines
below.

::

    SIGNOFF PASS flit_tracer_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS flit_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... synth_cells=50914 ... power_mw=151.76 period_ns=0.8 setup_slack_ns=0.045362 hold_slack_ns=0.009084
    figures: ... synth_cells=50914 ... power_mw=136.4 period_ns=0.8889 setup_slack_ns=0.13426 hold_slack_ns=0.009084

The faults check ran the eight planted faults, six of them rewritten from patches of the ECO
patches into patches of rtl/, and each failed the bench. The mutant check caught 30 of 30 and 20
of 20 at both grades. The rtl check rests 2 of 49,707 compare points on random cycles
(u_rx_mirror.event_superseded[1] and [2]), as in earlier runs. The own checks gave the summary
below at both grades.

::

    PASS own-mix            both grades, one layout
    PASS own-scan           both grades, one layout
    PASS check-spares       both grades, one layout
    PASS check-spares-cases both grades, one layout
    PASS own-clock          grade 1250
    PASS own-reset          grade 1250
    PASS own-reset-netlist  grade 1250
    PASS own-reset-final    grade 1250
    PASS own-clock          grade 1125
    PASS own-reset          grade 1125
    PASS own-reset-netlist  grade 1125
    PASS own-reset-final    grade 1125

5 Not run or open
=================

* No flat timing of the block in a top was run, so the 4 to 6 ps of hold that a top is taken to
  lose is the plan's figure.
* The abstract ports of release 1.4 were not compared with release 1.3's, since the layout is new.
* The bench's scoreboard would move E for a div_sync sampled at E, which the RTL leaves in place.
  No run drives such a pulse.
* The survivor proofs in formal/mutant/ concern release 1.1's RTL and were not run again.
* C1 ran .ci/run with six threads instead of eight, because S9 held eight cores then. C2 then ran it unchanged at eight threads (section 6).

6 Continuous integration
========================

C1 ran .ci/run in a fresh clone of 6c46fc8 with an empty HOME while S9 held eight cores, so its make
ci ran at six threads. It gave CI EXIT 0 in 11 minutes: the model's 119 tests, lock, design,
bench, coverage and mutants, the floorplan check (8,869 checks), both equivalence proofs EQUIVALENT
and the early run. C2 ran .ci/run unchanged in a fresh clone of 845cc25, the commit that added this
record, with no other run on the machine, and gave CI EXIT 0 in 583 s with the same results.
