.. ------------------------------------------------------------------------------
.. 19_apb_address_decode.rst    Register map sweep of the APB window
.. ------------------------------------------------------------------------------

==========================================
Release 1.4: register map sweep of the APB
==========================================

1 Runs
======

A fault of the APB address decode, the rule index taken from address bits 10:5 instead of 11:5,
passed every run of the bench. The bench's apb_reset run now sweeps the whole APB window against
the register map (specification, section 13.2), and the fault is a sign-off fault of the release.
The RTL and the layout are those of release 1.4. The runs are listed below.

=====  ===========  =======================================================  ===================================
Run    Commit       What ran                                                 Result
=====  ===========  =======================================================  ===================================
P1     93a50d1      the simulator's apb_reset run (seed 8) on the RTL with   fault: exit 0 with the earlier
                    the decode fault, with the earlier bench and with this   bench, BENCH FAIL with this one;
                    one, and on the RTL alone with this one                  RTL alone: BENCH PASS
B13    93a50d1      signoff run --only lock,design,bench,faults at grade     all four passed; bench 12 of 12
                    1125 in the working build                                runs, faults 9 of 9 caught
P2     93a50d1      the simulator's apb_reset run (seed 8) on four more      two caught, two pass (section 3)
                    one-line faults of the decode, as a probe
S10    93a50d1      make signoff, start to end, in a fresh clone with an     SIGNOFF PASS at both grades (30
                    empty build folder, without --record                     passed each); every own check
                                                                             passed
C4     227b509      .ci/run unchanged in a fresh clone with an empty HOME,   CI EXIT 0 in 590 s
                    no other run on the machine
=====  ===========  =======================================================  ===================================

P1 and P2 ran in scratch copies of the tree, B13 in the working build, and S10 and C4 in their
own clones.

2 The sweep
===========

The unmapped offsets that the apb_reset run tried before were 018h, 01Ch, 020h, 03Ch, 078h, 07Ch,
090h, 0BCh, 0FCh, 114h, 118h, 11Ch, 7FCh, FFCh and 400h, and the first offsets past the last
rule. With bit 11 dropped, the rule index of an offset of 800h and above is bits 10:5 less the
rule base's 8, in seven bits. 7FCh and 400h have bit 11 clear and decode as before, FFCh lands on
index 37h and 800h to 8FFh on 78h to 7Fh, all RULES or above, so they stay unmapped. Only 900h to
9FFh land on indices 0 to 7, and at RULES = 6 the offsets 900h to 9BFh reach the rule registers. No
access of the bench reached them.

The run now reads each of the 1,024 word offsets. The bench takes the class of each offset from
the register map of the interface (section 5.2), not from the RTL: at RULES = 6 there are 31
read-write, 27 read-only, 2 write-only and 964 unmapped offsets. A read of an unmapped or
write-only offset must end with apb_pslverr high and read 0, and any other read must end with
OKAY. A write to each of the 991 unmapped and read-only offsets must then end with apb_pslverr
high: a read-only register is written with the complement of what it read, and an unmapped
offset with a random word. Every readable register but STATUS must then read as before, the rule
registers and CTRL must hold the bench's copy, and STATUS must read ACCESS_ERR once. The apb_reset
run took 0.96 s in the sign-off bench's build (B13), and all twelve runs passed.

With the decode fault, the run fails at the first read of 900h:

::

    BENCH FAIL: read of 900 ended with PSLVERR 0, expected 1

The earlier bench passes with the same fault (P1, exit 0), which is how the fault was missed.
B13's faults check planted all nine faults of the release in copies of the project, and each
failed the bench; the decode fault failed apb_reset with the line above.

3 Probe of the other decode terms
=================================

P2 planted four more one-line faults of the decode in rtl/apb_registers.sv and ran apb_reset
alone, seed 8. They are a probe, not sign-off faults.

=====================================  ==========================================================
Fault                                  Result
=====================================  ==========================================================
RULE_HITS select on bits 10:6          passes: an offset with bit 11 set is in the rule area
                                       first, whose index is then RULES or above, so no output
                                       can show the change
Counter select on bits 10:6            passes, for the same reason
RULE_HITS index without bit 5          BENCH FAIL: read of 0E0 ended with PSLVERR 0, expected 1
RULE_CFG field without bit 4           BENCH FAIL: rule registers after writes: register 100
                                       reads ffffffff, expected 07f691a8
=====================================  ==========================================================

The two that pass change no output: the rule area test (address at or above 100h) comes before
the RULE_HITS and counter selects, and every offset with bit 11 set is at or above 100h. This is
read from the RTL and was not proved with a tool.

4 Sign-off
==========

S10 ran make signoff once, start to end, in 1 h 16 min (08:39 to 09:55), from an empty build
folder in a fresh clone of 93a50d1, without --record, so that its record check compares it with
the record of run S9. It synthesized and laid out the block, signed it off at both grades side by
side and ran the own checks. The RTL, constraints and flow are those of S9. S10's final DEF has
the SHA-256 e81a6495f1a6b130..., the value taken down for S9's final DEF when S9 ran; that value
and S9's build folder were not committed, and S9's synthesized netlist was not hashed, so the
netlists are compared only through the figures below. Both configurations gave the lines below.

::

    SIGNOFF PASS flit_tracer_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS flit_tracer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... synth_cells=50914 ... power_mw=151.76 period_ns=0.8 setup_slack_ns=0.045362 hold_slack_ns=0.009084
    figures: ... synth_cells=50914 ... power_mw=136.4 period_ns=0.8889 setup_slack_ns=0.13426 hold_slack_ns=0.009084

The record check passed at both grades (17 of 17 figures within 2% of S9's), and every figure that
the README gives from S9 is the same in S10. The faults check caught all nine planted faults at
both grades, the decode fault in apb_reset. The bench and gatesim checks passed with the longer
apb_reset run, the mutant check caught 30 of 30 and 20 of 20 at both grades, and line and branch
coverage stayed at 99.1% and 98.6%. The own checks (design mix, scan shift, spares and their bad
inputs, clock tree and the three reset simulations at each grade) all passed.

5 Continuous integration
========================

C4 ran .ci/run unchanged in a fresh clone of 227b509, the commit that added this record before this
section, with an empty HOME. It gave CI EXIT 0 in 590 s: the model's 119 tests; lock, design,
bench, coverage and mutants (the bench with the sweep, 59 s with its build); the floorplan check
(8,869 checks); both equivalence proofs EQUIVALENT; and the early run.

6 Not run or open
=================

* The sweep runs at RULES = 6 only, the configuration that design.json builds. The bench's
  classes follow the rules parameter that PARAM reports, so a run at another RULES would sweep
  that map.
* The two passing probe faults of section 3 are taken as changing no output by reading the RTL;
  no proof was run.
* The items that runs/18_release_1_4.rst lists as not run or open are unchanged.
