.. ------------------------------------------------------------------------------
.. 01_macro_pin_access.rst    Router faults at the macro pin edges
.. ------------------------------------------------------------------------------

====================================
Router faults at the macro pin edges
====================================

1 Runs
======

The first three detailed routes of the block ran on 8 threads with the
stages of ``flow/``. Run A took the netlist at RULES = 8 and the placement
made before the clock tree stage existed. Runs B and C took the netlist at
RULES = 6 (50,592 cells) and were rebuilt from the floorplan. Each detailed
route took about one minute.

2 Failure
=========

Run A ended with 2,022 violations after six rounds, and the router gave up
with the lines below.

::

    [WARNING DRT-9910] 2022 violations are left after 6 rounds; this layout does not close.
    Violations left: 837 Metal Spacing on M4, 316 Lef58SpacingEndOfLine on M4,
    304 Lef58EolKeepOut on M4, 232 Short on M4, 160 Corner Spacing on M4, ...

Every violation lay within 0.1 um of the pin edge of one of six macros, and
the other six macros of the row were clean. Each ``fakeregfile_128x64`` pin
is an M4 square of 24 nm on the pin edge, with pins 144 nm apart, so the
router has to reach each pin from the channel and leave it on a vertical
layer.

The macros are placed on the site grid (54 nm), which shares no short period
with the M3 (36 nm) and M5 (48 nm) tracks, so each macro meets the tracks at
its own phase. In run A the failing macros were those whose pins an M3 track
crossed. Run B kept every pin off the M3 tracks and still failed at the two
trace FIFO macros of the east pair, with 742 violations:

::

    Violations left: 405 Metal Spacing on M4, 94 Lef58SpacingEndOfLine on M4, ...
      27 at ( 138.83 15.94 ) - ( 138.90 17.26 ): pins or wires hemmed in by obstructions or supply wires

3 Cause
=======

The phase of each macro against the first macro of its orientation, taken
modulo four sites (0.216 um, six M3 pitches), is listed in the table below
for the three runs. Every macro at phase 0 routed clean, and every other
macro failed. The M5 phase alone does not separate them, since it alternates
between macros that routed clean. Why the other phases fail inside the
router was not found.

=====  ==========  ==============================  ===============
Run    Macros      Phase against the first (um)    Pin edges with
                                                   violations
=====  ==========  ==============================  ===============
A      12          0 (6), 0.054 (6)                6
B      12          0 (10), 0.108 (1), 0.108 (1)    2
C      12          0 (12)                          0
=====  ==========  ==============================  ===============

4 Fix
=====

The floorplan now places every macro at the phase of the first macro of its
orientation on the grid of 0.216 um (``macro_x_grid``), moving it by at most
two sites, and stops if an M3 track still crosses a pin. The channels change
width by up to 0.1 um.

5 Result
========

The effect on the detailed route is shown in the table below.

===  =========  ==========  =================  ==============
Run  Netlist    Violations  Faulty pin edges   Detailed route
===  =========  ==========  =================  ==============
A    RULES = 8  2,022       6                  71 s
B    RULES = 6  742         2                  65 s (stage)
C    RULES = 6  0           0                  39 s
===  =========  ==========  =================  ==============

The router's own check after fill also found no violation in run C.

6 Not checked
=============

The rule rests on 36 macro placements in three runs. Other outlines or a
change of the power grid over the channels may bring other phases into play,
and the floorplan's check covers only the M3 tracks. Sign-off's routing, DRC
and LVS checks judge the result.
