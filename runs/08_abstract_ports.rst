.. ------------------------------------------------------------------------------
.. 08_abstract_ports.rst    Abstract port timing at the divided-clock pins
.. ------------------------------------------------------------------------------

=====================
Abstract port timing
=====================

1 Run
=====

The hand-off views were built with ``make final handoff BUILD=build/handoff
THREADS=4 HANDOFF_LAYOUT_COMMIT=bf39dba`` from an export of commit bf39dba,
whose RTL, constraints and flow equal those of commit 7f12e9a. The routed DEF
has the SHA-256 f8b3f1e8...32478f that sign-off run S1 judged, so the views
come from the S1 layout. The mode list (func, shift and capture) was read from
the sign-off configuration of the checkout, where the capture mode and its SDC
were not yet committed.

Each corner was timed in three sessions of its own, with every clock
uncertainty set to zero so that only the block's own requirement is compared:

* the block as sign-off reads it (DEF, hand-off SPEF, the project's SDC with
  the sign-off helper),
* the block with the delivered SDC alone (hand-off netlist and SPEF, kit
  Liberty),
* the Liberty abstract as the only cell of a top, with the delivered func
  budgets on the top's ports, virtual clk_h and clk_q of two and four clk_adp
  periods, and the six lines of ``flit_tracer_top.sdc``.

2 Results
=========

The worst slack of each port group and the largest difference at any one
port are given in the table below. It was written by
``scripts/compare_ports.py``, and the check holds the abstract to the block
timed with the same budgets (the delivered SDC) within 5 ps.

.. include:: 08_abstract_ports_table.rst

The lines of the top put every rty and trace pin on its real edge relation.
Without them these pins read one clk_adp cycle (889 ps) too little setup
time, and no group now differs by more than 30 ps. The check still failed on
13 of 20 rows:

::

    FAIL SS rty_* (in, clk_h) setup: abstract differs by -17.7 ps at rty_tx_ack_seq[4]
    FAIL SS trace_tready (in, clk_q) setup: abstract differs by -25.8 ps at trace_tready
    FAIL SS flit outputs (clk_adp) setup: abstract differs by +29.7 ps at rx_out_data[126]
    FAIL FF flit outputs (clk_adp) hold: abstract differs by +15.9 ps at rx_out_data[126]
    abstract ports: FAIL, tolerance 5.0 ps, 13 failed

3 Causes
========

At the rty and trace_tready inputs the block with the delivered SDC reads
17.7 ps (clk_h) and 25.8 ps (clk_q) more slack than the abstract. These equal
the clock reconvergence credit that the timer gives between the divided clock's
path up to its gate and the capture register, which it keeps although the
delay carries -source_latency_included. The outside launch shares no clock
path with the block, so the abstract's figure is the right one here, and
against sign-off's own form the abstract is within 6.7 ps.

At the flit outputs the abstract reads 16 to 30 ps more slack than the block,
for setup and for hold, so its clock-to-output is too short by that much. The
difference is the same as the one between the late and the mean clock arrival
at the budget's reference register, which points at the model being written
from an SDC with reference pins. This is not yet proved. At FF it exceeds the
block's own hold margin (+5.5 ps in S1), so until it is mended the top must
add 16 ps of hold margin at the rx_out and tx_out pins.

The flit inputs and the trace outputs agree within 1.4 and 5.6 ps.

4 Resolved budgets
==================

The delivered SDC places each budget at the mean clock arrival. The project's
SDC places it at a register near the mean, whose late arrival the timer takes
for an input and whose early arrival it takes for hold. The delivered files
therefore read 21.1 ps (SS) and 11.8 ps (FF) more slack at the clk_adp inputs
and as much less at the clk_adp outputs, and up to 23.5 ps more at rty and
trace_tready, where the reconvergence credit above adds to it.

Without -source_latency_included, a delay against clk_h or clk_q also took the
divided clock's insertion up to its gate (103.7 ps late and 85.6 ps early at
SS for clk_h), so the rty budget moved by up to 109 ps. The generator now
marks every resolved delay.

5 Not checked
=============

* The shift and capture files read with every name matched, but check_setup
  in OpenSTA reports 10,040 unconstrained endpoints (the clk_h and clk_q
  registers and the trace outputs), because the divider gates' CLK to GCLK arc
  is disabled while their test enable is held at 1. These four reads fail.
* Only the func mode is compared, and only at SS and FF.
* The mean arrivals come from the hand-off's own extraction. S1's own figures
  at SS differ by at most 1.0 ps (clk_q).
* Which abstract arcs pass through a macro was not traced.
