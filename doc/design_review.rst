.. ------------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their fixes
.. ------------------------------------------------------------------------------

=========================
Kington-FTR design review
=========================

---------------
1 First review
---------------

The design plan, which became the Kington-FTR specification, was reviewed before any design work,
with concrete cases worked through it. Each finding below comes
with its failing case, and the plan was corrected for all of them. The covering tests are testbench
runs selected with +test=NAME, the protocol models, and flow and sign-off runs. Each status names
the run that gave its figure, by commit or by run (the run table and the run records).

Run S1 is the whole sign-off run on commit 7f12e9a, which gave SIGNOFF PASS. A testbench run that
passes in run S1 passed on the RTL and, in the gate-level check, on the synthesized and final
netlists from four start states each. In the same run coverage reached 99.3% of lines and 98.9% of
branches, and the mutant check caught 30 of 30 mutants, 20 of 20 in control logic. The earlier whole
run S0 on commit 0800c94, with the same RTL, testbench and layout, gave the same figures and failed
only on the functional-mode budget of the scan ports and on a missing sign-off record.

The findings of the first review are listed below.

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
R1    With the trace FIFO written once  serious   The FIFO write port runs on       burst                 burst passes (run S1)
      per clk_q cycle, two hits per               clk_adp and takes up to four
      flit at line rate filled a small            records per clk_q cycle. More
      merge queue by cycle 8 and                  than four hits in one frame is
      dropped hits while 127 FIFO                 the only early drop, and it is
      entries stood empty.                        specified.
R2    RX flits 43 to 46, in flight      serious   RX captures in sequence against   rx_replay,            message model passes (commit
      when flit 42 failed, were                   an expected number and            tx_replay, overflow,  383abad), rx_replay, tx_replay
      written into the rewound entries            supersedes mismatches. An RX      message model         and overflow pass (run S1)
      as duplicates, and a TX rewind              replay rewinds, changes nothing
      lost flits that are                         or supersedes all unaccepted
      retransmitted west of the block.            entries. A TX replay is only
                                                  counted.
R3    After two rule loads a toggle     serious   Level handshakes. Both sides,     apb_reset,            apb_reset and core_reset pass
      handshake was back at 0, so                 the active rules, the enables     core_reset            (run S1)
      presetn alone caused no transfer            and the snapshot registers are
      and the core kept recording with            in the APB reset domain. A
      the old rules.                              SNAPSHOT during a core reset
                                                  ends with PSLVERR.
R4    The core left reset before the    serious   The core waits in reset for a     div_sync, four-state  div_sync passes (run S1),
      first div_sync, which then                  div_sync, a load only stretches   reset simulation      four-state reset simulation
      arrived out of phase and was                a period, and the integration                           not recorded
      ignored, leaving clk_q one to               notes require one div_sync after
      three cycles off the hub's.                 every reset.
R5    A clock gate whose enable or      serious   No gate on the clk_adp root. The  CI flow check after   flow check passed in run 01C
      test enable is held at 1 passes             flow's SDC leaves scan_mode and   global placement,     (no unconstrained endpoint).
      no edge in the timer, so the                scan_en free, and only the        sign-off timing in    Shift hold at the APB inputs
      flow would have timed neither               sign-off modes hold them.         shift mode            missed by 12.9 ps in run 04G
      the clk_adp domain nor the shift                                                                    and the ECO closed it
      paths.                                                                                              (+5.0 ps). Sign-off in shift
                                                                                                          passes at SS, TT and FF in run
                                                                                                          S1, hold +5.5 ps at FF
R6    Port driver, trunk, scan mux and  serious   No root gate, SLVT tree cells     clock-tree trial on   run C: clk_adp 330 ps of 350,
      root gate took about 139 ps                 and scan muxes, trunk and upper   the first placement,  worst crossing 18.9 ps of 80
      before a tree of 206 to 300 ps,             levels on M5 to M7, and clk_h     sign-off clocks       (run record on the clock tree,
      which gives 345 to 440 ps                   and clk_q balanced within their   check                 section 2). Clocks check
      against the 350 ps clk_adp                  70 ps larger limit.                                     passes in run S1 with 288 ps
      limit.                                                                                              latency and 25 ps skew
R7    About 4,800 hold buffers for the  serious   Routing-only channels under a     sign-off tap check,   run C: 404 macro hold cells,
      macros' 80 timed inputs each had            hard blockage, a 4 um row band    first placement       all in the band (run record on
      no legal place, because a 4 um              above the macros for hold         congestion map        the clock tree, section 3).
      channel keeps no rows and short             buffers and ties, and macro                             Run 04G: 271 macro hold cells
      rows beside a macro get no taps.            clocks up to 50 ps early.                               (run record on shift-mode
                                                                                                          hold, section 2). Global route
                                                                                                          without overflow in runs 03F
                                                                                                          and 04G. Tap check passes in
                                                                                                          run S1, farthest cell 12.4 um
                                                                                                          from a tap against 30 um
R8    set_max_delay -datapath_only is   minor     set_max_delay                     CI flow check after   passed in run 01C (no
      not an option of the timer and              -ignore_clock_latency with        global placement      constraint that matches
      stops the SDC from being read.              set_false_path -hold.                                   nothing)
R9    A clk_h gate enabled in phase 0   minor     The clk_h gate is enabled in      div_sync (edge        div_sync passes (run S1)
      only divides by four while the              phases 0 and 2.                   spacing checked in
      SDC times clk_h at half rate.                                                 every run)
R10   The order between directions      minor     In each frame RX precedes TX,     order                 order passes (run S1)
      contradicted itself when RX and             each in slot order.
      TX releases were one clk_h cycle
      apart.
R11   The acknowledge-to-first-beat     minor     Counted from the clk_h edge that  pipeline model,       pipeline model holds the limit
      count of five cycles had no                 samples the acknowledge at the    assertion             (commit 383abad). The
      reference point.                            port, with the release folded     release_to_read in    assertion holds in every
                                                  into the read address register.   the mirror RTL        testbench run (run S1)
R12   ASAP7 has no scan flop with an    minor     Synchronous resets everywhere     CI flow check after   bad case fails on all twelve
      asynchronous reset.                         except the reset synchronizers,   global placement      faults (commit ac68a45),
                                                  which are non-scan and bypassed   (chain check)         result on the block not
                                                  in scan mode.                                           recorded
R13   The claim that the mirror write   minor     Floorplan corrected. About 1,060  first placement       global route without overflow
      buses take no west-to-east                  west-to-east wires against about  congestion map        and detailed route without
      tracks was wrong, since the                 4,300 M4 and M6 tracks still fit                        violation in run 01C (run
      mirrors span about 100 um of the            (specification, section 8.3).                           table), no overflow in runs
      macro row.                                                                                          03F and 04G, routing check
                                                                                                          passes in run S1
====  ================================  ========  ================================  ====================  ==============================

-----------------
2 Second review
-----------------

The revised plan was reviewed again in the same way. The cases found and the decisions taken are
listed below. S4 and S5 were first left open and were then closed by the capture mode and the
read-out pause (section 4). Two cases of S5 stay open and are listed in the Kington-FTR
specification, section 11.

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
S1    The hold multicycle on the        serious   No hold multicycle on that        sign-off hold in      flow hold +7.1 ps at the fast
      record pick (clk_q to clk_adp)              crossing. Hold is checked at the  func mode             corner, extracted (run 01C).
      hides a real race on the fourth             coincident edge and repaired.                           Sign-off in func passes at SS,
      pick, whose capture coincides                                                                       TT and FF in run S1, hold
      with the next frame's launch.                                                                       +5.5 ps at FF
S2    Holding the phase counter in a    serious   The counter is reset only while   core_reset,           core_reset and both_resets
      core reset runs clk_h and clk_q             both resets are asserted.         both_resets           pass (run S1)
      at full rate while the
      APB-domain logic on clk_h keeps
      running.
S3    Under sustained overload each     serious   Drop mode ends only when 32       burst                 burst passes (run S1)
      entry freed by a read went to               entries are free, and one marker
      the next drop marker, so the                then carries the total.
      trace carried only markers.
S4    Scan capture is timed in no       serious   A capture sign-off mode           sign-off in capture   capture passes at SS, TT and
      sign-off mode, and capture edges            (scan_mode high, scan_en low,     mode                  FF (run S2). The pclk tree is
      can race between the clock                  scan_clk on all trees, no                               balanced to the core trees,
      trees.                                      functional hold exceptions). The                        and no capture path is false
                                                  flow's SDC already timed these
                                                  paths.
S5    More than four hits in one clk_q  minor     The read-out pauses and the       pause, burst          pause and burst pass (run S2).
      frame drop hits while the trace             mirrors buffer the frame's hits.                        Open in two cases (P2): no
      FIFO may be empty.                          Hits beyond four drop only while                        room in a mirror, and bursts
                                                  a mirror has three or fewer free                        larger than the mirrors hold
                                                  entries.
S6    The clk_h and clk_q edge that     serious   The first common clk_h and clk_q  div_sync              div_sync passes (run S1)
      div_sync selects was undefined,             rising edge is the fourth         (independent divider
      so the hub and the retry                    clk_adp rising edge after the     in the testbench)
      controller could align to                   edge that samples div_sync.
      another edge.
====  ================================  ========  ================================  ====================  ==============================

------------------
3 Protocol models
------------------

The protocol models of the mirror (Kington-FTR specification, section 10.2) found the cases below
in the mirror rules as first written. Each failing case is the counterexample of the model variant
named in the table, which is tests/cases/model_messages_NAME.sed for the message model and
tests/cases/model_pipeline_NAME.sed for the pipeline model. make model-counterexamples checks that
every variant still fails. The fixes changed the release rules and the rules after a core reset,
and added three requirements on the retry controller. M3 stays open until the adapter's replay
latency is known.

The findings of the models are listed below.

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
M1    TX flits 0 to 3 were sent with    serious   Serial cumulative release of      message model,        model passes and variant fails
      entry 0 released but unread and             every outstanding entry at or     variant               (commit 383abad), overflow
      1 and 2 outstanding, so 3                   before S. Out of window counts    exact_release,        passes (run S1)
      overflowed. One acknowledge of 3            when no outstanding or capturing  overflow
      released nothing, 1 and 2 stayed            entry holds S, whether or not
      outstanding and every later flit            older entries are released
      overflowed until a core reset.              (interface, section 3.6).
M2    After replay 0, in-flight flit 1  serious   Requirement (a) on the retry      message model,        model passes and variant fails
      arrived with byte 0 corrupted to            controller, a replay for every    variant               (commit 383abad), rx_replay
      0 and was captured as 0. The                failed flit (interface, section   silent_retry,         passes (run S1)
      retry controller reported no                3.9).                             rx_replay
      second replay, the good 0 was
      superseded and accept 0 released
      the corrupt copy.
M3    Flit 0 was cut short. The         serious   Requirement (b), a replay within  message model,        model passes and variant fails
      retransmitted 0 was judged                  one clk_adp cycle of the failed   variant late_replay,  (commit 383abad), rx_replay
      before the late replay 0,                   flit's last beat. The adapter's   rx_replay             passes (run S1), replay
      captured and then dropped by it.            replay latency is open                                  latency open
      Flit 1 with byte 0 corrupted to             (specification, section 11).
      0 took its place and accept 0
      released it.
M4    After power-on the first flit, 0  serious   Step confirmation. After a core   message model,        model passes and variant fails
      with byte 0 corrupted to 255,               reset the RX mirror is not in     variant               (commit 383abad), rx_replay
      set the expected number to 0.               step until an accept names an     trust_first_flit,     passes (run S1)
      Replay 0 changed nothing, the               entry. Until then a replay equal  rx_replay
      good 0 was captured behind it               to the expected number is out of
      and accept 0 released both.                 window, and an accept naming no
                                                  entry drops the unaccepted
                                                  entries and clears the expected
                                                  number (interface, section 3.3).
M5    Entries 14 and 15 were released   serious   Requirement (c), the accepts of   message model,        model passes and variant fails
      and unread and 0 outstanding.               earlier flits no later than the   variant late_accept,  (commit 383abad), overflow
      Flit 1 was cut short and                    replay (interface, section 3.9).  overflow              passes (run S1)
      overflowed, and replay 1 came
      before accept 0. The replay was
      out of window and dropped 0,
      which the adapter had accepted.
M6    The accept of S was driven with   serious   Release of the capturing entry    pipeline model,       model passes and variant fails
      S's last beat on rx_in and acted            when its number equals S. It is   variant               (commit 383abad), rx_replay
      while beat 6 or 7 was still at              marked and becomes released at    accept_in_capture,    passes (run S1)
      the tap. S was still capturing,             its eighth beat, while the older  rx_replay
      the accept counted out of window            entries are released at once
      and S stayed outstanding.                   (interface, section 3.6).
====  ================================  ========  ================================  ====================  ==============================

------------------------------
4 Review of the read-out pause
------------------------------

The read-out pause (Kington-FTR specification, section 5.3) changes the architecture after RTL
freeze, so its specification and interface text was read in the same way before the RTL was
written, by a reviewer who had no part in it and who worked concrete cases through it. The faults
found and their fixes are listed below. Run S2 is the whole sign-off run of the block with the
pause and the capture mode (runs/10_signoff_s2.rst).

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
P1    The hold table held the gearbox   serious   The pair registers hold at their  pause, assertions     pause passes (run S2). The
      pair registers at the clk_h                 own load edges, D+2 and D+4.      pair_taken_once and   fault that loads them during a
      edges, where they never load, so                                              gearbox beat phase    pause is caught by the bench
      they reloaded an empty pair from                                                                    (run S2, faults)
      the repeated even beat and four
      slots were lost without a count.
P2    Hits still drop while the FIFO    serious   The pause spends the mirrors'     burst (all-hit        open, listed as S5 in the
      has room: a TX window with 13               room, which bounds the burst      traffic on both       specification's open items,
      unreleased flits leaves no room             that can wait. Stated in the      directions), pause    with the counts of run S2
      to pause, and all-hit traffic on            specification (sections 5.2 and
      both directions fills the                   6) and kept as an open item.
      mirrors about 30 clk_q cycles
      before the FIFO.
P3    The protocol models assumed a     serious   Both models pause the read-out    message model,        models pass and both pause
      read-out lag of two messages and            as far as the rule allows, and    pipeline model,       variants fail (commit d5a9468)
      no hold, so their deadlock and              the properties count only cycles  short_margin,
      timing properties no longer                 that no pause holds. A new        limit_in_pause
      described the design.                       property compares with a read
                                                  port that never pauses.
P4    The first-beat limit of five      serious   Without contention is read as     release_to_read       passes in every bench run (run
      cycles no longer holds while                the read port idle and no pause   assertion, pause      S2)
      pauses follow one another, and              in progress, and the unbounded
      the delay then has no bound.                delay under pauses is stated.
P5    Drop mode could end in the        minor     Drop mode ends per write cycle.   burst, pause          burst passes (run S2)
      middle of a paused frame, where             Its fourth pick is dropped and
      the text and the RTL differed.              the rest of the frame written.
P6    The free-entry count was taken    minor     The count is the one in the       pause_needs_room      pause passes (run S2). The
      at the pick edge in one section             cycle that ends at the decision   assertion, pause      fault that ignores the room is
      and at the decision edge in the             edge.                                                   caught (run S2, faults)
      other.
P7    An all-hit flit was said to       minor     Both alignments (8 and 8 slots,   pause                 pause passes (run S2)
      reach the merge as two frames of            or 4, 8 and 4) are stated.
      eight, which holds only for a
      read that starts at a clk_q
      edge.
P8    A release during a pause was      minor     The read starts at the first      pause, pipeline       pause passes (run S2)
      said to start at the first edge             clk_h edge that advances, and a   model
      that advances, but reads start              read due at the last held edge
      only at clk_h edges.                        starts two cycles late.
P9    The decision path had no timing   minor     A budgeted path of one clk_adp    sign-off setup in     func setup passes at every
      budget, although it runs from               cycle (639 ps, plan 543 ps) from  func mode             corner (run S2)
      both mirrors to the merge and               the merge's hit vectors to the
      back in one clk_adp cycle.                  mirrors' read address registers.
====  ================================  ========  ================================  ====================  ==============================

-------------------------------------
5 Review of the 1.25 GHz speed grade
-------------------------------------

The speed grade of 1.25 GHz (Kington-FTR specification, section 7.1) adds a second set of limits to
the same layout, so its plan was read in the same way before the constraints were changed. The
findings and their fixes are listed below. Run S4 is the whole sign-off run of both grades on one
layout (run record "Closure of the 1.25 GHz grade").

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
G1    The first limits of the grade     serious   The grade keeps the port budgets  the grade's sign-off  met in S4 at 1250: div_sync
      scaled the port budgets with the            of 400 ps, 800 ps, 1.4 ns and     timing with the       +99.6 ps, flit outputs +99.1
      period, which took 40, 80 and               4.0 ns. The block keeps 373, 747  routed layout, at     ps, rty_* +512.3 ps at SS
      139 ps from the neighbours at               and 1,693 ps of those paths at    400 ps on div_sync
      the flit bus, rty_* and                     800 ps.
      trace_*. A hub path of 1.30 ns
      that met the 1.125 GHz grade
      would fail at the top while both
      blocks sign off.
G2    A trace budget as a share of the  minor     Moot with G1: the budget is       the grade's sign-off  met in S4: the sdc check
      period rounds down (39.4% of                1.4 ns in both grades.            sdc check             passes with trace_* at 1.4 ns
      3,200 ps is 1,260.8 ps), and an
      SDC with 1,260 ps fails it.
G3    The constraints set the half      minor     One variable, GRADE, selects the  the grade's SDC read  met in S4: 800 / 1,600 /
      period as a literal of its own,             clk_adp period, and every         in sign-off, with     1,600 ps read from the SDC of
      so a grade that changes only the            period-derived bound is computed  the bounds listed in  the grade (closure record,
      full-rate period leaves the                 from it (specification, section   the run record        section 5)
      pclk-to-clk_h and presetn bounds            7.1).
      11% looser than a clk_h period.
G4    The workload takes its period     minor     The grade's configuration runs    the grade's power     met in S4: 151.5 mW at 800 ps,
      from the design description                 the workload at 800 ps, and its   and IR figures in S4  IR 1.96% (VDD) and 1.54% (VSS)
      (888.9 ps), so a grade that                 limits assume 4.5 mW a macro.
      shares it fails the power check
      or reports the slower grade's
      figure, and the 4 mW a macro is
      the 1.125 GHz figure.
G5    Moving the trace FIFO's macro     minor     The paths were read first. The    before-and-after      met in S4: FIFO write data
      clock earlier gains only about              phase counter is not ahead of     worst paths of the    -14.8 to +83.7 ps at SS; worst
      0.27 ps a picosecond, since the             the FIFO's write clock in this    closure record        setup +50.0 ps, in the mirrors
      delay cells scale about 2x from             layout (298.7 against 261.1 ps
      FF to SS and the tree 1.57x.                at SS in S2), and the address
      Proposed: register the write                and enable had over 180 ps of
      address and enable beside the               slack. The misses came from the
      FIFO from a leaf-clocked copy               occupancy reaching the write
      of the phase.                               data select, removed in the RTL,
                                                  and from hold cells on the
                                                  shared mux output, which remain
                                                  and fit in the slack that the
                                                  RTL change gave back
                                                  (specification, section 7.2).
====  ================================  ========  ================================  ====================  ==============================

------------------------------------------------
6 Review of the exclude-rule ECO and spare cells
------------------------------------------------

Release 1.2 (Kington-FTR specification, sections 12 and 14.1) adds exclude rules and spare cells as
an ECO on the routed database of release 1.1, so its plan was read in the same way, with concrete
cases worked through it. The findings and their fixes are listed below. The exclude run is
+test=exclude +seed=13 of the ECO's testbench, and run S5 is the ECO's whole sign-off run at both
grades.

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
E1    Rule 0 on memory writes and rule  serious   EXCL makes a rule a veto. A       exclude run           closed, run S5: the exclude
      1 excluding one address must                candidate matches an include      (+test=exclude        run passes on the RTL and on
      record every memory write except            rule and no exclude rule, its     +seed=13) of the ECO  both netlists at both grades;
      those to that address. An                   hit vector holds include rules    bench, checked        the planted veto faults fail
      exclude bit that only clears its            only, and RULE_HITS of an         against the model     it
      own bit of the hit vector leaves            exclude rule counts the slots
      rule 0's hit, so those writes               that match it (interface,
      are still recorded.                         section 5.4).
E2    A COMMIT turns rule 0 from an     serious   The veto is decided in the same   exclude run, COMMITs  closed, run S5: the exclude
      include rule on A into an                   stage and cycle that reads MATCH  in mid-traffic        run passes, and the late-veto
      exclude rule on B. A veto                   and MASK, from the same active    checked at each       fault, a sign-off fault, fails
      decided one stage after the                 copy, and is registered with the  COMMIT edge           it at a COMMIT edge
      compare judges the slot in                  hits (specification, section
      flight at the COMMIT edge by A's            12.1).
      compare and B's veto, which
      neither rule set gives.
E3    The ECO's hold target of +8 ps    minor     Both ECO sign-off configurations  run S5, the ECO's     closed, run S5: hold at FF
      at FF was checked by no sign-off            require hold at FF of at least    whole sign-off at     +8.3 ps in every mode at both
      target, and its setup cost at               +8 ps in every mode. The padded   both grades           grades, the goal met; padded
      SS, about two picoseconds for               endpoints' setup slack at 800 ps                        ends read setup first (least
      each one of pad on the trace                is read before the repair                               +138.7 ps)
      FIFO's write data, was not read.            (run record "Release 1.2:
                                                  exclude-rule ECO and spare
                                                  cells", section 3).
E4    The hold margin must name the     minor     The margin names the path as it   worst hold paths of   closed, run S5: the worst hold
      worst path's clocks. Read with a            is timed. The picks on clk_q      run S5, which         path is that crossing, pick to
      hold multicycle on the pick                 reach the FIFO's write data on    include that          FIFO write data at the real
      crossing, or with the trace FIFO            clk_adp at the real edge with no  crossing              edge, +8.3 ps
      written on clk_q, the +3.4 ps               multicycle (specification,
      path would seem to have a cycle             sections 3.4 and 14.2).
      in hand and the repair could
      miss it.
E5    The new EXCL registers cross      minor     No fix needed. The handshake      exceptions and        closed, run S5: exceptions and
      from pclk to clk_h. An exception            bounds are set between the        constrained checks    constrained pass at both
      that named the handshake                    clocks pclk and clk_h, not on     of run S5, handshake  grades; handshake paths +1448
      registers would miss them, and              register names, so they cover     paths of the new      ps and +1626 ps
      they would be timed at the                  the new bits (specification,      bits in its record
      nearest pclk-to-clk_h edges.                section 3.4).
E6    An ECO that put the active EXCL   minor     EXCL is in the APB reset domain   exclude run (resets   closed, run S5: the reset
      on the core reset would turn                in the master and the active      around a COMMIT that  cases of the exclude run pass,
      every exclude rule into an                  copy. presetn clears it and a     sets EXCL),           the core-reset fault, a sign-
      include rule of the same MATCH              core reset alone keeps it         four-state reset      off fault, fails them, and the
      after a core reset alone, so the            (specification, section 4.1).     simulation of the     reset simulation passes
      block would record the slots                                                  ECO
      that were to be left out.
====  ================================  ========  ================================  ====================  ==============================


-----------------------------------
7 Review of the metal-only ECO
-----------------------------------

Release 1.3 (Kington-FTR specification, section 13) changes the APB responses as a metal-only ECO
on the spare cells of release 1.2, so its plan was read in the same way, with its cases worked
through the APB slave, the bench, the routing layers, the hold repair and the spare-cell check. No
fault was found in the APB protocol itself. The findings and their fixes are listed below. Run S7 is
the sign-off run of release 1.3 at both grades, and run S8, one make signoff from a fresh clone with
an empty build folder, gave the same layout and figures at both grades.

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
M1    An APB access run added to the    serious   The APB cases go into the         design and bench      closed, run S7: design (twelve
      bench makes thirteen runs, and              apb_reset run, which already      checks of both        runs) and bench pass at both
      the sign-off command allows                 drives presetn and APB accesses,  release 1.3           grades, and the apb_reset run
      twelve, so the design check of              and the bench keeps twelve runs   configurations; the   logs each error cause; CI runs
      both configurations and CI                  (specification, section 13.2).    run's line for each   that bench
      would fail.                                                                   error cause
M2    The mask target (only M1 to M4    serious   A changed net keeps its wiring,   frozen check with     closed, run S7: frozen keeps
      and V1 to V3 change) conflicts              only new branches on M2 to M4     the kept layers at    M5 to M9 and V4 to V9 with 0
      with release 1.2's way of                   are added and only cut segments   both grades; layer    changes at both grades; the
      routing a changed net, which                are removed, every other net is   comparison of the     GDS XOR differs on V1 to M4
      destroys its wiring and routes              held, and the kept layers come    DEFs and XOR of the   only
      it again on M2 to M7: the pclk              from a routed trial               GDS in the hand-off
      leaf, the scan enable and                   (run record "Release 1.3:
      release 1.2's APB nets would                metal-only APB error ECO on
      redraw their M5 to M7 wires.                spares", section 2).
M3    The +8 ps hold goal has no        serious   Every new and changed path is     worst hold of every   closed, run S7: every new path
      means of repair: the spares                 timed at FF in every mode on      mode at FF in both    +25.5 ps or more at FF; worst
      hold no delay cell, no cell may             release 1.2's extraction before   sign-off runs, the    hold +8.3 ps in every mode at
      be added, and the paths that                the stage, new terms enter ahead  new paths in the run  both grades, the release 1.2
      release 1.3 rebuilds were                   of existing delay cells, and      record                macro pin
      padded by release 1.2's second              spare BUF and INV pairs are
      hold pass.                                  budgeted by kind (run record
                                                  "Release 1.3: metal-only APB
                                                  error ECO on spares", section
                                                  3).
M4    The spare-cell check bounds the   serious   The check passes when exactly     the check on the      closed, run S7's layout: 20
      distance from every cell to a               the listed spares are connected,  release 1.3 layout    spares in use as listed, every
      group at 16 um. A per-kind                  every other spare is tied and     and six bad inputs,   cell within 14.07 um of a
      distance to a free spare fails              off the chains and every cell is  among them an         group; six bad inputs fail
      that bound by construction once             within 16 um of a group. Counts   unlisted spare
      a group gives up its one NOR2,              and distances by kind are         connected and a
      and with no bound it checks                 reported without a bound          listed spare left
      nothing.                                    (run record "Release 1.3:         tied
                                                  metal-only APB error ECO on
                                                  spares", section 7).
====  ================================  ========  ================================  ====================  ==============================


---------------------------------------
8 Review of the reset sequencing repair
---------------------------------------

Release 1.4 repairs the core's reset sequencing (Kington-FTR specification, sections 3.2, 3.3 and
4.2, and Kington-FTR interface, section 4.1), so the repair was read in the same way, with power-on
and core-reset cases worked edge by edge through the RTL and the bench. The findings and their fixes
are listed below. The runs named are those of the release bench, and run S9 is the latest whole
sign-off run of release 1.4 at both grades.

====  ================================  ========  ================================  ====================  ==============================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==============================
R1    At power-on with presetn still    serious   A div_sync in reset loads the     both_resets, six      closed in the bench: on the
      asserted, a div_sync sampled at             counter ahead of the hold, and    power-on episodes     RTL before the repair five of
      edge R-1, R or R+1 was refused              the hold is lifted while the      (div_sync at R+1, R   the six episodes fail
      by the phase counter's power-on             wait remembers the load, so a     and R-1, presetn      (div_sync at R+1 with presetn
      hold. The wait never saw it, and            pulse from edge R-1 on ends the   released 23 cycles    released before R passes,
      the core stayed in reset.                   wait whatever presetn does        after R and 2 cycles  since the presetn synchronizer
                                                  (specification, sections 3.3 and  before it)            has let go), and all six pass
                                                  4.2).                                                   after it; sign-off in run S9
R2    A record waiting at a stalled     serious   The clk_q domain takes the core   core_reset, four      closed in the bench:
      trace port was still transferred            reset from the rst_adp_n          episodes (rst_adp_n   core_reset fails on the RTL
      at the second clk_q edge after              synchronizer's output beside      falls 1 to 4 clk_adp  before the repair with a
      rst_adp_n fell, one clk_q period            held_q, so trace_tvalid is low    cycles before a       record transferred at the
      into the core reset, because the            from the first clk_q edge after   clk_q edge while a    second clk_q edge, and passes
      clk_q domain took the core reset            the fall (interface, section      record waits), and    after it; sign-off in run S9
      through held_q.                             4.1). Every domain still leaves   the scoreboard's
                                                  reset at edge E.                  check in every run
R3    The clk_q reset now comes from    minor     No exception. The path is timed   sign-off timing of    decided; its timing is that of
      the rst_adp_n synchronizer on               as a synchronous clk_adp to       run S9                run S9, whose results the
      clk_adp, whose output is                    clk_q path at its real edges                            README's targets table gives
      asserted asynchronously, into               (specification, section 3.4). A
      the synchronous resets of the               fall inside the setup window of
      clk_q flops. This makes a path              a clk_q edge is taken at that
      of one clk_adp cycle from                   edge or the next (specification,
      clk_adp to clk_q with a large               section 11, item TRC).
      fanout.
R4    The bench's scoreboard takes a    minor     No change to the RTL. The         none, no run drives   open in the bench
      div_sync sampled exactly at edge            weakness of the bench is listed   a div_sync at E
      E as a new counting div_sync and            as open (specification, section
      moves E four edges on, while the            11, item SBE).
      RTL leaves E in place
      (specification, section 4.2).
====  ================================  ========  ================================  ====================  ==============================
