.. ------------------------------------------------------------------------------
.. 15_abstract_ports_s4.rst    Hand-off build H2 of the S4 layout
.. ------------------------------------------------------------------------------

================================
Abstract port timing of run S4
================================

1 Run
=====

Hand-off build H2 was ``make handoff THREADS=4 HANDOFF_RUN_1125=S4 HANDOFF_RUN_1250=S4`` in the
clone of whole run S4, from 07:25:37 to 08:03:37 (38 minutes), one step at a time. The clone stood
at commit eae155c, whose RTL, constraints, flow and sign-off configurations equal those of 82ae805,
so make rebuilt nothing of the layout and the views come from S4's routed layout. H2 started after
both sign-off reports were written (grade 1250 at 06:45, grade 1125 at 07:23), while S4's own checks
ran on until 07:28. H2 reads nothing that those checks write.

The comparison of the abstract with the block is made as in the run record "Abstract port timing"
(release 1.0), now once at each grade. Every check of H2 passed::

    handoff: PASS, 16816 checks passed, 0 failed
    standalone sdc: PASS at grade 1125, 7 files, 0 faults
    abstract ports at grade 1125: PASS, tolerance 5.0 ps, 0 failed
    standalone sdc: PASS at grade 1250, 7 files, 0 faults
    abstract ports at grade 1250: PASS, tolerance 5.0 ps, 0 failed
    manifest: 20 views, layout judged by 1125:S4,1250:S4

2 Abstract against the block
============================

The worst port slack of each group, timed with every clock uncertainty at zero, is listed below in
ps, from the tables that ``scripts/compare_ports.py`` wrote for each grade. The differences are the
largest at any one port of the group. The hold rows and the differences against the project's SDC
are the same at both grades.

======  ========================  =====  ====  ==========  ==========  ====================  ==============
Corner  Ports                     Check  Bits  Delivered,  Delivered,  Abstract - delivered  Abstract -
                                               1125        1250        1125 / 1250           project SDC
======  ========================  =====  ====  ==========  ==========  ====================  ==============
SS      rty_* (in, clk_h)         setup  36    +759.5      +581.7      +0.2 / +0.2           +6.2
SS      rty_* (in, clk_h)         hold   36    +50.9       +50.9       -0.1 / -0.1           +6.0
SS      trace_tready (in, clk_q)  setup  1     +1609.4     +1253.8     +0.1 / +0.2           +0.8
SS      trace_tready (in, clk_q)  hold   1     +95.0       +95.0       +0.0 / +0.0           +1.0
SS      trace outputs (clk_q)     setup  258   +1748.9     +1393.3     -0.7 / -0.7           -23.2
SS      trace outputs (clk_q)     hold   258   +98.2       +98.2       +0.3 / +0.3           -23.1
SS      flit inputs (clk_adp)     setup  529   +235.3      +146.4      +0.3 / +0.3           +20.7
SS      flit inputs (clk_adp)     hold   529   +62.4       +62.4       +0.1 / +0.1           +20.4
SS      flit outputs (clk_adp)    setup  528   +206.4      +117.5      -0.6 / -0.6           -21.0
SS      flit outputs (clk_adp)    hold   528   +108.0      +108.0      -0.3 / -0.3           -20.6
FF      rty_* (in, clk_h)         setup  36    +856.4      +678.6      +0.2 / +0.2           +3.8
FF      rty_* (in, clk_h)         hold   36    +27.5       +27.5       -0.2 / -0.2           +3.6
FF      trace_tready (in, clk_q)  setup  1     +1851.2     +1495.5     -0.1 / -0.1           +0.7
FF      trace_tready (in, clk_q)  hold   1     +51.9       +51.9       +0.0 / +0.0           +0.8
FF      trace outputs (clk_q)     setup  258   +1945.7     +1590.0     -0.5 / -0.5           -13.7
FF      trace outputs (clk_q)     hold   258   +50.6       +50.6       -0.3 / -0.3           -13.5
FF      flit inputs (clk_adp)     setup  529   +349.8      +260.9      +0.2 / +0.2           +11.9
FF      flit inputs (clk_adp)     hold   529   +32.9       +32.9       -0.2 / -0.2           +11.8
FF      flit outputs (clk_adp)    setup  528   +338.7      +249.8      -0.5 / -0.5           -12.2
FF      flit outputs (clk_adp)    hold   528   +53.8       +53.8       -0.3 / -0.3           -12.1
======  ========================  =====  ====  ==========  ==========  ====================  ==============

The largest difference is 0.7 ps at both grades, at the trace outputs' setup at SS, against 3.4 ps
(trace_tready hold at SS) in the hand-off build of release 1.0. At the ports the delivered SDC reads
up to the amounts below away from the project's SDC, because its budgets sit at the mean arrival::

    delivered sdc SS setup: largest difference from the block's own 22.5 ps
    delivered sdc SS hold: largest difference from the block's own 22.8 ps
    delivered sdc FF setup: largest difference from the block's own 13.2 ps
    delivered sdc FF hold: largest difference from the block's own 13.2 ps

3 Delivered SDC reads
=====================

Every delivered file read clean in a fresh session. The worst slack of each read, with the files' own
uncertainties, is listed below. Shift and capture have no clock of the grade, and their files of the
two grades differ only in the comments that name the grade.

=======  ======  ===========  ==========  ==========  ==========  ======================
Mode     Corner  check_setup  Setup 1125  Setup 1250  Hold, both  Held enables set to 0
=======  ======  ===========  ==========  ==========  ==========  ======================
func     SS      clean        +130.0 ps   +41.1 ps    +24.5 ps    none
func     FF      clean        +311.7 ps   +222.8 ps   +6.2 ps     none
shift    SS      clean        +5068.7 ps  +5068.7 ps  +24.5 ps    9
shift    FF      clean        +5457.5 ps  +5457.5 ps  +6.2 ps     9
capture  SS      clean        +5068.7 ps  +5068.7 ps  +24.5 ps    2
capture  FF      clean        +5457.5 ps  +5457.5 ps  +6.2 ps     2
=======  ======  ===========  ==========  ==========  ==========  ======================

The func setup at SS is 8.9 ps below sign-off's at both grades (+50.0 and +138.9 ps in S4). An
exploratory timing session (OpenSTA, one thread) read the delivered func_SS.sdc of grade 1250 with
the hand-off netlist and SPEF and reported the worst path. It is the path that sign-off names worst,
from the RX mirror's release state to its entry state::

    Startpoint: u_rx_mirror.released[9]$_SDFF_PP0_
    Endpoint: u_rx_mirror.in_use[3]$_SDFF_PP0_
        290.2  290.2   clock network delay (propagated)
               982.0   data arrival time
        246.5 1046.5   clock network delay (propagated)
         27.2 1046.7   clock reconvergence pessimism
                41.1   slack (MET)

The delivered reads time the SPEF that the router extracts for the hand-off, while sign-off times an
extraction of its own, and the two files differ. The hold at FF reads 6.2 ps against 3.4 ps in
sign-off.

4 Abstract and manifest
=======================

The Liberty views delivered are those written at grade 1125. Those written at grade 1250 hold the
same arcs and differ in the minimum_period of clk_adp alone::

    liberty grades: slow at 1250 agrees with 1125 within 0.01, 2 numbers differ, the largest by 0.00019 (clk_adp minimum_period)
    liberty grades: fast at 1250 agrees with 1125 within 0.01, 2 numbers differ, the largest by 0.0001 (clk_adp minimum_period)

The figures of the delivered abstract are listed below.

=====================================  ==========================  ==========================
Figure                                 SS                          FF
=====================================  ==========================  ==========================
minimum_period of clk_adp              762.19 ps                   433.82 ps
minimum_period of pclk                 1251.70 ps                  821.18 ps
clk_adp clock tree path, rise          240.4 to 308.0 ps           147.7 to 194.6 ps
Flit clock-to-output arcs              402.0 to 508.2 ps           234.6 to 294.4 ps
=====================================  ==========================  ==========================

The minimum_period of clk_adp at SS is 37.8 ps below the 800.0 ps of grade 1250. The clock tree
path is given from the min_clock_tree_path arc at the smallest input slew to the max_clock_tree_path
arc at the largest.

The manifest names run S4 for both grades, because each grade's report holds the SHA-256 of the
layout's DEF and times clk_adp at the grade's period::

    # Grade 1125 (clk_adp 888.9 ps): run S4 judged a DEF with the same SHA-256 (build/signoff/flit_tracer/report.json).
    # Grade 1250 (clk_adp 800.0 ps): run S4 judged a DEF with the same SHA-256 (build/signoff/flit_tracer_1250/report.json).

It lists 20 views: the seven of the layout with run 1125:S4,1250:S4 and commit eae155c, the twelve
delivered SDC files with run S4 and the commits of their sources (3617c4d func, 0671e65 shift,
2f1d206 capture), and flit_tracer_top.sdc with no run, because no sign-off run reads it.

5 Not checked
=============

* The bad cases of the hand-off checks (``make handoff-cases``) were not run with H2.
* Only the func mode is compared with the abstract, and only at SS and FF.
* The 8.9 ps between the delivered func setup at SS and sign-off's was not split between the two
  extractions and the two timing sessions. The read at grade 1125 was not traced to its path.
* The worst hold path of the delivered reads at FF (+6.2 ps against +3.4 ps in sign-off) was not
  reported.
* The mean arrivals come from the hand-off's own extraction. S4's own figures at SS differ by at most
  2.1 ps (clk_q, 272.1 against 274.1 ps).
* The rx_out and tx_out error without the top's cell derate (up to 30 ps at SS and 16 ps at FF) was
  measured on the S1 layout only.
* Which abstract arcs pass through a macro was not traced.
* The flat timing of the block inside a top was not run.
