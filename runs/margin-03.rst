.. =====================================================================
.. margin-03.rst
.. Repair margins checked on the release 1.2 layouts
.. =====================================================================

==================================================================
margin-03: repair margins on the release 1.2 layouts
==================================================================

1 Comparison
============

Release 1.2 adds the spare clusters to both levels and raises the top's
repair margins before routing to 0.66 ns of setup and 0.10 ns of hold,
the figures that the rule of margin-01 gave on the layouts of release
1.1 (run record margin-02). The routed repair keeps 0.31 and 0.05 ns, and
the lane 0.01 and 0.06 ns. This run repeats the comparison of margin-02
on the layouts of release 1.2 (run capelin-27, commit ``48fcadd``) and
counts the repair cells of releases 1.1 and 1.2.

Each level's final database of capelin-27 was timed against sign-off's
reports of the same build, in mode ``func``, one corner a session, with
the script, windows and parasitics of margin-02. The commands ran in a
checkout of commit ``47960f2``, whose correlation script, constraints
and flow settings equal those of ``48fcadd``::

    make LEVEL=eq_lane NUM_CORES=4 correlate CORRELATE_SIDES_fast="max min" \
      CORRELATE_DB=RELEASE/eq_lane/orfs/results/ihp-sg13g2/eq_lane/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/eq_lane/timing/func CORRELATE_DIR=build/release27/eq_lane
    make LEVEL=capelin NUM_CORES=4 correlate CORRELATE_SIDES_fast="max min" LANE_VIEW=RELEASE/eq_lane \
      CORRELATE_DB=RELEASE/capelin/orfs/results/ihp-sg13g2/capelin/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/capelin/timing/func CORRELATE_DIR=build/release27/capelin

where ``RELEASE`` is the build folder of capelin-27. The six sessions of
the lane took 8 s and those of the top 13 s. The extracted sessions
reproduce the flow's final reports of capelin-27 to within 1 ps (lane
0.293, 0.214 and 0.110 ns, top 0.543, 0.227 and 0.098 ns). The script was
not given a mismatched database again, since margin-01 and margin-02 saw
it fail on one.

The lane of capelin-27 is the lane of capelin-25 (commit ``2447063``):
its DEF, netlist and sign-off parasitics are equal byte for byte, so
every lane figure below is also that of capelin-25. The top is equal to
that of capelin-25 through detailed placement, by the checksums of the
flow's log, and differs from the clock tree on, where commit ``48fcadd``
clocks each lane pin later by a buffer.

The first version of this record measured capelin-25, which was not
released. Its margins before routing covered the worst 1% on the top
(0.640 ns of setup, 0.099 ns of hold) and the lane's hold, while the
routed repair's setup margin fell 0.054 ns short of +0.364 ns and the
lane's setup margin 0.035 ns short of +0.045 ns. Its worst setup in
sign-off (+0.302 ns, ``u_acc_bank3.rsp_data[53]``) ran through a load
buffer that its routed repair put after the SRAM output, which lost 0.138
to 0.147 ns on each of five SRAM reads against the candidate of commit
``c82c71e``. The columns of capelin-25 below keep its figures.

2 Correlation
=============

The distribution of the difference in capelin-27 is given below, in ns,
with the columns of margin-02. The difference is the flow's slack less
sign-off's, so a positive one is time that the flow counts and sign-off
does not. Endpoints near failing have a sign-off slack under 1.0 ns for
setup and under 0.3 ns for hold.

======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========
Level   Parasitics   Check      Near failing                          All endpoints
------- ------------ ---------- ------------------------------------- ----------------------
\       \            \          Count   Mean   Spread Worst 1% Worst  Mean   Spread Worst 1%
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========
eq_lane placement    setup slow 4,352   -0.040 0.036  +0.027   +0.065 -0.023 0.047  +0.121
eq_lane placement    hold slow  134     -0.009 0.009  +0.010   +0.016 +0.006 0.033  +0.090
eq_lane placement    hold fast  5,607   +0.004 0.015  +0.047   +0.089 +0.026 0.032  +0.103
eq_lane global route setup slow 4,352   +0.000 0.028  +0.045   +0.059 -0.010 0.039  +0.080
eq_lane global route hold slow  134     +0.003 0.009  +0.021   +0.024 -0.005 0.026  +0.067
eq_lane global route hold fast  5,607   +0.005 0.012  +0.042   +0.068 +0.014 0.023  +0.088
eq_lane extracted    setup slow 4,352   +0.051 0.014  +0.071   +0.079 +0.039 0.043  +0.168
eq_lane extracted    hold slow  134     0.000  0.004  +0.007   +0.008 -0.026 0.026  +0.007
eq_lane extracted    hold fast  5,607   +0.002 0.007  +0.014   +0.022 +0.003 0.012  +0.037
capelin placement    setup slow 99      -0.300 0.184  +0.056   +0.056 -0.171 0.309  +0.610
capelin placement    hold slow  27      +0.002 0.039  +0.138   +0.138 +0.133 0.243  +0.657
capelin placement    hold fast  9,804   +0.014 0.065  +0.370   +0.673 +0.139 0.198  +0.552
capelin global route setup slow 99      +0.074 0.170  +0.661   +0.661 +0.025 0.156  +0.622
capelin global route hold slow  27      -0.046 0.054  +0.140   +0.140 -0.022 0.099  +0.142
capelin global route hold fast  9,804   +0.005 0.023  +0.081   +0.243 +0.023 0.048  +0.139
capelin extracted    setup slow 99      +0.070 0.027  +0.165   +0.165 +0.088 0.084  +0.349
capelin extracted    hold slow  27      -0.038 0.023  +0.045   +0.045 -0.047 0.056  +0.079
capelin extracted    hold fast  9,804   +0.007 0.011  +0.058   +0.091 +0.001 0.032  +0.070
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========

The lane timed 12,533 endpoints on each side, and the top 24,965 for
setup and 24,962 for hold. The top has 99 setup endpoints near failing,
against 111 in capelin-22 and 215 in capelin-25, 27 hold endpoints near
failing at the slow corner, against 65 and 27, and 9,804 at the fast
corner, against 9,531 and 9,727.

In the lane, 4,115 of the 4,352 setup endpoints near failing are scan
enable pins, whose paths start at the port ``scan_en``. The global
route's estimate reads them up to 0.059 ns better than sign-off, and all
223 endpoints that it reads more than 0.03 ns better are such pins. The
worst 1% therefore rose from -0.004 ns in capelin-22 to +0.045 ns. The
five worst are::

    +0.059  flow 0.570  sign-off 0.511  u_mult0.product[2]$_DFF_P_/SCE
    +0.058  flow 0.571  sign-off 0.513  u_mult0.product[4]$_DFF_P_/SCE
    +0.058  flow 0.571  sign-off 0.513  u_mult0.product[3]$_DFF_P_/SCE
    +0.057  flow 0.572  sign-off 0.515  u_gram.pair_sum[15]$_DFF_P_/SCE
    +0.057  flow 0.562  sign-off 0.505  u_gram.pair_sum[17]$_DFF_P_/SCE

At the top the global route's estimate reads SRAM reads much better than
sign-off. With 99 endpoints near failing, the worst 1% is the worst
endpoint. The five worst are::

    +0.661  flow 1.085  sign-off 0.423  u_acc_bank5.rsp_data[58]$_DFF_P_/D
    +0.628  flow 1.116  sign-off 0.487  u_acc_bank5.rsp_data[52]$_DFF_P_/D
    +0.485  flow 1.337  sign-off 0.852  u_hist_bank0.rsp_data[22]$_DFF_P_/D
    +0.472  flow 1.335  sign-off 0.864  u_hist_bank0.rsp_data[29]$_DFF_P_/D
    +0.412  flow 1.140  sign-off 0.728  u_acc_bank5.rsp_data[60]$_DFF_P_/D

All five, and the next seven above 0.33 ns, are SRAM reads of
accumulator banks 5 and 7 and history banks 0 and 4. The crossbar
endpoints of history bank 6 that led in capelin-25 are read 0.486 ns
better (``request_wdata[34]``), with 1.380 ns in sign-off, so they are no
longer near failing. The flow's own extraction reads
``u_acc_bank5.rsp_data[58]`` at 0.543 ns, 0.120 ns better than sign-off.
The worst 1% of the extracted sessions, +0.165 ns, is
``u_idft.buf_addr[4]``.

For hold at the fast corner, 2.6% of the endpoints near failing (about
259 of 9,804) are read by the global route's estimate more than 0.06 ns
better than by sign-off, as in capelin-25. They are the ingress (85),
SRAM inputs (134, all data inputs but one address pin, most of them at
accumulator bank 5 and history banks 3 and 1), the crossbar (15) and 25
others. The worst is
``u_lane0/scan_in[0]``, read 0.243 ns better. The placement estimate
reads hold at the fast corner up to 0.673 ns better than sign-off, on the
entry registers of crossbar ingress 3, as in capelin-25.

3 Margins
=========

The margins of release 1.2 are held below against the worst 1% of the
difference among endpoints near failing, in the parasitics of the last
repair that each setting governs, at the worse corner. The rule of
margin-01 (rounded up to 10 ps, never below zero) gives the last column,
from capelin-27.

======================== ======= ======== ========== ========== ========== ========== ======= ==========
Setting                  Level   Set (ns) capelin-21 capelin-22 capelin-25 capelin-27 Covers  Rule gives
======================== ======= ======== ========== ========== ========== ========== ======= ==========
``SETUP_SLACK_MARGIN``   eq_lane 0.01     +0.006     -0.004     +0.045     +0.045     no      0.05
``HOLD_SLACK_MARGIN``    eq_lane 0.06     +0.058     +0.034     +0.042     +0.042     yes     0.05
``SETUP_SLACK_MARGIN``   capelin 0.66     +0.555     +0.653     +0.640     +0.661     no      0.67
``HOLD_SLACK_MARGIN``    capelin 0.10     +0.052     +0.100     +0.099     +0.081     yes     0.09
routed repair, setup     capelin 0.31     +0.301     +0.309     +0.364     +0.165     yes     0.17
routed repair, hold      capelin 0.05     +0.046     +0.046     +0.035     +0.058     no      0.06
======================== ======= ======== ========== ========== ========== ========== ======= ==========

The setup margins are taken at the slow corner and the hold margins at
the fast one. Three margins cover the worst 1% on the layouts of release
1.2: the top's hold margin before routing with 0.019 ns to spare, the
routed repair's setup margin with 0.145 ns and the lane's hold margin
with 0.018 ns. Three do not. The top's setup margin before routing,
0.66 ns, falls 0.001 ns short of +0.661 ns, the lane's setup margin of
0.01 ns falls 0.035 ns short of +0.045 ns, as in capelin-25, and the
routed repair's hold margin of 0.05 ns falls 0.008 ns short of
+0.058 ns. No margin was changed by this run.

Sign-off's slack does not rest on any shortfall. The top endpoint above
the setup margin, ``u_acc_bank5.rsp_data[58]``, is sign-off's worst
setup of the top at +0.423 ns. Its path runs from the SRAM's data pin
through ``max_cap12057``, a ``sg13g2_buf_1`` that drives 209 fF with a
slew of 1.32 ns at the slow corner. The global route's estimate read it
at 1.085 ns, above the margin, so the repair before routing did not work
on it, and the flow's extraction reads it at 0.543 ns, above the routed
margin of 0.31 ns. The routed repair found no SRAM output loaded past
88% of its limit (``SRAM outputs loaded past 0.0563 pF: 0``), so no load
buffer follows an SRAM in capelin-27. Of the top's hold endpoints near
failing, 124 are read by the flow's extraction more than 0.05 ns better
than by sign-off, most of them entry registers of crossbar ingress 3 (56)
and hold registers of the collector (55). Sign-off gives each of them
0.187 ns of hold or more at the fast corner.
The lane endpoints above its setup margin are scan enable pins with
0.5 ns or more in sign-off, and the lane's worst setup in sign-off is a
recovery path from ``rst_n`` (+0.261 ns).

4 Setup at the fast corner
==========================

No endpoint of either level has a sign-off setup slack under 1.0 ns at
the fast corner. The least is 1.329 ns in the lane, at a scan enable pin
of ``u_apply``, and 3.063 ns at the top, at ``out_data[23]``. So setup at
the fast corner binds no margin. The distribution over all endpoints is
given below, in ns.

======= ============ ====== ======== ====== ====== ======== ====== ====== ======== ======
Level   Parasitics   capelin-22             capelin-25             capelin-27
------- ------------ ---------------------- ---------------------- ----------------------
\       \            Mean   Worst 1% Worst  Mean   Worst 1% Worst  Mean   Worst 1% Worst
======= ============ ====== ======== ====== ====== ======== ====== ====== ======== ======
eq_lane placement    -0.054 +0.004   +0.022 -0.051 +0.004   +0.033 -0.051 +0.004   +0.033
eq_lane global route -0.042 +0.009   +0.028 -0.034 +0.016   +0.050 -0.034 +0.016   +0.050
eq_lane extracted    -0.010 +0.014   +0.021 -0.009 +0.021   +0.025 -0.009 +0.021   +0.025
capelin placement    -0.213 +0.263   +0.750 -0.200 +0.251   +0.620 -0.207 +0.266   +0.612
capelin global route -0.091 +0.114   +0.375 -0.054 +0.106   +0.479 -0.058 +0.103   +0.421
capelin extracted    -0.006 +0.089   +0.119 -0.009 +0.110   +0.130 -0.005 +0.126   +0.146
======= ============ ====== ======== ====== ====== ======== ====== ====== ======== ======

5 Repair cells
==============

The repair cells of each level are counted below in the final netlists
of capelin-22, capelin-25 and capelin-27, by the names that each repair
gives its cells, with delay cells in brackets, in the groups of
margin-02. The script's count in the final databases of capelin-27 gives
the same figures. The last row of groups holds the buffers that the
routed repair puts after loaded SRAM outputs. Placed cells are counted
in the final DEF as margin-02 counts them, without fill, decap and taps
and with the antenna diodes, so the spare cells and their diodes are
among them. The lane of release 1.2 is that of capelin-25.

================================ ============= ============= ============= ============= =============
Cells                            eq_lane 1.1   eq_lane 1.2   capelin 1.1   capelin-25    capelin 1.2
================================ ============= ============= ============= ============= =============
setup buffers and inverters      2,293         3,004         3,410 (1)     3,735         3,743
gates rewritten for setup        0             18            979           1,101         1,709
design repair buffers            371           332           4,340 (2)     4,614 (1)     3,820 (2)
hold cells                       1             0             2,321 (1,495) 2,131 (1,333) 2,292 (1,304)
port buffers                     303           303           290           289 (69)      288 (73)
buffers after delay cells, SRAMs 0             0             0             5             0
placed cells, macros aside       18,569        19,652        42,997        45,277        44,727
================================ ============= ============= ============= ============= =============

The lane of release 1.2 holds 711 more setup buffers than that of release
1.1. Its repair after the clock tree started from a worst setup slack of
-0.466 ns on 373 endpoints, the worst at the scan enable pin of the clock
gate of ``u_result``, against -0.114 ns on one endpoint in release 1.1,
and inserted 1,725 buffers where that of release 1.1 inserted 769. The
cause was not looked into here. Against capelin-25 the top rewrote 608
more gates for setup and holds 794 fewer design repair buffers, 161 more
hold cells and 550 fewer placed cells. Against release 1.1 it holds 333
more setup buffers, 730 more rewritten gates, 520 fewer design repair
buffers and 29 fewer hold cells. Of its port buffers, 73 are delay cells
on output ports, against none in release 1.1. The top also holds 1,478
planned repeaters on the deal bus and the four lane clock buffers, which
no row counts.

The flow's logs of each build split the top's hold cells by repair, as
listed below.

=============================== ============= ============= =============
Hold cells added                capelin 1.1   capelin-25    capelin 1.2
=============================== ============= ============= =============
repair after the clock tree     1,581         1,577         1,613
repair at global routing        586           541           679
routed repair                   154           14            12
=============================== ============= ============= =============

The final netlist of capelin-27 holds 12 hold cells fewer than these add
up to (2,292 against 2,304), where capelin-25 and capelin-21 held one
fewer, and the difference was not traced.

6 Not run
=========

No layout was built and no sign-off run was made for this record. The
sign-off reports and final databases of capelin-22, capelin-25 and
capelin-27 were taken as those builds left them. No margin was changed,
so whether the rule's margins would change sign-off's slack, the cell
count or the power is unknown. Mode ``shift`` and the typical corner were
not compared, because the flow times neither. The load margin
(``CAP_MARGIN``) was not compared. The top's worst 1% of setup before
routing rests on one endpoint among 99, and that of the routed hold on
98 among 9,804, so both figures move with a few paths. The cause of the
lane's added setup buffers and of the top's 608 added rewritten gates
was not diagnosed. Sign-off passed both levels of capelin-27, and the
project's checks and stricter antenna reading passed, so the layouts
compared here are signed off.
