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
runs selected with +test=NAME, and the other entries are flow and sign-off runs. Nothing has been run
yet, so every status reads "to be run".

====  ==================================  ========  ==================================  ====================  ==========
ID    Failing case                        Severity  Fix or decision                     Covered by            Status
====  ==================================  ========  ==================================  ====================  ==========
R1    With the trace FIFO written once    serious   The FIFO write port runs on         burst                 to be run
      per clk_q cycle, two hits per flit            clk_adp and takes up to four
      at line rate filled a small merge             records per clk_q cycle. More than
      queue by cycle 8 and dropped hits             four hits in one frame is the only
      while 127 FIFO entries stood                  early drop, and it is specified.
      empty.
R2    RX flits 43 to 46, in flight when   serious   RX captures in sequence against an  rx_replay,            to be run
      flit 42 failed, were written into             expected number and supersedes      tx_replay, overflow,
      the rewound entries as duplicates,            mismatches. An RX replay rewinds,   message model
      and a TX rewind lost flits that               changes nothing or supersedes all
      are retransmitted west of the                 unaccepted entries. A TX replay is
      block.                                        only counted.
R3    After two rule loads a toggle       serious   Level handshakes. Both sides, the   apb_reset,            to be run
      handshake was back at 0, so                   active rules, the enables and the   core_reset
      presetn alone caused no transfer              snapshot registers are in the APB
      and the core kept recording with              reset domain. A SNAPSHOT during a
      the old rules.                                core reset ends with PSLVERR.
R4    The core left reset before the      serious   The core waits in reset for a       div_sync, four-state  to be run
      first div_sync, which then arrived            div_sync, a load only stretches a   reset simulation
      out of phase and was ignored,                 period, and the integration notes
      leaving clk_q one to three cycles             require one div_sync after every
      off the hub's.                                reset.
R5    A clock gate whose enable or test   serious   No gate on the clk_adp root. The    CI flow check after   to be run
      enable is held at 1 passes no edge            flow's SDC leaves scan_mode and     global placement,
      in the timer, so the flow would               scan_en free, and only the sign-    sign-off timing in
      have timed neither the clk_adp                off modes hold them.                shift mode
      domain nor the shift paths.
R6    Port driver, trunk, scan mux and    serious   No root gate, SLVT tree cells,      clock-tree trial on   to be run
      root gate took about 139 ps before            trunk and upper levels on M5 to     the first placement
      a tree of 206 to 300 ps, which                M7, and clk_h and clk_q balanced
      gives 345 to 440 ps against the               within their 70 ps larger limit.
      350 ps clk_adp limit.
R7    About 4,800 hold buffers for the    serious   Routing-only channels under         sign-off tap check,   to be run
      macros' 80 timed inputs each had              placement blockage, a 4 um row      first placement
      no legal place, because a 4 um                band above the macros for hold      congestion map
      channel keeps no rows and short               buffers and ties, and macro clocks
      rows beside a macro get no taps.              up to 50 ps early.
R8    set_max_delay -datapath_only is     minor     set_max_delay                       CI flow check after   to be run
      not an option of the timer and                -ignore_clock_latency with          global placement
      stops the SDC from being read.                set_false_path -hold.
R9    A clk_h gate enabled in phase 0     minor     The clk_h gate is enabled in        div_sync (edge        to be run
      only divides by four while the SDC            phases 0 and 2.                     spacing checked in
      times clk_h at half rate.                                                         every run)
R10   The order between directions        minor     In each frame RX precedes TX, each  order                 to be run
      contradicted itself when RX and TX            in slot order.
      releases were one clk_h cycle
      apart.
R11   The acknowledge-to-first-beat       minor     Counted from the clk_h edge that    workload (latency     to be run
      count of five cycles had no                   samples the acknowledge at the      checked in every
      reference point.                              port, with the release folded into  run)
                                                    the read address register.
R12   ASAP7 has no scan flop with an      minor     Synchronous resets everywhere       CI flow check after   to be run
      asynchronous reset.                           except the reset synchronizers,     global placement
                                                    which are non-scan and bypassed in  (chain check)
                                                    scan mode.
R13   The claim that the mirror write     minor     Floorplan corrected. About 1,060    first placement       to be run
      buses take no west-to-east tracks             west-to-east wires against about    congestion map
      was wrong, since the mirrors span             4,000 M4 and M6 tracks still fit
      about 100 um of the macro row.                (specification, section 8.3).
====  ==================================  ========  ==================================  ====================  ==========

-----------------
2 Second review
-----------------

The revised plan was reviewed again in the same way. The cases found and the decisions taken are
listed below. S4 and S5 stay open in this release and are listed in the Kington-FTR specification,
section 11.

====  ==================================  ========  ==================================  ====================  ==========
ID    Failing case                        Severity  Fix or decision                     Covered by            Status
====  ==================================  ========  ==================================  ====================  ==========
S1    The hold multicycle on the record   serious   No hold multicycle on that          sign-off hold in      to be run
      pick (clk_q to clk_adp) hides a               crossing. Hold is checked at the    func mode
      real race on the fourth pick,                 coincident edge and repaired.
      whose capture coincides with the
      next frame's launch.
S2    Holding the phase counter in a      serious   The counter is reset only while     core_reset,           to be run
      core reset runs clk_h and clk_q at            both resets are asserted.           both_resets
      full rate while the APB-domain
      logic on clk_h keeps running.
S3    Under sustained overload each       serious   Drop mode ends only when 32         burst                 to be run
      entry freed by a read went to the             entries are free, and one marker
      next drop marker, so the trace                then carries the total.
      carried only markers.
S4    Scan capture is timed in no sign-   serious   Open in this release. A capture     none yet              open
      off mode, and capture edges can               mode (scan_mode high, scan_en low,
      race between the clock trees.                 scan_clk on all trees, no
                                                    functional hold exceptions) is to
                                                    be added to sign-off.
S5    More than four hits in one clk_q    minor     Open in this release. The drop is   burst (drop count)    open
      frame drop hits while the trace               specified and counted. Holding
      FIFO may be empty.                            frames would need back pressure on
                                                    the mirror read port, for which
                                                    the design has no path.
S6    The clk_h and clk_q edge that       serious   The first common clk_h and clk_q    div_sync              to be run
      div_sync selects was undefined, so            rising edge is the fourth clk_adp   (independent divider
      the hub and the retry controller              rising edge after the edge that     in the testbench)
      could align to another edge.                  samples div_sync.
====  ==================================  ========  ==================================  ====================  ==========
