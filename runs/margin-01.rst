.. =====================================================================
.. margin-01.rst
.. Repair margins from the flow's timing against sign-off's
.. =====================================================================

==================================================================
margin-01: repair margins measured against sign-off
==================================================================

1 Comparison
============

Release 1.0 repaired timing with blanket margins: 0.25 ns of setup and
0.1 ns of hold before routing at the top, 0.45 ns of setup on the routed
top, and 0.05 ns of hold in the lane. This run measures, endpoint by
endpoint, how far the flow's own timing of the release 1.0 layouts lies
from sign-off's, and sets every repair margin from that difference.

The layouts are those of capelin-21. Built again from commit ``89c05c0``,
whose design and flow files equal those of commit ``6ca1a8d``, both levels
gave final DEF files equal to those of capelin-21, so its sign-off reports
serve as the reference. Each level's final database was timed in mode ``func``, one corner a
session, with the flow's constraints read after the parasitics, as
sign-off reads them. Three sets of the flow's parasitics were used, one
for each repair.

================= =========================================================
Parasitics        Repair that sees them
================= =========================================================
placement         repair after the clock tree (both levels)
global route      repair at global routing (both levels), the last repair
                  that ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` set
extracted         repair of the routed top, and the flow's final report
================= =========================================================

Every endpoint that sign-off timed at that corner was taken with its
slack from sign-off's run of capelin-21. Setup counts output and recovery
checks, and hold counts output and removal checks. The difference is the
flow's slack less sign-off's, so a positive difference is time that the
flow counts and sign-off does not. The top's sessions ran with the
setting by which its stages aim their timing at sign-off's reading
(Capelin-MUD tools, section 4), so they read timing as its repairs did.
The extracted sessions reproduce the flow's final reports of capelin-21 to
within 1 ps (top 0.658, 0.225 and 0.105 ns).

The script is ``flow/common/correlate_timing.tcl``, run by::

    make LEVEL=eq_lane correlate CORRELATE_DB=RELEASE/eq_lane/orfs/results/ihp-sg13g2/eq_lane/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/eq_lane/timing/func CORRELATE_DIR=build/release10/eq_lane
    make LEVEL=capelin correlate LANE_VIEW=RELEASE/eq_lane CORRELATE_DB=RELEASE/capelin/orfs/results/ihp-sg13g2/capelin/base/6_final.odb \
      CORRELATE_SIGNOFF=RELEASE/signoff/capelin/timing/func CORRELATE_DIR=build/release10/capelin

where ``RELEASE`` is the build folder of capelin-21. Given the top's
sign-off reports against the lane's database, the script failed as it
should::

    correlation: FAIL: 49563 endpoints of sign-off not timed here, first u_acc_bank3.request_write$_DFF_PP0_/RESET_B

2 Correlation
=============

The distribution of the difference in capelin-21 is given below, in ns.
Endpoints near failing are those whose sign-off slack is under 1.0 ns
for setup and under 0.3 ns for hold, which are the endpoints that a
repair works on. The spread is the standard deviation, and the worst 1%
is the difference that only 1% of the endpoints exceed.

======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========
Level   Parasitics   Check      Near failing                          All endpoints
------- ------------ ---------- ------------------------------------- ----------------------
\       \            \          Count   Mean   Spread Worst 1% Worst  Mean   Spread Worst 1%
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========
eq_lane placement    setup slow 4,488   -0.087 0.029  +0.011   +0.302 -0.040 0.059  +0.108
eq_lane placement    hold slow  2       +0.003 0.006  +0.009   +0.009 +0.023 0.040  +0.102
eq_lane placement    hold fast  5,975   +0.006 0.015  +0.068   +0.089 +0.033 0.033  +0.120
eq_lane global route setup slow 4,488   -0.042 0.022  +0.006   +0.094 -0.028 0.043  +0.070
eq_lane global route hold slow  2       -0.002 0.007  +0.005   +0.005 +0.009 0.026  +0.080
eq_lane global route hold fast  5,975   +0.006 0.013  +0.058   +0.076 +0.020 0.024  +0.102
eq_lane extracted    setup slow 4,488   +0.043 0.014  +0.061   +0.287 +0.040 0.043  +0.175
eq_lane extracted    hold slow  2       +0.007 0.004  +0.011   +0.011 -0.025 0.027  +0.006
eq_lane extracted    hold fast  5,975   +0.003 0.006  +0.024   +0.029 +0.005 0.013  +0.043
capelin placement    setup slow 233     -0.123 0.166  +0.222   +0.275 -0.138 0.320  +0.734
capelin placement    hold slow  11      -0.014 0.012  +0.011   +0.011 +0.113 0.250  +0.660
capelin placement    hold fast  10,707  +0.010 0.037  +0.143   +0.321 +0.125 0.198  +0.535
capelin global route setup slow 233     +0.091 0.182  +0.555   +0.571 +0.020 0.214  +0.820
capelin global route hold slow  11      -0.024 0.012  -0.010   -0.010 +0.000 0.130  +0.242
capelin global route hold fast  10,707  +0.003 0.020  +0.052   +0.125 +0.061 0.101  +0.263
capelin extracted    setup slow 233     +0.092 0.046  +0.301   +0.309 +0.101 0.093  +0.380
capelin extracted    hold slow  11      -0.044 0.005  -0.037   -0.037 -0.048 0.056  +0.047
capelin extracted    hold fast  10,707  +0.006 0.009  +0.046   +0.074 +0.012 0.019  +0.062
======= ============ ========== ======= ====== ====== ======== ====== ====== ====== ========

The lane timed 12,470 endpoints on each side, and the top 24,787 for
setup and 24,784 for hold. Hold at the slow corner has so few endpoints
near failing that it binds no margin.

In the lane the flow's estimates read setup slightly worse than sign-off,
and hold at the fast corner up to 0.06 ns better. The flow's extraction
is nominal, while sign-off extracts the slow corner at 1.12 times the
capacitance, so it reads setup 0.04 ns better on average.

At the top the global route's estimate reads some SRAM read paths up to
0.57 ns better than sign-off. The five endpoints that it reads most
optimistically are all SRAM reads::

    +0.571  flow 1.268  sign-off 0.697  u_hist_bank1.rsp_data[45]$_DFF_P_/D
    +0.569  flow 1.270  sign-off 0.701  u_hist_bank1.rsp_data[54]$_DFF_P_/D
    +0.555  flow 1.261  sign-off 0.706  u_hist_bank1.rsp_data[52]$_DFF_P_/D
    +0.533  flow 1.279  sign-off 0.746  u_hist_bank1.rsp_data[53]$_DFF_P_/D
    +0.531  flow 1.088  sign-off 0.557  u_acc_bank5.rsp_data[61]$_DFF_P_/D

Each of these paths runs from the SRAM's data pin through one buffer that
drives a long wire to the capture register. On ``u_hist_bank1.rsp_data[45]``
the global route's estimate gives that wire 0.097 pF, against 0.182 pF in
the flow's extraction and 0.178 pF at nominal in sign-off's, which it
scales by 1.12 at the slow corner. The buffer takes 0.52 ns with a slew of
0.62 ns in the estimate, and 0.98 ns with a slew of 1.28 ns in sign-off,
where the register's setup time grows from 0.50 to 0.60 ns. The estimate
does not read every bank alike, since it reads the paths of history bank
5 up to 0.51 ns worse than sign-off. The placement estimate reads hold at
the fast corner up to 0.32 ns better than sign-off, on the scan enable
pins of crossbar registers.

3 Margins
=========

Each margin is the worst 1% of the difference among endpoints near
failing, in the parasitics of the last repair that the setting governs,
at the worse corner, rounded up to 10 ps and never below zero. The
margins before and after are listed below.

======================== ======= ======== ======== ==============================
Setting                  Level   1.0 (ns) Now (ns) Measured worst 1% (ns)
======================== ======= ======== ======== ==============================
``SETUP_SLACK_MARGIN``   eq_lane 0        0.01     +0.006, global route, slow
``HOLD_SLACK_MARGIN``    eq_lane 0.05     0.06     +0.058, global route, fast
``SETUP_SLACK_MARGIN``   capelin 0.25     0.56     +0.555, global route, slow
``HOLD_SLACK_MARGIN``    capelin 0.1      0.06     +0.052, global route, fast
routed repair, setup     capelin 0.45     0.31     +0.301, extracted, slow
routed repair, hold      capelin 0.05     0.05     +0.046, extracted, fast
======================== ======= ======== ======== ==============================

The repair after the clock tree takes the same two settings, although its
placement estimate differs from the global route's (worst 1% of 0.011 and
0.068 ns in the lane, 0.222 and 0.143 ns at the top). The repair at
global routing follows it on every endpoint, so the global route's
figures are those that must cover sign-off. The routed repair's margins
stand in the top's tool settings (Capelin-MUD tools, section 4).

The top's setup margin rises because of the SRAM read paths alone. A
margin that covers the reads of history bank 1 also has the repair work
on those of bank 5, which the estimate reads worse than sign-off. In the
final database of this run every SRAM read had 0.84 ns or more in the
global route's estimate, above the margin. The load margin of 20%
(``CAP_MARGIN``) is unchanged, because loads were not compared here.

4 Run
=====

``make top NUM_CORES=4`` rebuilt both levels from commit ``95a1b13``,
which holds the margins above. Sign-off's timing and electrical checks
then ran on each level::

    signoff run signoff/eq_lane.toml --only slack,electrical --out build/so_lane_e -D build=build
    signoff run signoff/capelin.toml --only slack,electrical --out build/so_top_e -D build=build \
      -D lane_report=build/so_lane_e/report.json

They printed::

    PASS  electrical   19 of 19 items passed, 57 s
    PASS  slack        42 of 42 items passed, 57 s
    figures: period_ns=8.333 setup_slack_ns=0.26823 hold_slack_ns=0.099177
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        48 of 48 items passed, 184 s
    figures: period_ns=8.333 setup_slack_ns=0.40267 hold_slack_ns=0.079427

The figures of capelin-21 and of this run are compared below. Flow timing
is the final report of each level, with the flow's extraction and both
corners in one session, and sign-off's is in mode ``func``.

=================================== ============= ============= ============= =============
Figure                              eq_lane 1.0   eq_lane now   capelin 1.0   capelin now
=================================== ============= ============= ============= =============
flow setup slack, slow              +0.323 ns     +0.274 ns     +0.658 ns     +0.528 ns
flow hold slack, slow               +0.246 ns     +0.255 ns     +0.225 ns     +0.202 ns
flow hold slack, fast               +0.097 ns     +0.100 ns     +0.105 ns     +0.092 ns
sign-off setup slack, slow          +0.289 ns     +0.268 ns     +0.552 ns     +0.403 ns
sign-off hold slack, slow           +0.244 ns     +0.246 ns     +0.271 ns     +0.236 ns
sign-off hold slack, fast           +0.093 ns     +0.099 ns     +0.111 ns     +0.079 ns
sign-off setup slack, shift, slow   +13.956 ns    +13.935 ns    +2.132 ns     +1.376 ns
placed cells, macros aside          20,338        20,305        52,764        51,517
cell area                           411,123 um2   414,032 um2   882,078 um2   860,296 um2
global route overflow (tracks)      1             7             0             0
router violations                   0             0             0             0
=================================== ============= ============= ============= =============

All levels together hold 51,517 + 4 x 20,305 = 132,737 placed cells,
against 134,116 in release 1.0. The top's worst setup paths at sign-off
are still SRAM reads, now of history bank 4 (0.403 to 0.479 ns), and its
worst hold path at the fast corner is a scan stitch in the IDFT, from
``u_idft.acc_old_i[0]`` to ``u_idft.acc_old_i[10]`` (0.079 ns). The
top's setup slack lies 0.149 ns under the figure of capelin-21 in
``runs/signoff.csv``, inside the 0.167 ns that the record check of a
release run allows.

The repair cells of each level are counted below, by the names that each
repair gives its cells. Setup repair adds buffers and inverters and
rewrites logic, design repair buffers for slew, load and fanout, and hold
repair adds delay cells and buffers. Delay cells are given in brackets.

=============================== ============= ============= ============= =============
Cells                           eq_lane 1.0   eq_lane now   capelin 1.0   capelin now
=============================== ============= ============= ============= =============
setup buffers and inverters     2,405         2,304         4,074         3,369
gates rewritten for setup       48            0             630           2,123
design repair buffers           416           465           5,053 (3)     4,978 (3)
hold cells                      0             0             1,774 (1,072) 869 (473)
port buffers                    302           303           290 (2)       289 (75)
=============================== ============= ============= ============= =============

The top holds 551 delay cells in all, against 1,077 in release 1.0, and
75 of its port buffers are now delay cells, against 2. The rewritten gates
replace logic rather than add to it.

5 Correlation after the change
==============================

The same comparison was run on this build, against the sign-off runs
``--only slack`` into ``build/so_lane`` and ``build/so_top``, whose slack
equals that above. The worst 1% among endpoints near failing moved as
listed below, in ns.

======= ============ ========== =========== ===========
Level   Parasitics   Check      capelin-21  margin-01
======= ============ ========== =========== ===========
eq_lane global route setup slow +0.006      +0.006
eq_lane global route hold fast  +0.058      +0.046
capelin global route setup slow +0.555      +0.889
capelin global route hold fast  +0.052      +0.110
capelin extracted    setup slow +0.301      +0.474
capelin extracted    hold fast  +0.046      +0.053
======= ============ ========== =========== ===========

At the top the difference follows the layout. The new worst endpoints are
the reads of history bank 4 and the data inputs of the collector's two
buffer SRAMs, and the margins taken from capelin-21 no longer cover the
worst 1% of this build. Sign-off's slack stays positive because the flow
read each of the five worst with 1.25 ns or more, far above the margin,
so their slack does not rest on it. A margin measured on one layout is
therefore no bound for the next, and the comparison should be run again
on each release build.

6 Not run
=========

Only sign-off's timing and electrical checks ran on the new build. Power
was not measured, so the effect of the margins on the workload power is
unknown. The flat timing across both levels, the pin-by-pin lane port
budgets, the clock report and the other checks of the project were not
run. Mode ``shift`` and the typical corner were not compared, because the
flow times neither, and setup at the fast corner was not compared. The
lane's global route left 7 tracks over capacity against 1 in release
1.0, which the detailed router cleared.
