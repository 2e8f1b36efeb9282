.. =====================================================================
.. margin-02.rst
.. Repair margins checked on the release 1.1 layouts
.. =====================================================================

==================================================================
margin-02: repair margins on the release 1.1 layouts
==================================================================

1 Comparison
============

The repair margins of release 1.1 were set in run record margin-01 from
the layouts of release 1.0 (run capelin-21). That record found that a
margin measured on one layout is no bound for the next. This run repeats
its comparison on the layouts of release 1.1 (run capelin-22, commit
``2c4f6c4``) and counts the repair cells of both releases.

Each level's final database of capelin-22 was timed against sign-off's
reports of the same build, in mode ``func``, one corner a session, with
the same script, windows and three sets of the flow's parasitics as
margin-01. The design, constraint and flow files of this checkout equal
those of commit ``2c4f6c4``. The commands were::

    make LEVEL=eq_lane correlate CORRELATE_SIDES_fast="max min" \
      CORRELATE_DB=RELEASE/eq_lane/orfs/results/ihp-sg13g2/eq_lane/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/eq_lane/timing/func CORRELATE_DIR=build/release11/eq_lane
    make LEVEL=capelin correlate CORRELATE_SIDES_fast="max min" LANE_VIEW=RELEASE/eq_lane \
      CORRELATE_DB=RELEASE/capelin/orfs/results/ihp-sg13g2/capelin/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/capelin/timing/func CORRELATE_DIR=build/release11/capelin

where ``RELEASE`` is the build folder of capelin-22. ``CORRELATE_SIDES_fast``
adds setup at the fast corner, which sign-off's reports of that corner
already hold, so the script is unchanged. The top's sessions ran with the
setting by which its stages aim their timing at sign-off's reading
(Capelin-MUD tools, section 4).

The same commands on the build folder of capelin-21 gave every figure of
the table in margin-01, section 2, unchanged. The extracted sessions on
capelin-22 reproduce the flow's final reports of that run to within 1 ps
(lane 0.233, 0.209 and 0.090 ns, top 0.615, 0.191 and 0.095 ns). Given
the lane's sign-off reports of capelin-22 against the lane's database of
capelin-21, the script failed as it should::

    correlation: FAIL: 5748 endpoints of sign-off not timed here, first u_recip.det_sum[32]$_DFF_P_/D

2 Correlation
=============

The distribution of the difference in capelin-22 is given below, in ns,
with the columns of margin-01. The difference is the flow's slack less
sign-off's, so a positive one is time that the flow counts and sign-off
does not. Endpoints near failing have a sign-off slack under 1.0 ns for
setup and under 0.3 ns for hold.

======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========
Level   Parasitics   Check      Near failing                          All endpoints
------- ------------ ---------- ------------------------------------- ----------------------
\       \            \          Count   Mean   Spread Worst 1% Worst  Mean   Spread Worst 1%
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========
eq_lane placement    setup slow 4,358   -0.080 0.033  -0.010   +0.338 -0.036 0.053  +0.102
eq_lane placement    hold slow  138     -0.009 0.008  +0.013   +0.016 +0.019 0.036  +0.104
eq_lane placement    hold fast  5,533   +0.004 0.012  +0.040   +0.077 +0.031 0.032  +0.105
eq_lane global route setup slow 4,358   -0.048 0.035  -0.004   +0.185 -0.029 0.047  +0.070
eq_lane global route hold slow  138     -0.006 0.007  +0.013   +0.014 +0.006 0.024  +0.064
eq_lane global route hold fast  5,533   +0.004 0.011  +0.034   +0.053 +0.019 0.021  +0.089
eq_lane extracted    setup slow 4,358   +0.043 0.015  +0.065   +0.282 +0.036 0.041  +0.166
eq_lane extracted    hold slow  138     0.000  0.003  +0.015   +0.017 -0.024 0.026  +0.009
eq_lane extracted    hold fast  5,533   +0.002 0.007  +0.016   +0.028 +0.004 0.011  +0.035
capelin placement    setup slow 111     -0.223 0.216  +0.199   +0.993 -0.168 0.296  +0.573
capelin placement    hold slow  65      -0.087 0.038  -0.007   -0.007 +0.132 0.241  +0.622
capelin placement    hold fast  9,531   +0.009 0.053  +0.296   +0.444 +0.147 0.208  +0.560
capelin global route setup slow 111     +0.219 0.174  +0.653   +1.061 +0.006 0.186  +0.696
capelin global route hold slow  65      -0.066 0.073  +0.050   +0.050 +0.002 0.126  +0.217
capelin global route hold fast  9,531   +0.006 0.024  +0.100   +0.235 +0.060 0.090  +0.237
capelin extracted    setup slow 111     +0.088 0.055  +0.309   +0.521 +0.093 0.088  +0.352
capelin extracted    hold slow  65      -0.042 0.010  -0.014   -0.014 -0.051 0.057  +0.054
capelin extracted    hold fast  9,531   +0.006 0.009  +0.046   +0.110 +0.003 0.026  +0.066
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========

The lane timed 12,518 endpoints on each side, and the top 24,929 for
setup and 24,926 for hold. Against capelin-21, the top has 111 setup
endpoints near failing instead of 233, and 65 hold endpoints near failing
at the slow corner instead of 11, all of them SRAM data inputs. The lane
has 138 hold endpoints near failing at the slow corner instead of 2.

In the lane the differences are close to those of capelin-21. At the top
the global route's estimate reads setup more optimistically than in
capelin-21 at the endpoints near failing. Among 111 endpoints the worst
1% is the second worst, and two endpoints lie above 0.56 ns::

    +1.061  flow 1.929  sign-off 0.868  u_hist_bank4.request_addr[8]$_DFF_P_/D
    +0.653  flow 1.179  sign-off 0.526  u_hist_bank0.rsp_data[10]$_DFF_P_/D

The second is the top's worst setup endpoint in sign-off (run record
capelin-22, section 4). Its path runs from the SRAM's data pin through
one load repair buffer (``max_cap11703``, a ``sg13g2_buf_1``) that drives
a long wire to the capture register, as in margin-01. Its three readings
are compared below.

=================================== ============ ============ ============
Figure                              Global route Extracted    Sign-off
=================================== ============ ============ ============
load of the buffer                  0.087 pF     0.165 pF     0.184 pF
buffer delay                        0.479 ns     0.830 ns     0.897 ns
slew at the register                0.555 ns     1.041 ns     1.168 ns
register setup time                 0.489 ns     0.568 ns     0.589 ns
capture clock after the SRAM clock  0.775 ns     0.652 ns     0.686 ns
slack                               1.179 ns     0.615 ns     0.526 ns
=================================== ============ ============ ============

The estimate gives the wire about half of its extracted load, as it did
for history bank 1 in capelin-21. The first endpoint ends a crossbar path
from ``u_xbar.ingress_full[3]`` to the address register of history bank
4, through eleven cells. Three of them are single-strength gates
(``_23064_``, ``_23850_`` and ``_28484_``) that drive long wires, which
the estimate loads with 0.078, 0.052 and 0.118 pF against 0.115, 0.069
and 0.171 pF in sign-off's parasitics. These three stages alone take
0.81 ns more in sign-off's parasitics than in the estimate. The flow's
own extraction reads this endpoint 0.521 ns better than sign-off, the
most of any endpoint near failing.

The sign-off column above is taken from sign-off's setup report of
capelin-22. The loads and delays of the crossbar path in sign-off's
parasitics come from timing the final database of capelin-22 in the
flow's timer with sign-off's parasitics of the slow corner. That session
gave sign-off's slack at both endpoints to within 2 ps (0.526 and 0.867
ns, against 0.526 and 0.868 ns), so the differences lie in the
parasitics and not in the timer.

For hold at the fast corner, 2.9% of the endpoints near failing (about
275 of 9,531) are read by the global route's estimate more than 0.06 ns
better than by sign-off, against 75 of 10,707 in capelin-21. They are
crossbar registers (75), SRAM data inputs of history banks 6, 1 and 4
(73), the collector (48) and the ingress (20), with the rest spread over
the top. The five worst are::

    +0.235  flow 0.510  sign-off 0.275  u_lane2/scan_in[0]
    +0.196  flow 0.391  sign-off 0.194  u_hist_bank6.u_sram.u_macro/A_DIN[15]
    +0.179  flow 0.375  sign-off 0.196  u_hist_bank6.u_sram.u_macro/A_DIN[40]
    +0.177  flow 0.370  sign-off 0.193  u_hist_bank6.u_sram.u_macro/A_DIN[16]
    +0.168  flow 0.390  sign-off 0.222  u_hist_bank6.u_sram.u_macro/A_DIN[20]

The placement estimate reads hold at the fast corner up to 0.44 ns
better than sign-off, on the crossbar's ingress registers
(``u_xbar.g_ingress[0].entry_addr[7]`` and others), against 0.32 ns on
the crossbar's scan enable pins in capelin-21.

3 Margins
=========

The margins of release 1.1 are held below against the worst 1% of the
difference among endpoints near failing, in the parasitics of the last
repair that each setting governs, at the worse corner. The rule of
margin-01 (rounded up to 10 ps, never below zero) gives the last column.

======================== ======= ========= ============ ============ ======= ==========
Setting                  Level   Set (ns)  capelin-21   capelin-22   Covers  Rule gives
======================== ======= ========= ============ ============ ======= ==========
``SETUP_SLACK_MARGIN``   eq_lane 0.01      +0.006       -0.004       yes     0
``HOLD_SLACK_MARGIN``    eq_lane 0.06      +0.058       +0.034       yes     0.04
``SETUP_SLACK_MARGIN``   capelin 0.56      +0.555       +0.653       no      0.66
``HOLD_SLACK_MARGIN``    capelin 0.06      +0.052       +0.100       no      0.10
routed repair, setup     capelin 0.31      +0.301       +0.309       yes     0.31
routed repair, hold      capelin 0.05      +0.046       +0.046       yes     0.05
======================== ======= ========= ============ ============ ======= ==========

The setup margins are taken at the slow corner and the hold margins at
the fast one, which is the worse corner at every level. Both margins of
the top's repairs before routing no longer cover the worst 1% on the
layouts of release 1.1. The setup margin of 0.56 ns falls 0.093 ns
short, and the hold margin of 0.06 ns 0.040 ns short. The routed repair's
setup margin covers its worst 1% with 1 ps to spare, and the lane's
margins cover theirs. No margin was changed by this run.

Sign-off still passes with these margins (+0.526 ns of setup and
+0.082 ns of hold at the top in capelin-22). The two setup endpoints
above the margin were read at 1.179 and 1.929 ns by the estimate, so
the repair at global routing did not work on them, and the routed repair
read them at 0.615 and 1.389 ns, above its margin. Their sign-off slack
therefore does not rest on the margin. For hold, the routed repair,
whose margin covers the worst 1% of its parasitics, added 154 hold cells
where that of capelin-21 added 1 (section 5), and sign-off's hold passes.
Against the build of commit ``95a1b13`` in margin-01, section 5, the
worst 1% at global routing fell from +0.889 to +0.653 ns for setup and
from +0.110 to +0.100 ns for hold.
The figures of both release layouts confirm margin-01's finding that the
comparison should be run again on each release build.

4 Setup at the fast corner
==========================

Setup at the fast corner was compared on both releases. No endpoint of
either level has a sign-off setup slack under 1.0 ns at that corner. The
least is 1.312 ns in the lane (1.360 ns in capelin-21) and 2.922 ns at
the top, at ``scan_out[6]`` (3.097 ns in capelin-21). So setup at the fast
corner has no endpoint near failing and binds no margin. The distribution
over all endpoints is given below, in ns.

======= ============ ====== ======== ====== ====== ======== ======
Level   Parasitics   capelin-21             capelin-22
------- ------------ ---------------------- ----------------------
\       \            Mean   Worst 1% Worst  Mean   Worst 1% Worst
======= ============ ====== ======== ====== ====== ======== ======
eq_lane placement    -0.059 +0.004   +0.026 -0.054 +0.004   +0.022
eq_lane global route -0.044 +0.002   +0.034 -0.042 +0.009   +0.028
eq_lane extracted    -0.012 +0.019   +0.024 -0.010 +0.014   +0.021
capelin placement    -0.204 +0.326   +0.755 -0.213 +0.263   +0.750
capelin global route -0.102 +0.144   +0.451 -0.091 +0.114   +0.375
capelin extracted    -0.023 +0.039   +0.142 -0.006 +0.089   +0.119
======= ============ ====== ======== ====== ====== ======== ======

5 Repair cells
==============

The repair cells of each level are counted below in the final netlists
of capelin-21 and capelin-22, by the names that each repair gives its
cells, with delay cells in brackets. The script's count in the final
databases gives the same figures. The groups are those of margin-01,
section 4, with the buffers that the routed repair adds after loaded
delay cells as a sixth row.

=============================== ============= ============= ============= =============
Cells                           eq_lane 1.0   eq_lane 1.1   capelin 1.0   capelin 1.1
=============================== ============= ============= ============= =============
setup buffers and inverters     2,405         2,293         4,074         3,410 (1)
gates rewritten for setup       48            0             630           979
design repair buffers           416           371           5,053 (3)     4,340 (2)
hold cells                      0             1             1,774 (1,072) 2,321 (1,495)
port buffers                    302           303           290 (2)       290
buffers after delay cells       0             0             0             0
placed cells, macros aside      20,338        18,569        52,764        42,997
=============================== ============= ============= ============= =============

Both levels have fewer setup buffers and design repair buffers in
release 1.1. The top of release 1.1 also holds 1,462 planned repeaters
on the deal bus and 462 SRAM tie cells, which no repair adds and no row
counts, and one buffer that the routed repair put on a wire for slew
(``wire26714``), whose name falls in no group.

The top's hold cells rose from 1,774 to 2,321 although the hold margin
fell from 0.1 to 0.06 ns. The flow's logs of each build split them by
repair, as listed below.

=============================== ============= =============
Hold cells added                capelin 1.0   capelin 1.1
=============================== ============= =============
repair after the clock tree     1,412         1,581
repair at global routing        362           586
routed repair                   1             154
=============================== ============= =============

The final netlist of capelin-21 holds one hold cell fewer than these add
up to. Each hold cell was traced in the final netlist, through other
hold cells, back to the net that it delays and forward to the cells that
it feeds. In capelin-22, 457 hold
cells in 294 chains sit on the lanes' request outputs (``hreq_wdata``,
``hreq_addr`` and ``hreq_write``) before the crossbar, against 10 in
capelin-21. The cells before SRAM inputs rose from 1,164 to 1,408, and
those before the IDFT's registers fell from 102 to 8. The lane's timing
view of release 1.1 gives these pins a later clock-to-output at the fast
corner (0.76 against 0.62 ns on ``hreq_wdata[0]``, at the least load and
slew), while the top feeds the lanes' clock earlier (run record
capelin-22, section 3). The cause of the added cells was not found in
this run.

6 Not run
=========

No layout was built and no sign-off run was made. The sign-off reports
and final databases of capelin-21 and capelin-22 were taken as those
builds left them. No margin was changed, so whether margins of 0.66 and
0.10 ns at the top would change sign-off's slack, the cell count or the
power is unknown. Mode ``shift`` and the typical corner were not
compared, because the flow times neither. The load margin
(``CAP_MARGIN``) was not compared. The worst 1% among the top's 111
setup endpoints near failing is a single endpoint, so that figure moves
with one path. The source of the top's added hold cells on the lanes'
request outputs was not diagnosed.
