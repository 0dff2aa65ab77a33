.. ------------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their fixes
.. ------------------------------------------------------------------------------

=========================
Kington-FTR design review
=========================

---------------
1 First review
---------------

The design plan, which became the Kington-FTR specification, was reviewed before any design work by
reviewers who had no part in it and who worked concrete cases through it. Each finding below comes
with its failing case, and the plan was corrected for all of them. The covering tests are testbench
runs selected with +test=NAME, the protocol models, and flow and sign-off runs. Each status names
the run that gave its figure, by commit or by run (the run table and the run records). The
testbench runs have no run record yet, so their rows read "to be run".

The findings of the first review are listed below.

====  ================================  ========  ================================  ====================  ==========================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==========================
R1    With the trace FIFO written once  serious   The FIFO write port runs on       burst                 to be run
      per clk_q cycle, two hits per               clk_adp and takes up to four
      flit at line rate filled a small            records per clk_q cycle. More
      merge queue by cycle 8 and                  than four hits in one frame is
      dropped hits while 127 FIFO                 the only early drop, and it is
      entries stood empty.                        specified.
R2    RX flits 43 to 46, in flight      serious   RX captures in sequence against   rx_replay,            message model passes
      when flit 42 failed, were                   an expected number and            tx_replay, overflow,  (commit 383abad),
      written into the rewound entries            supersedes mismatches. An RX      message model         testbench to be run
      as duplicates, and a TX rewind              replay rewinds, changes nothing
      lost flits that are                         or supersedes all unaccepted
      retransmitted west of the block.            entries. A TX replay is only
                                                  counted.
R3    After two rule loads a toggle     serious   Level handshakes. Both sides,     apb_reset,            to be run
      handshake was back at 0, so                 the active rules, the enables     core_reset
      presetn alone caused no transfer            and the snapshot registers are
      and the core kept recording with            in the APB reset domain. A
      the old rules.                              SNAPSHOT during a core reset
                                                  ends with PSLVERR.
R4    The core left reset before the    serious   The core waits in reset for a     div_sync, four-state  to be run
      first div_sync, which then                  div_sync, a load only stretches   reset simulation
      arrived out of phase and was                a period, and the integration
      ignored, leaving clk_q one to               notes require one div_sync after
      three cycles off the hub's.                 every reset.
R5    A clock gate whose enable or      serious   No gate on the clk_adp root. The  CI flow check after   flow check passed in run
      test enable is held at 1 passes             flow's SDC leaves scan_mode and   global placement,     01C (no unconstrained
      no edge in the timer, so the                scan_en free, and only the        sign-off timing in    endpoint), shift sign-off
      flow would have timed neither               sign-off modes hold them.         shift mode            to be run
      the clk_adp domain nor the shift
      paths.
R6    Port driver, trunk, scan mux and  serious   No root gate, SLVT tree cells     clock-tree trial on   run C: clk_adp 330 ps of
      root gate took about 139 ps                 and scan muxes, trunk and upper   the first placement   350, worst crossing 18.9
      before a tree of 206 to 300 ps,             levels on M5 to M7, and clk_h                           ps of 80 (run record on
      which gives 345 to 440 ps                   and clk_q balanced within their                         the clock tree, section 2)
      against the 350 ps clk_adp                  70 ps larger limit.
      limit.
R7    About 4,800 hold buffers for the  serious   Routing-only channels under a     sign-off tap check,   run C: 404 macro hold
      macros' 80 timed inputs each had            hard blockage, a 4 um row band    first placement       cells, all in the band
      no legal place, because a 4 um              above the macros for hold         congestion map        (run record on the clock
      channel keeps no rows and short             buffers and ties, and macro                             tree, section 3), tap
      rows beside a macro get no taps.            clocks up to 50 ps early.                               check to be run
R8    set_max_delay -datapath_only is   minor     set_max_delay                     CI flow check after   passed in run 01C (no
      not an option of the timer and              -ignore_clock_latency with        global placement      constraint that matches
      stops the SDC from being read.              set_false_path -hold.                                   nothing)
R9    A clk_h gate enabled in phase 0   minor     The clk_h gate is enabled in      div_sync (edge        to be run
      only divides by four while the              phases 0 and 2.                   spacing checked in
      SDC times clk_h at half rate.                                                 every run)
R10   The order between directions      minor     In each frame RX precedes TX,     order                 to be run
      contradicted itself when RX and             each in slot order.
      TX releases were one clk_h cycle
      apart.
R11   The acknowledge-to-first-beat     minor     Counted from the clk_h edge that  workload (latency     pipeline model holds the
      count of five cycles had no                 samples the acknowledge at the    checked in every      limit (commit 383abad),
      reference point.                            port, with the release folded     run), pipeline model  testbench to be run
                                                  into the read address register.
R12   ASAP7 has no scan flop with an    minor     Synchronous resets everywhere     CI flow check after   bad case fails on all
      asynchronous reset.                         except the reset synchronizers,   global placement      twelve faults (commit
                                                  which are non-scan and bypassed   (chain check)         ac68a45), result on the
                                                  in scan mode.                                           block not recorded
R13   The claim that the mirror write   minor     Floorplan corrected. About 1,060  first placement       global route without
      buses take no west-to-east                  west-to-east wires against about  congestion map        overflow and detailed
      tracks was wrong, since the                 4,300 M4 and M6 tracks still fit                        route without violation in
      mirrors span about 100 um of the            (specification, section 8.3).                           run 01C (run table)
      macro row.
====  ================================  ========  ================================  ====================  ==========================

-----------------
2 Second review
-----------------

The revised plan was reviewed again in the same way. The cases found and the decisions taken are
listed below. S4 and S5 stay open in this release and are listed in the Kington-FTR specification,
section 11.

====  ================================  ========  ================================  ====================  ==========================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==========================
S1    The hold multicycle on the        serious   No hold multicycle on that        sign-off hold in      flow hold +7.1 ps at the
      record pick (clk_q to clk_adp)              crossing. Hold is checked at the  func mode             fast corner, extracted
      hides a real race on the fourth             coincident edge and repaired.                           (run 01C), sign-off to be
      pick, whose capture coincides                                                                       run
      with the next frame's launch.
S2    Holding the phase counter in a    serious   The counter is reset only while   core_reset,           to be run
      core reset runs clk_h and clk_q             both resets are asserted.         both_resets
      at full rate while the
      APB-domain logic on clk_h keeps
      running.
S3    Under sustained overload each     serious   Drop mode ends only when 32       burst                 to be run
      entry freed by a read went to               entries are free, and one marker
      the next drop marker, so the                then carries the total.
      trace carried only markers.
S4    Scan capture is timed in no       serious   Open in this release. A capture   none yet              open
      sign-off mode, and capture edges            mode (scan_mode high, scan_en
      can race between the clock                  low, scan_clk on all trees, no
      trees.                                      functional hold exceptions) is
                                                  to be added to sign-off.
S5    More than four hits in one clk_q  minor     Open in this release. The drop    burst (drop count)    open
      frame drop hits while the trace             is specified and counted.
      FIFO may be empty.                          Holding frames would need back
                                                  pressure on the mirror read
                                                  port, for which the design has
                                                  no path.
S6    The clk_h and clk_q edge that     serious   The first common clk_h and clk_q  div_sync              to be run
      div_sync selects was undefined,             rising edge is the fourth         (independent divider
      so the hub and the retry                    clk_adp rising edge after the     in the testbench)
      controller could align to                   edge that samples div_sync.
      another edge.
====  ================================  ========  ================================  ====================  ==========================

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

====  ================================  ========  ================================  ====================  ==========================
ID    Failing case                      Severity  Fix or decision                   Covered by            Status
====  ================================  ========  ================================  ====================  ==========================
M1    TX flits 0 to 3 were sent with    serious   Serial cumulative release of      message model,        model passes and variant
      entry 0 released but unread and             every outstanding entry at or     variant               fails (commit 383abad),
      1 and 2 outstanding, so 3                   before S. Out of window counts    exact_release,        overflow to be run
      overflowed. One acknowledge of 3            when no outstanding or capturing  overflow
      released nothing, 1 and 2 stayed            entry holds S, whether or not
      outstanding and every later flit            older entries are released
      overflowed until a core reset.              (interface, section 3.6).
M2    After replay 0, in-flight flit 1  serious   Requirement (a) on the retry      message model,        model passes and variant
      arrived with byte 0 corrupted to            controller, a replay for every    variant               fails (commit 383abad),
      0 and was captured as 0. The                failed flit (interface, section   silent_retry,         rx_replay to be run
      retry controller reported no                3.9).                             rx_replay
      second replay, the good 0 was
      superseded and accept 0 released
      the corrupt copy.
M3    Flit 0 was cut short. The         serious   Requirement (b), a replay within  message model,        model passes and variant
      retransmitted 0 was judged                  one clk_adp cycle of the failed   variant late_replay,  fails (commit 383abad),
      before the late replay 0,                   flit's last beat. The adapter's   rx_replay             rx_replay to be run, open
      captured and then dropped by it.            replay latency is open
      Flit 1 with byte 0 corrupted to             (specification, section 11).
      0 took its place and accept 0
      released it.
M4    After power-on the first flit, 0  serious   Step confirmation. After a core   message model,        model passes and variant
      with byte 0 corrupted to 255,               reset the RX mirror is not in     variant               fails (commit 383abad),
      set the expected number to 0.               step until an accept names an     trust_first_flit,     rx_replay to be run
      Replay 0 changed nothing, the               entry. Until then a replay equal  rx_replay
      good 0 was captured behind it               to the expected number is out of
      and accept 0 released both.                 window, and an accept naming no
                                                  entry drops the unaccepted
                                                  entries and clears the expected
                                                  number (interface, section 3.3).
M5    Entries 14 and 15 were released   serious   Requirement (c), the accepts of   message model,        model passes and variant
      and unread and 0 outstanding.               earlier flits no later than the   variant late_accept,  fails (commit 383abad),
      Flit 1 was cut short and                    replay (interface, section 3.9).  overflow              overflow to be run
      overflowed, and replay 1 came
      before accept 0. The replay was
      out of window and dropped 0,
      which the adapter had accepted.
M6    The accept of S was driven with   serious   Release of the capturing entry    pipeline model,       model passes and variant
      S's last beat on rx_in and acted            when its number equals S. It is   variant               fails (commit 383abad),
      while beat 6 or 7 was still at              marked and becomes released at    accept_in_capture,    rx_replay to be run
      the tap. S was still capturing,             its eighth beat, while the older  rx_replay
      the accept counted out of window            entries are released at once
      and S stayed outstanding.                   (interface, section 3.6).
====  ================================  ========  ================================  ====================  ==========================
