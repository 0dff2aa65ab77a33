.. ------------------------------------------------------------------------------
.. 12_mirror_placement.rst    Placement of the mirror logic in run S2
.. ------------------------------------------------------------------------------

=====================================
Placement of the mirror logic
=====================================

1 Measurement
=============

The layout of run S2 places the logic of each mirror east of its four macros. Its routed database
and its global placement were read for the positions and connections of both mirrors. The two agree
to within about 2 um, so the positions are set at global placement. The layout was also timed at
800 ps with the exploratory script (section 3). Every figure here is an estimate of the layout of
release 1.0, not of the final layout.

A mirror's logic is taken as its registers, which carry the instance name, and every synthesized
cell whose fanout, traced through logic to registers, reaches that mirror only. A cell whose fanout
reaches several units but whose fanin comes from the mirror alone is counted with it too. Scan
connections are left out, because the chains are stitched after global placement. The registers
fall into three groups:

* the data path: tap_beat, stage_data and write_data (768 flops)
* the stamp table: stage_stamp, the 16 words of entry_stamp, address_stamp and data_stamp
  (912 flops)
* the control: entry table, pointers, release, replay and read-out control (325 flops in RX, 293 in
  TX)

The positions are listed below as the mean x and y of the cell centres in um, with the standard
deviation in parentheses.

=========================  =====  =====================  =====  =====================
Group                      RX     RX position            TX     TX position
                           cells                         cells
=========================  =====  =====================  =====  =====================
Macros                     4      x 2.2 to 52.8,         4      x 53.8 to 104.4,
                                  y 2.2 to 35.8                 y 2.2 to 35.8
Data path registers        768    26 (18), 60 (14)       768    79 (16), 72 (11)
Data path logic            869    25 (15), 56 (14)       945    79 (15), 66 (14)
Control registers          325    109 (6), 129 (11)      293    115 (6), 102 (10)
Stamp table registers      912    127 (6), 115 (24)      912    143 (7), 88 (19)
Control and stamp logic    3,609  117 (11), 123 (19)     4,150  131 (15), 94 (16)
All registers              2,005  85 (49), 97 (35)       1,973  114 (32), 84 (19)
All registers and logic    6,483  95 (42), 106 (34)      7,068  119 (28), 87 (19)
=========================  =====  =====================  =====  =====================

Each mirror is two groups of cells, and the mean of all its cells lies between them. Only one of the
RX mirror's 2,005 registers lies within 10 um of their mean. The data path stands over its macros.
The control stands 82 um (RX) and 36 um (TX) east of the macros' centre and the stamp table 100 um
and 64 um east, both 50 to 95 um above the top of the macros. The tie cells of the write masks (256
per mirror) sit in the row band just above the macros.

Every signal pin of fakeregfile_128x64 is on M4 at the left edge of its LEF view (x 0 to 0.024 um).
Banks 0 and 2 are placed MY, which puts their pins on the east edge, and banks 1 and 3 R0, with the
pins on the west edge. The pins of each pair therefore face its 8 um channel, at x 10.5 to 18.5 and
36.4 to 44.4 for RX and at x 62.1 to 70.1 and 88.1 to 96.1 for TX. Along the pin edge the read data
take y 2.2 to 11.3 um, the write data 11.8 to 20.8, the read and write addresses 21.3 to 23.5, the
write masks 24.0 to 33.1 and the enables and clocks 33.6 to 34.0.

The connections of each mirror are listed below by the unit at their far end. Register pins are the
mirror's register inputs and outputs whose cone reaches that unit. Nets are all nets with a pin on
the mirror's cells or macros, with their half-perimeter wire length (HPWL) summed. A net that reaches
more than one other unit is counted once, under several units.

=================================  ======  =====  ======  ======  =====  ======
Far end                            RX      RX     RX      TX      TX     TX
                                   reg.    nets   HPWL    reg.    nets   HPWL
                                   pins           (mm)    pins           (mm)
=================================  ======  =====  ======  ======  =====  ======
Own macros, read data to gearbox   0       256    26.0    0       256    23.4
Own macros, write data             256     576    10.2    256     595    13.8
Own macros, addresses, enables     16      49     3.0     16      42     1.9
Own macros, write masks (tied)     0       256    2.3     0       256    2.3
Pass-through (tap)                 258     256    4.9     258     260    18.8
Retry interface                    30      413    2.0     27      413    1.6
Timestamp                          48      48     1.2     48      48     1.2
Record merge (pause, hold)         193     144    0.8     193     124    0.7
Gearbox (read side band)           60      119    0.5     60      120    0.4
Clock generator (phase)            107     1      0.0     104     1      0.0
Reset                              170     100    0.7     144     67     0.3
Counters (events)                  12      12     0.3     6       6      0.1
Other mirror and filters           24      -      -       24      -      -
Several units (reset, phase,       0       339    2.5     0       338    2.6
pause)
Inside the mirror                  0       4,797  22.4    0       5,416  20.5
=================================  ======  =====  ======  ======  =====  ======

The TX tap nets are the tx_out nets from TX stage 2 (x 90) to the west pins, so their length
belongs to the flit output. At the macro pins the eight write address and enable nets of the RX
mirror are 128 um long on average (153 um at most) and its nine read address and enable nets 110 um,
against 30 um for a write data net. For TX the figures are 97, 87 and 39 um.

2 Cause
=======

The placer puts each group next to the cells it shares the most pins with.

The data path has one input from the pass-through and one output to a write data pin for each of
its 256 bits, and only 24 outputs into the control and the stamp table (the sequence number). It
therefore stands between the tap and the channels. The RX tap is
RX stage 1 at the west edge (x 8), and the TX tap is TX stage 2, which the layout of run S2 places
at x 90, over the TX macros.

The stamp table takes 48 bits from the timestamp and gives 48 to the gearbox's timestamp registers,
and no stamp bit goes to the mirror macros. The timestamp (x 138) also writes 48 pins of the trace
FIFO macros in the east. The gearbox's timestamp registers (x 132 to 143) go on to the filters'
held timestamps and the record merge's first-half timestamps (x 133 to 143). The whole stamp chain
therefore sits in the east, and the table is drawn there with it. The control reaches 816 of the
table's register inputs, through the write enables and read selects.

The control drives the stamp table from 248 of its register outputs and compares the release
numbers of the retry interface (413 nets). It takes the pause and hold of the record merge on 81
register inputs (96 more hold the stamp table) and the phase of the clock generator on 59 (48 more
in the table), and it feeds the read side band of the gearbox. Towards its macros it has 16 register
outputs: seven write address bits, the write enable, seven read address bits and the read enable,
each fanning out to four macro pins. It therefore sits between the stamp table, the retry interface
and the record merge, and the macros pull it by 16 nets only. The retry interface's release
registers (mean x 101 for RX and 106 for TX) stand next to it, about 100 um from their own pins at
the west edge, for the same reason.

The read data run from the macros straight to the gearbox's registers, which spread over the width
of the die with the filters they feed (RX x 9 to 113). They pass none of the mirror's logic.

The specification's floorplan section places the mirrors' capture logic above their macros. In the
layout of run S2 only the data path is there.

3 Timing
========

The layout of run S2 was timed at 800 ps with the exploratory script at SS, with the parasitics of
run S2 and 4 threads. It reads as below:

::

    tns max -63.96
    worst slack max -14.84
    worst slack min 27.21

The worst path is not a mirror path. It runs from u_trace_fifo.used[3] to the write data of a trace
FIFO macro, through 701 ps of cells, 126 ps of them in one hold delay cell at the macro pin. At
566 endpoints the worst path has less than +75 ps of slack, within 90 ps of the worst, all of them on
clk_adp. 249 of these paths start or end in a mirror (84 RX, 165 TX). None of them starts or ends
at a mirror macro, none has a net on a mirror macro pin, and no other path of the 566 passes through
mirror cells. They are listed below by kind. The wire part is the sum of the net delays along the
data path, and the longest net is its routed length.

====================  ===  =========  ==========  ============  ========  ========  ==========
Kind                  Dir  Endpoints  Worst       Wire (ps)     Longest   Levels    Cells (ps)
                                      slack (ps)                net (um)
====================  ===  =========  ==========  ============  ========  ========  ==========
Release compare       RX   15         +12.2       3.1 to 9.2    38.8      17 to 22  656 to 720
Release compare       TX   16         +6.6        4.4 to 9.1    37.8      15 to 22  646 to 709
Entry state           RX   24         +20.5       4.5 to 6.3    16.9      17 to 19  662 to 719
Entry state           TX   32         +8.9        5.7 to 8.6    18.4      13 to 18  671 to 728
Pause decision        RX   3          +39.5       5.5 to 5.8    82.0      15 to 16  665 to 684
Pause decision        TX   3          +35.1       5.8 to 5.9    82.0      15 to 17  661 to 683
Table write enables   RX   42         +65.7       19.4 to 31.8  100.4     16 to 17  627 to 631
Table write enables   TX   114        +61.8       6.6 to 30.0   105.5     12 to 14  631 to 674
====================  ===  =========  ==========  ============  ========  ========  ==========

The release compare runs from the retry interface's release number to release_mask, the entry state
from in_use, released and replay_value to in_use, drop_seen and write_onehot, the pause decision from
the record merge and the RX filter to read_address_beat, and the table write enables from
replay_value and entry_seq to the enables of entry_stamp and entry_seq. Their longest nets lie
inside the control (10 to 39 um), inside the stamp table (its enable trees, up to 105 um in a
table 50 to 60 um tall) and in the record merge (the pause decision net, 82 um from x 76
to x 112, which feeds the read address registers of both mirrors). None reaches the macro row.

The worst path of each group through the mirror macros, and of the tap, is listed below. The nets
that the placement of the control lengthens are those of the addresses and enables, on paths with
360 to 475 ps of slack.

================================  ==========  ==========  =========  ===========
Group                             RX slack    TX slack    Wire (ps)  Longest
                                  (ps)        (ps)                   net (um)
================================  ==========  ==========  =========  ===========
write_data to write data pins     +460.1      +450.8      9 to 10    28 to 29
Write address and enable          +364.2      +474.7      52 to 60   104 to 107
Read address and enable           +377.8      +360.2      32 to 63   94 to 115
Read data to the gearbox          +370.0      +370.3      73 to 77   174 to 177
Pass-through to tap_beat          +555.9      +545.6      5          27 to 78
================================  ==========  ==========  =========  ===========

The mirrors' placement therefore lengthens no path within 90 ps of the critical one. The mirror
paths in that window are deep logic, 12 to 22 levels and 627 to 728 ps of cells against 3 to 32 ps
of wire.

4 Decision
==========

No region, fence or padding is proposed for the mirrors, and the placement of run S2 stays unguided.

A region over the macros would pull the control and the stamp table away from the units they serve
to gain wire on 16 nets with over 360 ps of slack. As an estimate, the control and stamp cells of
each mirror were shifted as one block onto the centre of its macros (x 27.5 for RX and 79.1 for TX,
y 75), and the HPWL of the nets that join them to other cells was summed again:

===========================================  =========  =========
Nets                                         RX (mm)    TX (mm)
===========================================  =========  =========
To the mirror macros, as placed              2.0        1.6
To the mirror macros, shifted                1.7        1.5
All nets to other cells, as placed           6.4        5.6
All nets to other cells, shifted             28.3       15.7
===========================================  =========  =========

Scan connections are left out of these sums. Shifting the control alone and leaving the stamp table
in place costs more (RX 10.2 to 100.3 mm), because the 816 enables and selects then span the die.
A block shift is not a placement, and the placer would spread the cells again, but the wire saved
at the macros is about 1% of the wire added (run S2 has 580.7 mm of routed wire in all). A region
would also stretch the pause decision net (+35.1 ps) and the stamp enable trees (+61.8 ps). The
mirror paths of the window gain from shorter logic, not from placement.

5 Not checked
=============

* Only setup at SS and 800 ps was examined. FF, hold beyond the worst SS figure and the 1.125 GHz
  grade were not read for this record.
* Only the worst path of each endpoint was listed. Other paths to the same endpoints were not.
* The wire part counts the net delays only. The load that a wire adds to its driver is in the cell
  delay and was not separated.
* The HPWL figures come from the pin positions of the database, not from routed lengths. The longest
  nets of the timed paths are routed lengths.
* The region estimate is a block shift of the cells. No placement with a region was run.
