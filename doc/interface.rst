.. ------------------------------------------------------------------------------
.. interface.rst    Ports, mirror rules, registers and record formats
.. ------------------------------------------------------------------------------

=====================
Kington-FTR interface
=====================

-------
1 Ports
-------

The top module flit_tracer has the ports below, grouped by edge. The external delay is the part of
the named clock's period that is used outside the block, before the port for an input and after it
for an output. clk_h and clk_q are the block's own divided clocks. They match the adapter's and the
hub's clocks because all three dividers are aligned by the same div_sync (Kington-FTR specification,
section 3.2).

=====  =====================  ===  =====  ==============  ========  =================================
Edge   Port                   Dir  Width  Clock           External  Use
                                                          delay
=====  =====================  ===  =====  ==============  ========  =================================
West   clk_adp                in   1                                full-rate clock, 1.125 GHz
West   rst_adp_n              in   1      asynchronous              core reset, low active
West   div_sync               in   1      clk_adp         400 ps    divider sync pulse
West   rx_in_data             in   256    clk_adp         400 ps    RX flit bus from the adapter
West   rx_in_ctrl             in   8      clk_adp         400 ps
West   tx_out_data            out  256    clk_adp         400 ps    TX flit bus to the adapter
West   tx_out_ctrl            out  8      clk_adp         400 ps
West   rty_tx_ack_valid       in   1      clk_h           800 ps    TX acknowledge
West   rty_tx_ack_seq         in   8      clk_h           800 ps
West   rty_rx_accept_valid    in   1      clk_h           800 ps    RX accept
West   rty_rx_accept_seq      in   8      clk_h           800 ps
West   rty_tx_replay_valid    in   1      clk_h           800 ps    TX replay
West   rty_tx_replay_seq      in   8      clk_h           800 ps
West   rty_rx_replay_valid    in   1      clk_h           800 ps    RX replay
West   rty_rx_replay_seq      in   8      clk_h           800 ps
East   tx_in_data             in   256    clk_adp         400 ps    TX flit bus from the protocol
                                                                    layer
East   tx_in_ctrl             in   8      clk_adp         400 ps
East   rx_out_data            out  256    clk_adp         400 ps    RX flit bus to the protocol layer
East   rx_out_ctrl            out  8      clk_adp         400 ps
North  trace_tdata            out  256    clk_q           1.4 ns    AXI4-Stream to the debug hub
North  trace_tvalid           out  1      clk_q           1.4 ns
North  trace_tlast            out  1      clk_q           1.4 ns
North  trace_tready           in   1      clk_q           1.4 ns
North  pclk                   in   1                                APB clock, 100 MHz
North  presetn                in   1      asynchronous              APB reset, low active
North  apb_psel               in   1      pclk            4.0 ns    APB3 slave
North  apb_penable            in   1      pclk            4.0 ns
North  apb_pwrite             in   1      pclk            4.0 ns
North  apb_paddr              in   12     pclk            4.0 ns
North  apb_pwdata             in   32     pclk            4.0 ns
North  apb_prdata             out  32     pclk            4.0 ns
North  apb_pready             out  1      pclk            4.0 ns
North  apb_pslverr            out  1      pclk            4.0 ns
North  scan_clk               in   1                                scan shift clock, 100 MHz
North  scan_mode              in   1      static                    scan mode
North  scan_en                in   1      scan_clk        4.0 ns    scan shift enable
North  scan_in                in   8      scan_clk        4.0 ns    chain inputs
North  scan_out               out  8      scan_clk        4.0 ns    chain outputs
=====  =====================  ===  =====  ==============  ========  =================================

The scan port budgets apply in the shift mode only. The south edge has no pins. scan_out is tied to 0
in the RTL and driven by the chains once they are stitched after placement.

----------
2 Flit bus
----------

2.1 Beats and flits
===================

Byte k of a 256-bit beat is data[8k+7:8k]. ctrl[0] marks a valid beat and ctrl[1] the first beat of
a flit. ctrl[7:2] pass through and are not read. A flit is eight valid beats on consecutive clk_adp
cycles, the first with ctrl[1] high and the other seven with ctrl[1] low. Byte 0 of the first beat is
the flit's 8-bit sequence number in both directions, and the adapter numbers flits consecutively
modulo 256.

Flit byte n lies in beat n/32 (integer division) at byte n mod 32. Slot s (0 to 15) is flit bytes 16s
to 16s+15, which lie in beat s/2 from byte 16(s mod 2). The slot's header is its bytes 0 to 7 read as
a 64-bit little-endian value, so header[7:0] is slot byte 0.

2.2 Pass-through
================

A beat sampled on rx_in at clk_adp edge n is driven on rx_out in the cycle that starts at edge n+1,
and the same holds from tx_in to tx_out. The latency is two clk_adp cycles in every state. The data
bits always pass. A beat's ctrl bits pass if the core is out of reset at the edge that samples the
beat and at the next edge, and are driven as 0 otherwise, so no valid beat crosses the block while
the core is in reset. After a core reset the first beat that passes with its ctrl bits is the one
sampled at edge E+1, where E is the edge at which the core leaves reset (Kington-FTR specification,
section 4.2). Whether beats sampled at the last clk_adp edge before rst_adp_n falls and at the first
two edges after it still pass with their ctrl bits is free.

2.3 Tap cycle
=============

Each mirror takes its beats from a tap register loaded from the pass-through. An RX beat is in the tap
register in the cycle in which it is driven on rx_out. A TX beat is in the tap register in the cycle
after the one in which it is driven on tx_out. This cycle is called the beat's tap cycle, and the
rules in section 3 refer to it. The mirrors see the same beats that the pass-through forwards with
their ctrl bits.

-----------------------------
3 Mirror and retry controller
-----------------------------

3.1 Retry inputs
================

Each rty_*_valid is a one-cycle clk_h pulse with its sequence number, and a valid that is high at two
successive clk_h edges is two inputs. An input sampled at clk_h edge e acts in the mirror at clk_adp
edge e+1, together with the beat whose tap cycle starts at edge e. Within that edge the order is
fixed: the acknowledge or accept first, then the replay, then the beat. Retry inputs sampled while
the core is in reset are ignored, and the first input that acts is the one sampled at edge E+2.

3.2 Capture
===========

Each mirror has 16 entries used as a circular buffer, with a write pointer (the next entry to capture
into) and a read pointer (the oldest entry in use). An entry is FREE, CAPTURING (at most one),
OUTSTANDING (captured, not yet acknowledged or accepted), RELEASED (waiting to be read out) or
READING. Capture handles one beat per tap cycle as follows:

1. A beat with ctrl[0] and ctrl[1] high starts a flit, whose sequence number S is byte 0 of that
   beat.
2. RX only. The mirror keeps an expected number X, which is unknown after a core reset. If X is known
   and S differs from it, the flit is superseded. It is not written, RX_SUPERSEDED counts once, and
   its remaining beats are skipped. Otherwise X becomes S+1 (modulo 256) at the first beat.
3. If the flit is to be written and the entry at the write pointer is FREE, that entry becomes
   CAPTURING and stores S and the capture timestamp, which is the timestamp in the first beat's tap
   cycle. Otherwise the flit overflows (section 3.4).
4. At the eighth beat the entry becomes OUTSTANDING, the write pointer advances and CAPTURED counts.

After an RX error the adapter still forwards the flits already in flight, ahead of the retransmitted
copies. They differ from X and are superseded by rule 2. TX flits are captured whatever their
numbers. The release rules assume that no two outstanding TX entries hold the same number, which is
true while the adapter numbers its flits consecutively, and the outcome otherwise is not specified.

3.3 First flit after reset
==========================

A core reset returns every entry to FREE, makes X unknown and takes the RX mirror out of step. The
first RX flit after the reset sets X whatever its number, but X is not trusted until an accept names
an OUTSTANDING or CAPTURING entry. That accept releases as in section 3.6 and puts the mirror in step
until the next core reset. While the RX mirror is not in step, two rules differ from the rest of
section 3:

* A replay whose number equals X is out of window (section 3.7, case 3). A first flit whose sequence
  byte was corrupted on the link is therefore dropped by the replay that follows it.
* An accept that names no OUTSTANDING or CAPTURING entry releases nothing. RX_ACCEPT_OOW counts,
  every OUTSTANDING and CAPTURING entry returns to FREE with one RX_SUPERSEDED each, the write
  pointer moves to the first of the freed entries, a capture in progress is aborted, and X becomes
  unknown again. The next first beat then sets X afresh, so a stale first flit cannot hold the
  mirror out of step.

A flit whose first beat arrives before the core leaves reset is not captured. Its beats that pass
after the release are forwarded with their ctrl bits and count as one misframing run (section 3.5,
case c).

Flits that arrive between a core reset and the first accept that names an entry may be missing from
the record, because an accept that names no entry drops them. A flit that was recorded before the
reset may be recorded again, and its data is correct. The protocol models show that step
confirmation keeps a corrupted first flit out of the record after power-on, and that the mirror gets
in step after a core reset during traffic whatever stale flits arrive first. After such a reset they
leave out link errors until the mirror is in step, and a reset while a corrupted flit is on its way.
A flit corrupted on the link in either case may be recorded.

3.4 Overflow
============

A flit that is to be written when the entry at the write pointer is not FREE (all 16 entries in use)
is not written. OVERFLOWED counts once at its first beat and its remaining beats are skipped. On RX,
X still advances to S+1.

3.5 Misframing
==============

Three cases are misframing:

a. A cycle without a valid beat before the eighth beat of a flit that is being captured or skipped.
b. A beat with ctrl[1] high before the eighth beat of such a flit. The new beat starts a new flit in
   the same cycle.
c. A valid beat with ctrl[1] low outside a flit.

In cases a and b a flit that is being captured is dropped. Its entry returns to FREE, the write
pointer stays where it is, MISFRAMED counts once, and on RX X is restored to the dropped flit's S. A
superseded or overflowed flit that is being skipped counts MISFRAMED in the same way, and X is not
restored. In case c the beat is ignored, and MISFRAMED counts once for each run of such beats on
consecutive cycles. A flit with a gap therefore counts twice if more of its beats follow the gap,
once for the gap and once for the run.

The remaining beats of a flit whose capture was aborted by an RX replay (section 3.7) or by an
accept that names no entry before the mirror is in step (section 3.3) are skipped without any count.
That skip ends at the flit's eighth beat, or earlier at a gap or a new first beat.

3.6 Release
===========

An acknowledge (TX) or accept (RX) with number S releases every OUTSTANDING entry whose number n is
at or before S, which means (S - n) mod 256 < 128. These entries become RELEASED whether or not an
entry holds S, so an acknowledge or accept that names an overflowed flit still releases the older
flits that it covers. The released entries run from the read pointer, so RELEASED entries always lie
ahead of OUTSTANDING ones.

The release also compares S with the CAPTURING entry. If no OUTSTANDING entry holds S and the
CAPTURING entry's number equals S, every OUTSTANDING entry is released at once and the CAPTURING entry
is marked. A marked entry becomes RELEASED instead of OUTSTANDING at its eighth beat. If its capture
is dropped by a misframe or a replay, the mark is dropped with it. Equality is enough here, because
an accept follows its flit through the adapter and cannot name a flit newer than the one being
captured.

TX_ACK_OOW or RX_ACCEPT_OOW counts once when no OUTSTANDING or CAPTURING entry holds S, whether or
not older entries were released. An acknowledge or accept that names an overflowed flit therefore
counts, and so does a repeated acknowledge or accept of a number that has already been released. An
input sampled at clk_h edge e can release a flit whose last beat's tap cycle starts at edge e-1 or
earlier, and it marks a flit whose last beat's tap cycle starts at edge e or later. The RX rules
before the mirror is in step after a core reset are given in section 3.3.

3.7 Replays
===========

A TX replay only counts TX_REPLAYS. The adapter's TX replay buffer lies west of the block, so TX
retransmissions never cross the tap, and TX entries leave on the cumulative acknowledge.

An RX replay with number S counts RX_REPLAYS and then takes the first of the cases below that
applies. RELEASED and READING entries are not touched by a replay.

1. S is held by an OUTSTANDING entry or by the CAPTURING entry. At most one entry can match, because
   the entries hold consecutive numbers. The write pointer moves to that entry, and it and every later
   OUTSTANDING or CAPTURING entry return to FREE, each counting RX_SUPERSEDED. A capture in progress is
   aborted. X becomes S.
2. X is known, the mirror is in step (section 3.3) and S equals X. Nothing changes, and a capture
   in progress continues.
3. Otherwise the replay is out of window. RX_REPLAY_OOW counts, every OUTSTANDING and CAPTURING entry
   returns to FREE with one RX_SUPERSEDED each, the write pointer moves to the first of the freed
   entries, a capture in progress is aborted, and X becomes S.

Note that a replay of a flit that overflowed is out of window, because that flit holds no entry and X
has moved past it. It therefore also drops the entries that are still waiting for their accept. The
retry controller must report those accepts first (section 3.9).

3.8 Read-out
============

Released entries are read in order from the read pointer. The eight read addresses of a flit are
presented on eight consecutive clk_adp cycles, the first of which starts at a clk_h edge, and the
macros are clocked with each address at the end of its cycle. Even beats therefore come out in cycles
of phase 0 or 2 and odd beats in cycles of phase 1 or 3, as the gearbox pairs them. DELIVERED counts
once per flit, and the entry becomes FREE after its last beat has been read. Flits released back to
back are read without a gap, so the read port keeps up with line rate between pauses.

With the read port idle, the first beat's address is presented at clk_h edge e+2 at the latest, where
e is the clk_h edge that samples the acknowledge or accept at the port. The macros are clocked with it
at edge e+3, and the first beat's data is valid in the cycle that starts there, the fourth after e.
This meets the limit of five clk_adp cycles from the acknowledge to the first beat. An assertion in
the mirror RTL checks the count, since the testbench sees only the block's ports (Kington-FTR
specification, section 10.1). The read of a marked entry (section 3.6) starts at the first clk_h
edge at least two clk_adp cycles after the edge at which its eighth beat acts.

Back pressure at the trace port does not stop the read-out. The slots then go through the filter and
the record merge (Kington-FTR specification, sections 2 and 5).

The read-out pauses while the record merge writes a frame that holds more than four hits, for four
clk_adp cycles at a time (Kington-FTR specification, section 5.3). A pause holds the read address
and the beats already on their way, so no beat is lost or repeated and the pairing of even and odd
beats is kept. A RELEASED entry can therefore wait in its mirror for many frames. No pause starts or
continues while either mirror has three or fewer free entries in the cycle that ends one clk_adp
edge before the decision edge (Kington-FTR specification, section 5.3). Entries not in use count as
free, and so do the CAPTURING entry and an entry whose last beat is addressed in that cycle. A pause
therefore never costs a capture. Capture, release and replays act during a pause exactly as without
one, and a replay never touches a RELEASED or READING entry (section 3.7). The five-cycle limit
above holds without contention, that is with no pause in progress. A release during a pause starts
its read at the first clk_h edge that advances. An entry becomes FREE only at an edge that advances
its last read address, and a first beat that acts at that edge can be captured into it. The delay
from a release to its first beat has no fixed bound while pauses follow one another.

3.9 Retry controller requirements
=================================

The mirror cannot tell a good RX flit from a corrupted one, so the record is correct only if the
adapter's retry controller meets the requirements below. Each has a counterexample in the protocol
models if it is dropped (Kington-FTR specification, section 10.2).

=====  ===========================================================================================
Req.   Requirement on the retry controller
=====  ===========================================================================================
(a)    It drives rty_rx_replay for every RX flit that fails its check, also while it waits for a
       retransmission. A repeated replay of the same number is legal.
(b)    It drives the replay of a failed flit no later than one clk_adp cycle after that flit's
       last beat on rx_in. If edge n samples the last beat, the replay must be sampled at the
       first clk_h edge at or after edge n+1. It then acts before the next flit's first beat is
       judged. A later replay can record a corrupt copy.
(c)    It reports the accept of every flit before S no later than the replay of S. At one clk_h
       edge the accept acts first (section 3.1).
=====  ===========================================================================================

Requirement (b) rests on a latency that the adapter has not yet given, and it is an open item of
the Kington-FTR specification, section 11.

------------
4 Trace port
------------

4.1 AXI4-Stream
===============

The trace port carries one record per beat on trace_tdata, and trace_tlast is high with every valid
beat, so each record is a packet of one beat. There is no tkeep, tstrb, tid, tdest or tuser. A
transfer takes place at a clk_q rising edge at which trace_tvalid and trace_tready are both high.
trace_tvalid stays high until that transfer, and trace_tdata stays stable while trace_tvalid is high
and trace_tready low. The one exception is the core reset. trace_tvalid is low from the first clk_q
edge after rst_adp_n falls (from the second when the fall lies within the setup time of the first),
and a record waiting at that first edge can still be transferred there. A record still waiting after
that edge is lost, and trace_tvalid stays low until the core has left reset. While trace_tready is
low the trace FIFO fills and then drops hits with markers.

4.2 Record format
=================

A record holds one candidate slot (section 5.4). Its fields are listed below. Multi-byte fields are
little endian, with bit 0 of each field at the lowest bit number.

============================  ==========================================================================
Bits                          Field
============================  ==========================================================================
127:0                         slot bytes 0 to 15, byte 0 in bits 7:0
175:128                       capture timestamp of the flit (clk_adp cycles since the core left reset)
183:176                       sequence number of the flit
187:184                       slot index, 0 to 15
188                           direction, 0 for RX and 1 for TX
189                           marker flag, 0
191:190                       0
192+RULES-1:192               hit vector, bit 192+r for rule r, 0 for every exclude rule
255:192+RULES                 0
============================  ==========================================================================

4.3 Marker format
=================

A marker reports hits that were dropped (Kington-FTR specification, section 5.5). Its fields are
listed below.

============================  ==========================================================================
Bits                          Field
============================  ==========================================================================
31:0                          hits dropped since the previous marker, saturating at 0xFFFFFFFF
127:32                        0
175:128                       timestamp at the clk_adp edge that writes the marker into the trace FIFO
188:176                       0
189                           marker flag, 1
255:190                       0
============================  ==========================================================================

-------
5 APB
-------

5.1 Transfers and errors
========================

The APB port is an APB3 slave on pclk. apb_paddr is a byte address, and bits 1:0 are ignored. Reads
and writes complete with no wait state, except writes to COMMIT and SNAPSHOT. Such a write holds
apb_pready low until the pclk side sees its handshake's acknowledge through the synchronizer, and it
ends in that cycle. The handshake then returns to idle on its own. A COMMIT or SNAPSHOT write that
finds either handshake not idle waits with apb_pready low until both are idle, and only then raises
its own request. apb_prdata and apb_pslverr are valid only in the cycle in which apb_pready is high.
apb_prdata is free at other times. Release 1.3 holds apb_pslverr low in every wait state (1.3), as the
APB protocol recommends for a cycle in which the master does not sample it; releases 1.1 and 1.2 give
the interface no such bound, though their RTL, as read, drives apb_pslverr high only together with
apb_pready.

apb_pslverr is high for an access to an unmapped offset, which reads 0 and ignores a write. It is also
high for a SNAPSHOT write during which the core was in reset (section 5.5). In releases 1.1 and 1.2,
writes to read-only registers are ignored and end with OKAY, and reads of write-only registers return
0 with OKAY.

Release 1.3 reports both as errors (1.3). A write to a read-only register (ID, PARAM, STATUS, the
counter copies, CORE_STATUS and RULE_HITS) ends with apb_pslverr high and is still ignored. A read of
a write-only register (COMMIT or SNAPSHOT) ends with apb_pslverr high and apb_prdata 0, and starts no
handshake. Every other response is as in release 1.2, which includes the wait states of COMMIT and
SNAPSHOT writes and OKAY for reads and writes of the read-write registers. Every access that ends with
apb_pslverr high, for any of these causes, sets STATUS.ACCESS_ERR (section 5.3).

Software sees three changes in release 1.3. Writes to read-only registers and reads of COMMIT or
SNAPSHOT, which release 1.2 answered with OKAY, now end with an error, so a driver that makes such
accesses will see errors where it saw none. STATUS bit 3 can read 1, and a STATUS read clears it.
PARAM bit 9 reads 1, so that software can tell release 1.3 by one read, as it tells release 1.2 by
bit 8.

5.2 Register map
================

The registers are listed below with their offsets in hex. Every register is 32 bits wide, and bits
that a register does not use read 0 and ignore writes. RO snap marks a read-only copy of a counter
taken by SNAPSHOT.

====================  ====================  =======  ===========  =========================================
Offset                Name                  Access   Reset        Content
====================  ====================  =======  ===========  =========================================
000                   ID                    RO       0x4B465452   block identifier
004                   PARAM                 RO       0x300+RULES  [7:0] RULES, [8] EXCLUDE (1.2),
                                                                  [9] ACCESS_ERR (1.3)
008                   CTRL                  RW       0            recording enables, master copy
00C                   STATUS                RO       see 5.3      reset and handshake state,
                                                                  [3] ACCESS_ERR (1.3)
010                   COMMIT                WO                    any write loads the active rules
014                   SNAPSHOT              WO                    any write takes a snapshot
040                   RX_CAPTURED           RO snap  0
044                   RX_DELIVERED          RO snap  0
048                   RX_SUPERSEDED         RO snap  0
04C                   RX_OVERFLOWED         RO snap  0
050                   RX_MISFRAMED          RO snap  0
054                   RX_REPLAYS            RO snap  0
058                   RX_REPLAY_OOW         RO snap  0
05C                   RX_ACCEPT_OOW         RO snap  0
060                   TX_CAPTURED           RO snap  0
064                   TX_DELIVERED          RO snap  0
068                   TX_OVERFLOWED         RO snap  0
06C                   TX_MISFRAMED          RO snap  0
070                   TX_REPLAYS            RO snap  0
074                   TX_ACK_OOW            RO snap  0
080                   REC_WRITTEN           RO snap  0
084                   REC_DROPPED           RO snap  0
088                   MARKERS               RO snap  0
08C                   CORE_STATUS           RO snap  0            [0] DIV_SYNC_ERR
0C0 + 4r              RULE_HITS[r]          RO snap  0
100 + 20h r           RULE_MATCH_LO[r]      RW       0            MATCH[31:0]
104 + 20h r           RULE_MATCH_HI[r]      RW       0            MATCH[63:32]
108 + 20h r           RULE_MASK_LO[r]       RW       0            MASK[31:0]
10C + 20h r           RULE_MASK_HI[r]       RW       0            MASK[63:32]
110 + 20h r           RULE_CFG[r]           RW       0            rule configuration
====================  ====================  =======  ===========  =========================================

Every offset that is not listed is unmapped, and so are the offsets of rules r of RULES and above. For
RULES = 6 the rule registers end with RULE_CFG[5] at 1B0h and RULE_HITS ends at 0D4h, and PARAM
reads 0x306 (0x106 in release 1.2).

Release 1.2 adds exclude rules. Its register changes are bit 8 of PARAM and bit 3 (EXCL) of
RULE_CFG, marked (1.2) in the tables of this section. In release 1.1 both bits read 0 and a write to
RULE_CFG bit 3 is ignored, so every rule of release 1.1 is an include rule (section 5.4).

Release 1.3 adds the error responses of section 5.1. Its register changes are bit 9 of PARAM and bit
3 (ACCESS_ERR) of STATUS, marked (1.3) in the tables of this section. In releases 1.1 and 1.2 both
bits read 0.

5.3 Register fields
===================

The fields of PARAM, CTRL, STATUS, RULE_CFG and CORE_STATUS are listed below.

==============  =====  ================  ==================================================================
Register        Bit    Field             Meaning
==============  =====  ================  ==================================================================
PARAM           7:0    RULES             number of rules
PARAM           8      EXCLUDE           1, exclude rules are implemented (1.2)
PARAM           9      ACCESS_ERR        1, error responses and STATUS.ACCESS_ERR are implemented (1.3)
CTRL            0      REC_EN_RX         record RX slots, active after COMMIT
CTRL            1      REC_EN_TX         record TX slots, active after COMMIT
STATUS          0      CORE_RESET        core reset state through a two-flop synchronizer on pclk
STATUS          1      COMMIT_BUSY       COMMIT handshake not yet back to idle
STATUS          2      SNAPSHOT_BUSY     SNAPSHOT handshake not yet back to idle
STATUS          3      ACCESS_ERR        an access ended with apb_pslverr high since the last STATUS read
                                         or presetn (1.3)
RULE_CFG[r]     0      EN                rule r enabled
RULE_CFG[r]     1      RX                rule r applies to RX slots
RULE_CFG[r]     2      TX                rule r applies to TX slots
RULE_CFG[r]     3      EXCL              rule r is an exclude rule, active after COMMIT (1.2)
CORE_STATUS     0      DIV_SYNC_ERR      a div_sync out of phase arrived after the core left reset
==============  =====  ================  ==================================================================

CORE_RESET is high from the fall of rst_adp_n until the core leaves reset at edge E, delayed by the
synchronizer. The synchronizer is held at 1 during presetn. Let P be the pclk edge that first samples
presetn high. A read whose setup phase starts at edge P+3 or later returns the core's state, and an
earlier one returns 1. COMMIT_BUSY and SNAPSHOT_BUSY read 0 after presetn. Each reads 1 while its
handshake is not idle, which lasts at most two pclk cycles beyond the end of the write.

ACCESS_ERR (1.3) is set at the pclk edge at which an access ends with apb_pslverr high, for any cause
of section 5.1. It is cleared by presetn and by a read of STATUS, and a core reset leaves it as it
is. A STATUS read takes its data at the edge that samples its setup phase, and ACCESS_ERR is cleared
at that same edge, so the read returns the value from before the clear. A STATUS read whose setup
phase follows an error access with no idle cycle therefore returns 1, and the next STATUS read
returns 0 unless another access has ended with an error in between. An error access cannot end at the
edge that samples the setup phase of a STATUS read, because APB starts a transfer only after the
previous one has ended. A write to STATUS is a read-only write, so it sets ACCESS_ERR and does not
clear it. An access that presetn cuts off completes after the reset as if it had started then
(section 6), so a STATUS read that presetn cuts off returns ACCESS_ERR at 0, and a read-only write
that presetn cuts off sets it again.

5.4 Rules and COMMIT
====================

Rule r (0 to RULES-1) has a 64-bit MATCH, a 64-bit MASK and the configuration bits EN, RX, TX and
EXCL. A slot matches rule r when all of the following hold:

* EN of rule r is 1.
* RX of rule r is 1 for an RX slot, or TX of rule r is 1 for a TX slot.
* REC_EN_RX is 1 for an RX slot, or REC_EN_TX is 1 for a TX slot.
* (header XOR MATCH) AND MASK is 0.

A rule with EXCL at 0 is an include rule, and one with EXCL at 1 is an exclude rule. A slot is a
candidate when it matches at least one include rule and no exclude rule, and it becomes a record or
a dropped hit. A candidate hits every include rule that it matches. Its hit vector has one bit per
rule, set for the rules that it hits, so the bit of an exclude rule is 0 in every record. A MASK of
0 makes a rule match every slot of its enabled directions.

An exclude rule therefore acts as a veto. With rule 0 on memory writes and rule 1 an exclude rule
on one address, for example, every memory write is recorded except those to that address. Exclude
rules alone record nothing, and an exclude rule with MASK 0 vetoes every slot of its directions.
Exclude rules are new in release 1.2, and a rule set with EXCL at 0 in every rule gives the same
records as in release 1.1.

APB writes go to the master copy on pclk. A write to COMMIT copies all master rules, EXCL included,
and CTRL into the active copy on clk_h through a four-phase handshake with two-flop synchronizers,
while the master copy is held stable. The active copy changes at one clk_h edge, and the exclude veto
is decided in the same stage and cycle as the compare, from the same active copy. Every slot is
therefore judged wholly by the old rules or wholly by the new ones, vetoes included, also at a COMMIT
in mid-traffic. When a COMMIT turns rule 0 from an include rule on one header into an exclude rule on
another, no slot is judged by the old compare and the new veto. In each direction the change is
monotonic, which means that once a slot has been judged by the new rules every later slot of that
direction is too. A slot of a flit that is released after the COMMIT access has completed is judged
by the new rules. For the slots of flits released earlier, which copy applies is free.

5.5 Counters and SNAPSHOT
=========================

The counters are 32 bits wide and wrap. They live in their core clock domains and are cleared by the
core reset. What each counter counts is listed below.

==================  =============================================================================
Counter             Event
==================  =============================================================================
RX_CAPTURED         RX flit written into the mirror, at its eighth beat
RX_DELIVERED        RX flit read out of the mirror
RX_SUPERSEDED       RX flit not written because S differed from X, and RX entry dropped by a replay
RX_OVERFLOWED       RX flit not written because no entry was free
RX_MISFRAMED        RX misframing, cases a, b and c of section 3.5
RX_REPLAYS          RX replay input
RX_REPLAY_OOW       RX replay out of window
RX_ACCEPT_OOW       RX accept that found S in no OUTSTANDING or CAPTURING entry
TX_CAPTURED         TX flit written into the mirror, at its eighth beat
TX_DELIVERED        TX flit read out of the mirror
TX_OVERFLOWED       TX flit not written because no entry was free
TX_MISFRAMED        TX misframing, cases a, b and c of section 3.5
TX_REPLAYS          TX replay input
TX_ACK_OOW          TX acknowledge that found S in no OUTSTANDING or CAPTURING entry
REC_WRITTEN         record written into the trace FIFO (markers are not counted)
REC_DROPPED         hit dropped, in drop mode, as the fourth pick of the write cycle that leaves
                    drop mode, or from a frame with more than four hits whose pause decision
                    found a mirror with three or fewer free entries (Kington-FTR specification,
                    section 5.3)
MARKERS             marker written into the trace FIFO
RULE_HITS[r]        include rule r: candidate that hit it, whether its record was written or
                    dropped. Exclude rule r (1.2): slot that matched it. Counted once even when
                    a pause holds the slot.
==================  =============================================================================

The counters are read through snapshot registers on clk_h in the APB reset domain. A write to
SNAPSHOT copies every counter and CORE_STATUS into them at one clk_h edge between the start and the
end of the access, so a snapshot is consistent across the clock domains. A read returns the last
snapshot, or 0 after presetn. A counter can lag the events at the ports while released flits are
read out and until drop mode ends. Every counter holds its final value 1,024 clk_adp cycles after
the latest of the last valid beat at the flit ports, the last retry input and the last clk_q edge
that samples trace_tready low (Kington-FTR specification, section 5.6).

A SNAPSHOT write ends with apb_pslverr high if STATUS.CORE_RESET is high in any pclk cycle of the
access, from its setup phase to its last cycle. The snapshot registers may or may not have been
updated in that case, and their values are not specified until a SNAPSHOT ends with OKAY. Because of
the synchronizer, the outcome is fixed in three cases:

* A SNAPSHOT that starts at least three pclk cycles after rst_adp_n falls and before the core leaves
  reset ends with PSLVERR.
* A SNAPSHOT that presetn cuts off, or whose setup phase starts after presetn and before edge P+3
  (section 5.3), ends with PSLVERR.
* A SNAPSHOT that starts at least three pclk cycles after the core has left reset, and at edge P+3 or
  later, with rst_adp_n high until it ends, ends with OKAY.

In any other case either outcome is allowed.

---------------------
6 Ports during resets
---------------------

No port accepts a transfer while the logic behind it is in reset. The behaviour of each port group
during each reset is listed below.

===============  ==========================================  ==========================================
Ports            During the core reset (rst_adp_n)           During the APB reset (presetn)
===============  ==========================================  ==========================================
Flit bus         data passes, ctrl driven as 0, no capture   unaffected
rty_*            ignored                                     unaffected
div_sync         loads the divider (section 3.2 of the       unaffected. With the core in reset too,
                 specification)                              every pulse loads the divider, and one
                                                             sampled at edge R-1 or later ends the
                                                             wait (section 4.2 of the specification)
trace_*          trace_tvalid low from the first clk_q       unaffected
                 edge after the fall, trace_tready ignored
                 (section 4.1)
apb_*            unaffected, SNAPSHOT ends with PSLVERR      apb_pready low, no access takes effect
===============  ==========================================  ==========================================

During presetn, and until the pclk synchronizer has released it two pclk edges after presetn is
sampled high, apb_pready is low. An access in its access phase then waits, and it completes after the
reset as if it had started then, so a write takes effect on top of the reset values. Whether an access
that completes in the pclk cycle in which presetn falls takes effect is free. A master may start an
access in the first pclk cycle after presetn rises, and that access completes normally.

presetn clears the active rules, so slots judged after the clk_h side is cleared hit nothing, while
records of slots already past the filter still leave the trace port. Which slots around the reset
still hit is free. A COMMIT or SNAPSHOT handshake in progress is abandoned on both sides.

A core reset does not affect APB accesses other than SNAPSHOT. A COMMIT during a core reset completes
normally, because the active rules and the core side of the handshake belong to the APB reset domain.

EXCL (1.2) belongs to the APB reset domain in the master and the active copy, like the other rule
fields, and presetn clears it in both. A core reset alone keeps it in both copies, so an exclude
rule stays an exclude rule through a core reset, and a COMMIT that meets a core reset loads EXCL with
the other fields.

ACCESS_ERR (1.3) belongs to the APB reset domain, and presetn clears it. A core reset alone keeps it,
and a SNAPSHOT that ends with apb_pslverr high during a core reset sets it.

----------------------
7 Requests that meet
----------------------

The cases in which requests meet on one address or resource, and their outcomes, are listed below.

==========================================  ============================================================
Requests                                    Outcome
==========================================  ============================================================
Acknowledge and replay at one clk_h edge    The acknowledge or accept acts first, then the replay
                                            (section 3.1).
Replay and first beat in one tap cycle      The replay acts first, and the beat is judged against the
                                            new X.
RX replay during a capture                  Decided by section 3.7. A match of the CAPTURING entry or an
                                            out-of-window replay aborts the capture, and S equal to X
                                            lets it continue.
Accept naming the flit being captured       Older flits released, the flit marked and released at its
                                            eighth beat (section 3.6).
Accept naming an overflowed flit            Every OUTSTANDING entry at or before it is released,
                                            and the accept counts as out of window (section 3.6).
Accept naming no entry after a core reset   Nothing released, unaccepted entries dropped and X
                                            unknown again, until an accept names an entry
                                            (section 3.3).
Repeated accept of a released number        Nothing released, counted as out of window (section 3.6).
Replay ahead of an earlier flit's accept    Not allowed at the port, requirement (c) of section 3.9.
Flit with all 16 entries in use             Overflow (section 3.4).
Several released flits, one read port       Read in release order, back to back.
More than four hits in one frame            Written four per clk_q cycle in delivered order while the
                                            read-out pauses (specification, section 5.2).
More than four hits, a mirror with three    Four hits written, the rest of the frame dropped and
or fewer free entries at the pause          counted (specification, sections 5.2 and 5.3).
decision
Release during a pause                      Read starts at the first clk_h edge that advances
                                            (section 3.8).
Replay, accept or overflow during a pause   Act on the capture side as without a pause. RELEASED
                                            entries wait and are never dropped (section 3.8).
Hit with 127 FIFO entries occupied          Drop mode (specification, section 5.4). A pause continues,
                                            and the FIFO drops what it delivers.
Core reset during a pause                   The pause and its frame are cleared with the core.
presetn or COMMIT during a pause            Slots that reach the compare after it, held ones
                                            included, are judged by the new rules.
Pending marker, frame with four hits        The marker waits for a frame with a free write slot
                                            (specification, section 5.5).
COMMIT during traffic                       Monotonic change at one clk_h edge, every slot judged by
                                            the old or the new rules with their vetoes (section 5.4).
Slot that matches include and exclude       Vetoed. No record and no drop, and only the exclude rules
rules (1.2)                                 that it matched count RULE_HITS (section 5.4).
COMMIT and SNAPSHOT, or two of either       They cannot overlap. Each write holds the bus until its
                                            handshake is acknowledged, and a COMMIT or SNAPSHOT write
                                            that finds either handshake not yet idle waits with
                                            apb_pready low until both are idle.
APB access during or across presetn         Waits and completes after the reset (section 6).
APB access across a core reset              Unaffected, except SNAPSHOT (section 5.5).
STATUS read straight after an error         The read returns ACCESS_ERR at 1 and clears it
access (1.3)                                (section 5.3).
Error access straight after a STATUS read   ACCESS_ERR is set at the end of the error access, after
(1.3)                                       the read has cleared it (section 5.3).
Error access ending as a STATUS read        Cannot occur on APB (section 5.3).
starts (1.3)
div_sync while the core waits               Loads the divider, also during presetn. A pulse from
                                            edge R-1 on ends the wait, and a later one before E
                                            moves E (specification, section 4.2).
div_sync after the core has left reset      No effect. Out of phase it sets DIV_SYNC_ERR (specification,
                                            section 3.2).
Core reset while trace_tvalid waits         The record can still be transferred at the first clk_q
                                            edge after rst_adp_n falls. trace_tvalid is low from
                                            that edge, and a record not transferred there is lost
                                            (section 4.1).
==========================================  ============================================================
