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
on the layouts of release 1.2 (run capelin-25, commit ``2447063``) and
counts the repair cells of releases 1.1 and 1.2.

Each level's final database of capelin-25 was timed against sign-off's
reports of the same build, in mode ``func``, one corner a session, with
the script, windows and parasitics of margin-02. The commands ran in a
checkout of commit ``2447063``::

    make LEVEL=eq_lane NUM_CORES=4 correlate CORRELATE_SIDES_fast="max min" \
      CORRELATE_DB=RELEASE/eq_lane/orfs/results/ihp-sg13g2/eq_lane/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/eq_lane/timing/func CORRELATE_DIR=build/release12/eq_lane
    make LEVEL=capelin NUM_CORES=4 correlate CORRELATE_SIDES_fast="max min" LANE_VIEW=RELEASE/eq_lane \
      CORRELATE_DB=RELEASE/capelin/orfs/results/ihp-sg13g2/capelin/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/capelin/timing/func CORRELATE_DIR=build/release12/capelin

where ``RELEASE`` is the build folder of capelin-25. The six sessions of
the lane took 9 s and those of the top 14 s. The extracted sessions reproduce the flow's final reports of capelin-25 to
within 1 ps (lane 0.293, 0.214 and 0.110 ns, top 0.403, 0.224 and
0.104 ns). The script was not given a mismatched database again, since
margin-01 and margin-02 saw it fail on one.

2 Correlation
=============

The distribution of the difference in capelin-25 is given below, in ns,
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
capelin placement    setup slow 215     -0.296 0.301  +0.770   +1.170 -0.171 0.302  +0.622
capelin placement    hold slow  27      -0.007 0.016  +0.031   +0.031 +0.131 0.237  +0.666
capelin placement    hold fast  9,727   +0.013 0.057  +0.372   +0.675 +0.133 0.188  +0.541
capelin global route setup slow 215     +0.116 0.213  +0.640   +1.181 +0.032 0.159  +0.635
capelin global route hold slow  27      -0.045 0.012  -0.016   -0.016 -0.033 0.105  +0.216
capelin global route hold fast  9,727   +0.006 0.022  +0.099   +0.194 +0.017 0.052  +0.188
capelin extracted    setup slow 215     +0.073 0.071  +0.364   +0.499 +0.084 0.081  +0.351
capelin extracted    hold slow  27      -0.049 0.005  -0.043   -0.043 -0.045 0.053  +0.059
capelin extracted    hold fast  9,727   +0.007 0.009  +0.035   +0.105 +0.003 0.027  +0.058
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========

The lane timed 12,533 endpoints on each side, and the top 24,965 for
setup and 24,962 for hold. Against capelin-22, the top has 215 setup
endpoints near failing instead of 111, 27 hold endpoints near failing at
the slow corner instead of 65, and 9,727 at the fast corner instead of
9,531. The lane has 4,352, 134 and 5,607 instead of 4,358, 138 and 5,533.

In the lane, 4,115 of the 4,352 setup endpoints near failing are scan
enable pins, whose paths start at the port ``scan_en``. The global
route's estimate reads them up to 0.059 ns better than sign-off, and all
223 endpoints that it reads more than 0.03 ns better are such pins, in
``u_gram`` (73), ``u_mult0`` and ``u_mult1`` (71), ``u_ls`` (39) and
others. The worst 1% therefore rose from -0.004 ns in capelin-22 to
+0.045 ns. The five worst are::

    +0.059  flow 0.570  sign-off 0.511  u_mult0.product[2]$_DFF_P_/SCE
    +0.058  flow 0.571  sign-off 0.513  u_mult0.product[4]$_DFF_P_/SCE
    +0.058  flow 0.571  sign-off 0.513  u_mult0.product[3]$_DFF_P_/SCE
    +0.057  flow 0.572  sign-off 0.515  u_gram.pair_sum[15]$_DFF_P_/SCE
    +0.057  flow 0.562  sign-off 0.505  u_gram.pair_sum[17]$_DFF_P_/SCE

At the top the global route's estimate reads setup much as in
capelin-22. Among 215 endpoints near failing the worst 1% is the third
worst, and two endpoints lie above 0.9 ns::

    +1.181  flow 1.886  sign-off 0.705  u_hist_bank6.request_wdata[34]$_DFF_P_/D
    +0.973  flow 1.736  sign-off 0.763  u_hist_bank6.request_wdata[31]$_DFF_P_/D
    +0.640  flow 1.312  sign-off 0.671  u_hist_bank0.rsp_data[3]$_DFF_P_/D
    +0.589  flow 1.158  sign-off 0.569  u_acc_bank5.rsp_data[39]$_DFF_P_/D
    +0.581  flow 1.160  sign-off 0.578  u_acc_bank5.rsp_data[46]$_DFF_P_/D

The first two are crossbar paths from ``u_xbar.ingress_full[3]`` to the
write data register of history bank 6, the kind of path that margin-02
found at history bank 4. The other three are SRAM reads. The flow's own
extraction reads the same two crossbar endpoints 0.499 and 0.468 ns
better than sign-off, and ``u_combine.merged[38]`` 0.364 ns better, which
is the worst 1% of the extracted sessions.

For hold at the fast corner, 2.6% of the endpoints near failing (about
253 of 9,727) are read by the global route's estimate more than 0.06 ns
better than by sign-off, against 2.9% in capelin-22. They are the
ingress (83), SRAM data inputs of history banks 3, 1, 0, 2 and 6 (128),
the crossbar (19) and a few others. The worst is
``u_xbar.g_ingress[3].entry_wdata[17]``, read 0.194 ns better. The
placement estimate reads hold at the fast corner up to 0.675 ns better
than sign-off, on the entry registers of crossbar ingress 3, against
0.44 ns in capelin-22.

3 Margins
=========

The margins of release 1.2 are held below against the worst 1% of the
difference among endpoints near failing, in the parasitics of the last
repair that each setting governs, at the worse corner. The rule of
margin-01 (rounded up to 10 ps, never below zero) gives the last column.

======================== ======= ========= ========== ========== ========== ======= ==========
Setting                  Level   Set (ns)  capelin-21 capelin-22 capelin-25 Covers  Rule gives
======================== ======= ========= ========== ========== ========== ======= ==========
``SETUP_SLACK_MARGIN``   eq_lane 0.01      +0.006     -0.004     +0.045     no      0.05
``HOLD_SLACK_MARGIN``    eq_lane 0.06      +0.058     +0.034     +0.042     yes     0.05
``SETUP_SLACK_MARGIN``   capelin 0.66      +0.555     +0.653     +0.640     yes     0.64
``HOLD_SLACK_MARGIN``    capelin 0.10      +0.052     +0.100     +0.099     yes     0.10
routed repair, setup     capelin 0.31      +0.301     +0.309     +0.364     no      0.37
routed repair, hold      capelin 0.05      +0.046     +0.046     +0.035     yes     0.04
======================== ======= ========= ========== ========== ========== ======= ==========

The setup margins are taken at the slow corner and the hold margins at
the fast one. The top's margins before routing, 0.66 and 0.10 ns, cover
the worst 1% on the layouts of release 1.2, with 0.020 and 0.001 ns to
spare. The routed repair's hold margin covers its worst 1%. Two margins
do not: the routed repair's setup margin of 0.31 ns falls 0.054 ns short
of +0.364 ns, and the lane's setup margin of 0.01 ns falls 0.035 ns short
of +0.045 ns. No margin was changed by this run.

Sign-off's setup slack does not rest on either shortfall. The three top
endpoints above the routed margin were read by the flow's extraction at
1.262, 1.173 and 1.167 ns, far above 0.31 ns, so the routed repair did
not work on them, and sign-off reads them at 0.763, 0.705 and 0.803 ns.
The lane endpoints above its margin are scan enable pins with 0.5 ns or
more in sign-off, and the lane's worst setup in sign-off is a recovery
path from ``rst_n`` (+0.261 ns), which the estimate reads 0.039 ns worse.

The top's worst setup in sign-off, +0.302 ns at
``u_acc_bank3.rsp_data[53]``, is read 0.100 ns better by the flow's
extraction (0.403 ns) and 0.510 ns better by the global route's
estimate, so neither repair worked on it. Its path runs from the SRAM's
data pin through ``eco_load31996``, a ``sg13g2_buf_2`` that the routed
top gains after its repair for SRAM outputs loaded past 88% of their
64 fF limit, and then through the buffer ``rebuffer30663``, which drives
157 fF with a slew of 0.99 ns. Five SRAM outputs took such a buffer in
capelin-25. Against the candidate of commit ``c82c71e`` (run
capelin-24), which lacks that step, the five read paths lost 0.138 to
0.147 ns of setup in sign-off and no other endpoint moved by more than
1 ps, as listed below.

=================================== ============ ===============
Endpoint                            c82c71e (ns) capelin-25 (ns)
=================================== ============ ===============
``u_acc_bank3.rsp_data[53]``        +0.442       +0.302
``u_acc_bank3.rsp_data[44]``        +0.837       +0.691
``u_acc_bank5.rsp_data[62]``        +0.927       +0.780
``u_acc_bank7.rsp_data[29]``        +1.087       +0.940
``u_hist_bank7.rsp_data[15]``       +1.491       +1.352
=================================== ============ ===============

The flow's own worst setup fell from 0.532 to 0.400 ns in the same step,
and no repair follows it, so no margin covers these paths. Sign-off still
passes them.

4 Setup at the fast corner
==========================

No endpoint of either level has a sign-off setup slack under 1.0 ns at
the fast corner. The least is 1.329 ns in the lane, at a scan enable pin
of ``u_apply``, and 3.086 ns at the top, at ``out_scale[3]``. So setup at
the fast corner binds no margin. The distribution over all endpoints is
given below, in ns.

======= ============ ====== ======== ====== ====== ======== ======
Level   Parasitics   capelin-22             capelin-25
------- ------------ ---------------------- ----------------------
\       \            Mean   Worst 1% Worst  Mean   Worst 1% Worst
======= ============ ====== ======== ====== ====== ======== ======
eq_lane placement    -0.054 +0.004   +0.022 -0.051 +0.004   +0.033
eq_lane global route -0.042 +0.009   +0.028 -0.034 +0.016   +0.050
eq_lane extracted    -0.010 +0.014   +0.021 -0.009 +0.021   +0.025
capelin placement    -0.213 +0.263   +0.750 -0.200 +0.251   +0.620
capelin global route -0.091 +0.114   +0.375 -0.054 +0.106   +0.479
capelin extracted    -0.006 +0.089   +0.119 -0.009 +0.110   +0.130
======= ============ ====== ======== ====== ====== ======== ======

5 Repair cells
==============

The repair cells of each level are counted below in the final netlists
of capelin-22 and capelin-25, by the names that each repair gives its
cells, with delay cells in brackets, in the groups of margin-02. The
script's count in the final databases of capelin-25 gives the same
figures, and the count in the netlists of capelin-22 gives those of
margin-02. The last row of groups now also holds the buffers that the
routed repair puts after loaded SRAM outputs. Placed cells are counted
as margin-02 counts them, without fill, decap and taps and with the
antenna diodes, so the spare cells and their diodes are among them.

================================ ============= ============= ============= =============
Cells                            eq_lane 1.1   eq_lane 1.2   capelin 1.1   capelin 1.2
================================ ============= ============= ============= =============
setup buffers and inverters      2,293         3,004         3,410 (1)     3,735
gates rewritten for setup        0             18            979           1,101
design repair buffers            371           332           4,340 (2)     4,614 (1)
hold cells                       1             0             2,321 (1,495) 2,131 (1,333)
port buffers                     303           303           290           289 (69)
buffers after delay cells, SRAMs 0             0             0             5
placed cells, macros aside       18,569        19,652        42,997        45,277
================================ ============= ============= ============= =============

The lane of release 1.2 holds 711 more setup buffers. Its repair after
the clock tree started from a worst setup slack of -0.466 ns on 373
endpoints, the worst at the scan enable pin of the clock gate of
``u_result``, against
-0.114 ns on one endpoint in release 1.1, and inserted 1,725 buffers
where that of release 1.1 inserted 769. The cause was not looked into
here. The top has 325 more setup buffers and 274 more design repair
buffers, and 190 fewer hold cells. Of its port buffers, 69 are delay
cells on output ports, against none in release 1.1. The top also holds 1,478 planned
repeaters on the deal bus, against 1,462, which no row counts.

The flow's logs of each build split the top's hold cells by repair, as
listed below.

=============================== ============= =============
Hold cells added                capelin 1.1   capelin 1.2
=============================== ============= =============
repair after the clock tree     1,581         1,577
repair at global routing        586           541
routed repair                   154           14
=============================== ============= =============

The final netlist of capelin-25 holds one hold cell fewer than these add
up to, as that of capelin-21 did, and it was not traced. The routed
repair added 14 hold cells against 154 in release 1.1, with the hold
margin before routing raised from 0.06 to 0.10 ns.

6 Not run
=========

No layout was built and no sign-off run was made for this record. The
sign-off reports and final databases of capelin-22 and capelin-25, and
of the candidate of commit ``c82c71e`` for section 3, were taken as those
builds left them. No margin was changed, so whether the rule's margins
would change sign-off's slack, the cell count or the power is unknown.
Mode ``shift`` and the typical corner were not compared, because the
flow times neither. The load margin (``CAP_MARGIN``) was not compared.
The worst 1% among the top's 215 setup endpoints near failing is the
third worst, so that figure moves with a few paths. The cause of the
lane's added setup buffers was not diagnosed. The top's sign-off run of
capelin-25 failed its DRC item, because the deck was killed (signal 9),
so the layouts compared here are not signed off.
