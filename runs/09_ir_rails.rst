.. ------------------------------------------------------------------------------
.. 09_ir_rails.rst    Static IR drop of the VDD and VSS rails
.. ------------------------------------------------------------------------------

=======================================
Static IR drop of the VDD and VSS rails
=======================================

1 Runs
======

Sign-off run S1 read a static drop of 2.04% on VDD and 2.84% on VSS, although
both rails share one grid script. The block draws its supply through the M9
straps, which are its supply pins, and about three quarters of the current
(104 mW of 136 mW) goes to the twelve macros in the south row.

Both layouts below were built from the netlist of RTL freeze (50,468 cells,
RULES = 6) with the fixed outline of commit f95764e, and they differ only in
the grid settings. Each was measured with the sign-off command's ir check
alone, with 4 jobs (about 10 minutes):

::

    signoff run signoff/flit_tracer.toml -j 4 --only ir -D build=BUILD --out BUILD/so_ir

The two layouts are listed in the table below.

======  ========================  =============================================
Layout  Folder                    Source
======  ========================  =============================================
Before  ``build/outline/before``  commit f95764e, M8 offset 2.0 um
After   ``build/outline/after``   commit f95764e with ``flow/settings.tcl`` of
                                  commit 6ff45c6, M8 offset 0.705 um
======  ========================  =============================================

The DEF of the layout before the change has the same SHA-256 as the one that
S1 signed off, so the fixed outline reproduces that layout exactly. Later
commits change the RTL, so neither layout is that of the current main branch.

2 Cause
=======

The grid gives no rail fewer pins, straps or vias. VSS has 15 straps on each
of M7, M8 and M9 against 14 for VDD, and four M5 straps over each macro
against three. With the macros' power set to zero in a scratch session, the
drop was 0.41% on VDD and 0.44% on VSS, so the difference lies on the path to
the macros.

A map of the drop by layer, from OpenROAD's grid analysis on the S1 database
with S1's instance power and only the macros loaded, put the step between M8
and M6. It is given in mV in the table below.

=====  ==========  ==========
Layer  VDD, worst  VSS, worst
=====  ==========  ==========
M8     0.5         0.2
M7     10.1        16.3
M6     12.9        18.2
M4     14.3        19.7
=====  ==========  ==========

The macros' current rises from their M5 straps to the M6 straps, runs along
M6 to an M7 strap and climbs M7 to the nearest M8 strap. The M7 straps are
0.288 um wide, about 1.4 ohm for each micron of length, so that last climb
costs most of the drop. With the M8 offset of 2.0 um no M6 strap lay under an
M8 strap of its net. The nearest VDD M6 strap ended 0.16 um short of its M8
strap, and the nearest VSS one 0.54 um short. In the solver's network the VSS
current entered the M7-M8 via array from its far end (y = 4.94 um), over
2.3 um of M7, where the VDD current had 0.3 um to climb. The current tables of
S1 (``ir/VSS.current.csv`` and ``ir/VDD.current.csv``) show it at the first
M7 strap of each net (layer, x and y of both ends in um, current in A):

::

    M7,4.0430,4.9400,M7,4.1600,2.6730,2.528e-03
    M7,9.4430,8.7800,M7,9.5600,8.4570,3.534e-03

Over the whole grid the currents of the VSS M7 segments add up to 0.461 A
against 0.309 A for VDD, a sign of the longer paths on M7. The worst macro was TX mirror bank 1 at
19.9 mV on VSS and TX mirror bank 0 at 14.3 mV on VDD.

3 Fix
=====

The M8 straps are now centred on the pair of M6 straps below them (offset
0.705 um, centres at 2.865 um plus multiples of 5.4 um). Each net's M6-M7 via
then lies 0.19 um from the centre of its M8 strap, inside the 1.6 um strap,
and the M7-M8 vias of both nets stand over their own M6-M7 vias. The lowest
VSS M8 strap reaches 0.095 um below the core edge, inside the die. Nothing
else in the grid changed.

Four straps of each net over every macro (macro strap offset 0.4 um in place
of 1.5 um) gave VDD a further 0.2 points in the scratch session. In the layout
it moved the placement, and global routing stopped with one gcell over
capacity on M4 at (30.8, 80.9) um. It was taken out again (commit 6ff45c6).

4 Results
=========

The figures of the two ir runs are compared in the table below.

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
Drop on VDD                       2.04% (14.3 mV)       1.75% (12.3 mV)
Drop on VSS                       2.84% (19.9 mV)       1.38% (9.7 mV)
Mean drop on VDD / VSS            1.26 / 2.28 mV        1.04 / 0.99 mV
Worst standard cell, VDD / VSS    5.5 / 10.8 mV         4.9 / 4.1 mV
Worst macro, VDD                  TX mirror bank 0      TX mirror bank 0
Worst macro, VSS                  TX mirror bank 1      TX mirror bank 2
Power at TT, workload run         136.1 mW              136.3 mW
ir check                          PASS                  PASS
================================  ====================  ====================

The lines of the solver's reports for the layout after the change are:

::

    Net              : VDD
    Worstcase IR drop: 1.23e-02 V
    Percentage drop  : 1.75 %
    Net              : VSS
    Worstcase IR drop: 9.65e-03 V
    Percentage drop  : 1.38 %

VDD is now the higher rail. Its worst macros are those with no VDD M7 strap
over them (TX mirror banks 0 and 3) and RX mirror bank 0 at the west edge,
where the first VDD M9 strap lies 9.2 um inside the die and the first VSS
strap 3.8 um. VDD also keeps three M5 straps over each macro against four for
VSS. Since the M7 straps fall at a different place on each macro, the two
rails are not expected to read the same.

5 Notes and items not checked
=============================

* The layout after the change was placed and routed anew. It has 61,149
  standard cells against 61,061, and 2.8% SLVT cells against 1.8%. Its setup
  slack at the slow corner is +153.9 ps and its hold slack at the fast corner
  +6.1 ps in the flow's own report. Sign-off timing was not run on it.
* The sign-off command's grid and routing checks passed on the layout after
  the change (``--only routing,grid``, folder ``build/outline/after/so_routing``).
  The DRC deck was not run on it, so the V6 and V7 cuts that now stack under
  the moved M8 straps are checked only by the router's checker.
* The layer map and the macro strap trial came from scratch OpenROAD sessions
  on the S1 database, with the grid rebuilt by the settings of each trial. They
  reproduced S1's figures within 0.02 points and are not sign-off figures.
* The drop is static, with ideal supplies at the M9 pins, and the macro power
  rests on the typical view and 4 mW a macro, as in S1.
