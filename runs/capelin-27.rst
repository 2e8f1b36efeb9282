.. =====================================================================
.. capelin-27.rst
.. The run of release 1.2
.. =====================================================================

=====================================================================
capelin-27: the run of release 1.2
=====================================================================

1 Run
=====

Commit ``48fcadd`` is release 1.2. It is the candidate of run capelin-25
with each lane clock pin taken one buffer later at the top
(``flow/capelin/lane_clock.tcl``). ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a clean checkout and gave::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    checks: 30 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 1901 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

``signoff lock`` passed in the same checkout. The flat timing runs of the
checks gave::

    flat timing capelin func slow: setup 0.331 ns, hold 0.271 ns, setup budget 0.397 ns, hold budget 0.028 ns, PASS
    flat timing capelin func fast: hold 0.092 ns, hold budget 0.029 ns, PASS
    flat timing capelin shift slow: setup 2.608 ns, hold 0.271 ns, setup budget 1.964 ns, hold budget 0.028 ns, PASS
    flat timing capelin shift fast: hold 0.092 ns, hold budget 0.029 ns, PASS

The top has 44,727 placed cells, fill and taps aside, and all levels
123,335 with the four lanes of 19,652. The release runs and the hand-off
are in section 9.

2 Power
=======

2.1 Run
-------

Sign-off timed the workload case at the typical corner with activity from
a simulation without delays, as in runs capelin-22 and capelin-25, and
wrote the power of each instance of each level. The split of run record
capelin-25, section 2.1, was made again on these files, with every
instance named ``spare_*`` counted as a spare cell. It read the duty table
of the enable duty run of the same build, whose RTL and testbench equal
those of release 1.1::

    make power-split POWER_DIR=build/power-27 POWER_SIGNOFF=<capelin-27 build>/signoff \
      CHECK_NETLIST_capelin=<capelin-27 build>/capelin/final.v \
      CHECK_NETLIST_eq_lane=<capelin-27 build>/eq_lane/final.v

The duty run and the split printed::

    enable duty: 186 groups, gates and SRAMs counted in build/power/model.log, no gate open in every cycle, no SRAM enabled without an access, none open or enabled longer than in the baseline, PASS
    power split eq_lane: 94,157 instances, 10.19 mW against 10.19 mW in the file, 450 spare cells 26.32 uW, PASS
    power split capelin: 438,369 instances, 52.01 mW against 52.01 mW in the file, 1,080 spare cells 64.05 uW, PASS

The split script is that of run capelin-25, whose record shows it failing
on bad inputs, and it was not tried on bad inputs again.

2.2 Against release 1.1 and the target
--------------------------------------

The power of the top and of a lane is given below against release 1.1
(run capelin-22) and the candidate of run capelin-25, with the spares
apart. The chip counts the top once and the lane four times, as sign-off
does.

=================================== ============ ============ ============
Figure                              Release 1.1  capelin-25   Release 1.2
=================================== ============ ============ ============
top, cells of the top, mW           52.24        51.90        52.01
lane, mW                            10.32        10.19        10.19
chip, top and four lanes, mW        93.53        92.66        92.76
spare cells of the top, mW          --           0.064        0.064
spare cells of a lane, mW           --           0.026        0.026
spare cells of the chip, mW         --           0.169        0.169
=================================== ============ ============ ============

Sign-off of capelin-27 recorded 92.762 mW for the chip. The target for
release 1.2 is the power of release 1.1 plus the spares' own power plus
0.5 mW for a new placement, 93.53 + 0.17 + 0.5 = 94.20 mW. Release 1.2
draws 92.76 mW, 0.76 mW less than the 93.526 mW of release 1.1 and
1.44 mW under that target, so the target is met. The top draws 0.11 mW
more than in capelin-25, and the lane the same, because its layout is
that of capelin-25.

2.3 Power by kind
-----------------

Kinds are those of run record power-02, section 2, with the spare cells
added. The power of the top by kind is given below. The four lane
instances draw nothing in the file of the top, because each lane counts
with its run.

=========================== ======= ======= ======= ===== ===== =====
Kind                        Cells   Cells   Cells   mW    mW    mW
                            1.1     c-25    1.2     1.1   c-25  1.2
=========================== ======= ======= ======= ===== ===== =====
Registers                     7,405   7,405   7,405 20.82 20.55 20.56
Clock tree, trunk               625   1,073   1,077 10.17  9.95 10.00
Clock tree, gated sub-trees     934   1,023   1,023  0.73  0.75  0.75
Clock gates                      92      92      92  0.22  0.22  0.22
SRAMs                            18      18      18 12.29 12.29 12.29
Repair and port buffers      13,202  13,875  13,161  4.39  4.45  4.41
Hold delay cells              1,498   1,403   1,379  0.13  0.13  0.14
Antenna, tie, fill, decap   396,607 395,778 396,278  0.29  0.29  0.29
Logic                        16,586  16,653  16,852  3.19  3.22  3.29
Spare cells                      --   1,080   1,080    --  0.06  0.06
Lanes                             4       4       4  0.00  0.00  0.00
Total                       436,971 438,404 438,369 52.24 51.90 52.01
=========================== ======= ======= ======= ===== ===== =====

The trunk gains the four lane clock buffers of section 3.2. They are
``sg13g2_buf_8`` cells, each driving one lane clock pin, and draw 42.9 to
45.5 uW each, 0.176 mW together. Without them the trunk draws 9.82 mW,
0.13 mW less than in capelin-25. Against capelin-25 the logic draws
0.07 mW more with 199 more cells, the repair and port buffers 0.04 mW
less with 714 fewer, and the registers, hold cells and spares within
0.01 mW. The SRAMs draw the same 12.29 mW, since no SRAM enable changed.

The lane's split equals that of capelin-25 line for line (run record
capelin-25, section 2.3): 10.19 mW over 94,157 instances, 5.68 mW in the
registers, 1.52 mW in the trunk and 0.03 mW in the 450 spare cells.

2.4 Spare cells
---------------

The spares of both levels are given below by cell. None of them
switches in the workload.

================ ===== ======== ===== ========
Cell             Top   Top      Lane  Lane
                 cells uW       cells uW
================ ===== ======== ===== ========
``sdfrbpq_1``       12   63.911     5   26.264
``and2_2``         192    0.039    80    0.016
``buf_8``           48    0.038    20    0.016
``nand2_1``,       492    0.029   205    0.012
``nor2_1``,
``inv_1``,
``tielo``
other gates        240    0.035   100    0.015
``antennanp``       96    0.000    40    0.000
Total            1,080   64.053   450   26.323
================ ===== ======== ===== ========

The other gates are the OR2, MUX2, XOR2, AOI21 and OAI21 of each cluster.
The spare flip-flops draw 99.8% of the spares' power, almost all of it
internal power at the clock pin, 5.33 uW each at the top and 5.25 uW in
the lane. The gates, ties and diodes draw leakage only. The leaf buffers
that clock the spare flip-flops stay in the trunk, so their share of the
tree is not in the spare figures.

3 Clock arrival
===============

3.1 Registers and SRAMs
-----------------------

The clock report gives the gated and the ungated registers apart. Its
lines for the top at the slow corner in mode ``func`` are::

    clk  func slow  gated    registers   4357 pins  insertion  2.279 to  2.918 ns  mean  2.654 ns
    clk  func slow  ungated  registers   3060 pins  insertion  2.287 to  2.928 ns  mean  2.723 ns
    clk  func slow  all      registers   7417 pins  mean late arrival  2.683 ns
    clk  func slow  registers without derates  insertion  2.399 to  2.789 ns  spread  0.390 ns

The ungated registers include the 12 spare flip-flops. At the fast corner
the top's means are 1.129 and 1.154 ns. The lane's are those of
capelin-25, 1.353 and 1.301 ns at the slow corner and 0.570 and 0.546 ns
at the fast one. Gated and ungated registers of the top arrive 0.069 ns
apart at the slow corner, against 0.060 ns in capelin-25 and 0.03 ns in
release 1.1. The top's mean arrival moved from 2.651 ns in capelin-25 to
2.683 ns, against 2.701 ns in release 1.1.

The top's registers spread 0.390 ns without derates at the slow corner,
against the project's target of 0.3 ns, 0.379 ns in capelin-25 and
0.302 ns in release 1.1. The earliest is
``u_collect.u_records.g_word[1].entry[29]`` at 2.399 ns, and the latest
are ``u_collect.lane_res_ready[0]`` and the two stages of the reset
synchronizer at 2.789 ns. The spare flip-flops arrive between 2.407 and
2.682 ns, so the spread without them is the same 0.390 ns. The names and
the spread without the spares come from the clock report's script run
again with each register printed, which is not committed. The lane's
registers spread 0.186 ns, as in capelin-25.

Every SRAM clock leads the registers that drive its inputs by 0.944 to
1.194 ns and those that capture its outputs by 0.854 to 1.179 ns at the
slow corner (0.390 to 0.509 and 0.350 to 0.514 ns at the fast corner),
against 0.942 to 1.183 and 0.878 to 1.175 ns in capelin-25 and 0.991 to
1.109 and 0.961 to 1.044 ns in release 1.1. The worst hold at an SRAM
input is +0.100 ns at ``u_hist_bank7`` (``A_DIN[5]``) at the fast corner
in sign-off.

3.2 Lane clock pins
-------------------

After the tree is built, ``flow/capelin/lane_clock.tcl`` puts buffers
beside the driver of each lane's leaf until the lane's clock pin arrives
``LANE_CLOCK_SHIFT`` (0.18 ns) later, less half a buffer. The log of the
top's clock tree stage reads::

    lane clock: u_lane0 1 buffers, clock pin 1.401 to 1.547 ns
    lane clock: u_lane1 1 buffers, clock pin 1.403 to 1.552 ns
    lane clock: u_lane2 1 buffers, clock pin 1.398 to 1.543 ns
    lane clock: u_lane3 1 buffers, clock pin 1.397 to 1.547 ns
    lane clock: registers 2.702 to 2.844 ns after the edit

One ``sg13g2_buf_8`` moved each pin by 0.145 to 0.150 ns in the flow's
estimate. In sign-off's parasitics at the slow corner the four lane clock
pins arrive 1.076 to 1.229 ns after the source, against 0.909 to
1.072 ns in capelin-25. The mean clock arrival of each lane's registers
in flat timing is given below, in ns, with that of the top's registers
from the clock report.

=================== ============ ============ ============
Figure, slow corner Release 1.1  capelin-25   Release 1.2
=================== ============ ============ ============
``u_lane0``         2.532        2.295        2.496
``u_lane1``         2.405        2.295        2.496
``u_lane2``         2.626        2.385        2.539
``u_lane3``         2.618        2.276        2.532
mean of the lanes   2.545        2.313        2.516
top's registers     2.701        2.651        2.683
lanes ahead by      0.156        0.338        0.167
=================== ============ ============ ============

The lanes' registers again arrive about as far ahead of the top's as in
release 1.1. At the fast corner the lanes' means are 1.082 to 1.108 ns
and the top's 1.139 ns.

4 Worst paths
=============

4.1 Sign-off
------------

The five worst paths of each level in sign-off's reports are given below,
setup at the slow corner and hold at the fast one, in mode ``func``. They
are the worst endpoints of sign-off's endpoint tables, with recovery
among setup and removal among hold. A path that ends at a scan data pin
(``SCD``) is marked scan. The lane's paths are those of capelin-25.

============= ===== ======== ================================================
Level, check  Mode  Slack    Path
============= ===== ======== ================================================
lane setup    func  +0.261   ``rst_n`` to ``u_ls.stage_valid[3]``, recovery
lane setup    func  +0.262   ``rst_n`` to ``u_ls.stage_valid[4]``, recovery
lane setup    func  +0.278   ``rst_n`` to ``spare_gram0_flop_0``, recovery
lane setup    func  +0.296   ``hreq_ready`` to ``u_slots.dmrs_busy``
lane setup    func  +0.298   ``rst_n`` to ``spare_ls0_flop_0``, recovery
lane hold     func  +0.105   ``u_mult1.a_q[15]`` to ``u_mult1.b_q[14]``, scan
lane hold     func  +0.110   ``u_gram.g_acc[7].acc_q[14]`` to ``u_gram.g_acc[6].acc_q[14]``, scan
lane hold     func  +0.111   ``u_slots.g_slot[0].header_q[37]`` to ``u_slots.g_slot[1].refs_q[38]``, scan
lane hold     func  +0.112   ``u_slots.g_slot[0].header_q[25]`` to ``u_slots.g_slot[0].rx_low_q[61]``, scan
lane hold     func  +0.112   ``u_apply.g_data[0].part_q[3]`` to ``u_accept.beat_data[63]``, scan
top setup     func  +0.423   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[58]``
top setup     func  +0.487   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[52]``
top setup     func  +0.504   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[46]``
top setup     func  +0.728   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[60]``
top setup     func  +0.766   ``u_collect.queue_read[0]`` to ``u_idft.buf_addr[6]``
top hold      func  +0.092   ``u_combine.u_beats.g_word[3].entry[24]`` to ``u_acc_bank7.request_wdata[0]``, scan
top hold      func  +0.093   ``u_combine.u_beats.g_word[2].entry[26]`` to ``u_acc_bank7.request_wdata[3]``, scan
top hold      func  +0.100   ``u_hist_bank7.request_wdata[5]`` to ``u_hist_bank7`` SRAM
top hold      func  +0.103   ``u_combine.u_beats.g_word[3].entry[72]`` to ``u_acc_bank5.rsp_data[10]``, scan
top hold      func  +0.106   ``u_idft.v1_i[8]`` to ``u_idft.e1_q[9]``, scan
============= ===== ======== ================================================

The top's worst setup is +0.423 ns, against +0.526 ns in release 1.1 and
+0.302 ns in capelin-25. Its path runs from the SRAM's data pin through
``max_cap12057``, a ``sg13g2_buf_1`` that drives 209 fF with a slew of
1.32 ns. The three worst endpoints lost 0.248, 0.137 and 0.074 ns
against capelin-25 (+0.671, +0.624 and +0.578 ns there). No SRAM output of
capelin-27 was loaded past 88% of its limit after routing, so the routed
repair put no load buffer after an SRAM, and the paths of capelin-25
through such buffers are gone (run record margin-03, section 3). The
top's worst hold is +0.092 ns, against +0.082 ns in release 1.1 and
+0.094 ns in capelin-25.

The five worst of mode ``shift``, at the period of 40 ns of the scan
clock, are given below from the same tables.

============= ===== ========= ===============================================
Level, check  Mode  Slack     Path
============= ===== ========= ===============================================
lane setup    shift +13.928   ``rst_n`` to ``u_ls.stage_valid[3]``, recovery
lane setup    shift +13.929   ``rst_n`` to ``u_ls.stage_valid[4]``, recovery
lane setup    shift +13.945   ``rst_n`` to ``spare_gram0_flop_0``, recovery
lane setup    shift +13.963   ``hreq_ready`` to ``u_slots.dmrs_busy``
lane setup    shift +13.965   ``rst_n`` to ``spare_ls0_flop_0``, recovery
lane hold     shift +0.105    ``u_mult1.a_q[15]`` to ``u_mult1.b_q[14]``, scan
lane hold     shift +0.110    ``u_gram.g_acc[7].acc_q[14]`` to ``u_gram.g_acc[6].acc_q[14]``, scan
lane hold     shift +0.111    ``u_slots.g_slot[0].header_q[37]`` to ``u_slots.g_slot[1].refs_q[38]``, scan
lane hold     shift +0.112    ``u_slots.g_slot[0].header_q[25]`` to ``u_slots.g_slot[0].rx_low_q[61]``, scan
lane hold     shift +0.112    ``u_apply.g_data[0].part_q[3]`` to ``u_accept.beat_data[63]``, scan
top setup     shift +2.608    ``rst_n`` to ``spare_east2_flop_0``, recovery
top setup     shift +2.615    ``rst_n`` to ``spare_east6_flop_0``, recovery
top setup     shift +2.796    ``rst_n`` to ``u_idft.m_valid``, recovery
top setup     shift +2.798    ``rst_n`` to ``u_idft.o_row``, recovery
top setup     shift +3.064    ``rst_n`` to ``u_egress.head_word[43]``, recovery
top hold      shift +0.092    ``u_combine.u_beats.g_word[3].entry[24]`` to ``u_acc_bank7.request_wdata[0]``, scan
top hold      shift +0.093    ``u_combine.u_beats.g_word[2].entry[26]`` to ``u_acc_bank7.request_wdata[3]``, scan
top hold      shift +0.100    ``u_hist_bank7.request_wdata[5]`` to ``u_hist_bank7`` SRAM
top hold      shift +0.103    ``u_combine.u_beats.g_word[3].entry[72]`` to ``u_acc_bank5.rsp_data[10]``, scan
top hold      shift +0.106    ``u_idft.v1_i[8]`` to ``u_idft.e1_q[9]``, scan
============= ===== ========= ===============================================

The recovery paths of mode ``shift`` count against the maximum delay of
8.333 ns on ``rst_n``. The top's worst rose from +1.520 ns in capelin-25
(``u_egress.head_word[12]``) to +2.608 ns, at the reset pin of a spare
flip-flop of the east side. The holds of mode ``shift`` equal those of
mode ``func`` to the picosecond.

4.2 Flat timing
---------------

Flat timing across both levels (``make checks``) printed the five worst
paths of each path group and passed in every mode and corner::

    flat timing capelin func slow: setup 0.331 ns, hold 0.271 ns, setup budget 0.397 ns, hold budget 0.028 ns, PASS
    flat timing capelin func fast: hold 0.092 ns, hold budget 0.029 ns, PASS
    flat timing capelin shift slow: setup 2.608 ns, hold 0.271 ns, setup budget 1.964 ns, hold budget 0.028 ns, PASS
    flat timing capelin shift fast: hold 0.092 ns, hold budget 0.029 ns, PASS

The five worst of each mode and check are given below, setup at the slow
corner and hold at the fast one.

===== ======= ======== =======================================================
Mode  Check   Slack    Path
===== ======= ======== =======================================================
func  setup   +0.331   ``u_lane0/u_mult1.b_q[1]`` to ``u_lane0/u_mult1.product[29]``
func  setup   +0.331   ``u_lane1/u_mult1.b_q[1]`` to ``u_lane1/u_mult1.product[29]``
func  setup   +0.331   ``u_lane2/u_mult1.b_q[1]`` to ``u_lane2/u_mult1.product[29]``
func  setup   +0.331   ``u_lane3/u_mult1.b_q[1]`` to ``u_lane3/u_mult1.product[29]``
func  setup   +0.332   ``u_lane0/u_recip.det_sum[1]`` to ``u_lane0/u_recip.det_sum[32]``
func  hold    +0.092   ``u_combine.u_beats.g_word[3].entry[24]`` to ``u_acc_bank7.request_wdata[0]``
func  hold    +0.093   ``u_combine.u_beats.g_word[2].entry[26]`` to ``u_acc_bank7.request_wdata[3]``
func  hold    +0.101   ``u_hist_bank7.request_wdata[5]`` to ``u_hist_bank7`` SRAM
func  hold    +0.103   ``u_combine.u_beats.g_word[3].entry[72]`` to ``u_acc_bank5.rsp_data[10]``
func  hold    +0.105   ``u_lane2/u_mult1.a_q[15]`` to ``u_lane2/u_mult1.b_q[14]``
shift setup   +2.608   ``rst_n`` to ``spare_east2_flop_0``, recovery
shift setup   +2.615   ``rst_n`` to ``spare_east6_flop_0``, recovery
shift setup   +2.795   ``rst_n`` to ``u_idft.m_valid``, recovery
shift setup   +2.797   ``rst_n`` to ``u_idft.o_row``, recovery
shift setup   +3.064   ``rst_n`` to ``u_egress.head_word[43]``, recovery
shift hold    +0.092   ``u_combine.u_beats.g_word[3].entry[24]`` to ``u_acc_bank7.request_wdata[0]``
shift hold    +0.093   ``u_combine.u_beats.g_word[2].entry[26]`` to ``u_acc_bank7.request_wdata[3]``
shift hold    +0.101   ``u_hist_bank7.request_wdata[5]`` to ``u_hist_bank7`` SRAM
shift hold    +0.103   ``u_combine.u_beats.g_word[3].entry[72]`` to ``u_acc_bank5.rsp_data[10]``
shift hold    +0.105   ``u_lane2/u_mult1.a_q[15]`` to ``u_lane2/u_mult1.b_q[14]``
===== ======= ======== =======================================================

In the clock's own path group, the worst setup path of mode ``shift`` in
flat timing has +16.259 ns (``out_ready`` to ``u_egress.head_word[44]``).
The worst flat hold at the fast corner equals sign-off's (+0.092 ns), and
the input path of ``in_last`` that led the holds of flat timing in
capelin-25 (+0.055 ns) is no longer among the five worst.

4.3 Lane port budgets
---------------------

The pin-by-pin lane budgets passed in both modes and at both corners.
The worst pin of each lane, check and side at the slow corner in mode
``func`` is given below, with the top's share of the budget. The budgets
are 6.000 ns of setup on every pin, 0.100 ns of hold on an input and
0.000 ns on an output.

======= ====== ====== ================== ============ ===========
Lane    Check  Side   Worst pin          Top's share  Margin
======= ====== ====== ================== ============ ===========
u_lane0 setup  input  ``scan_en``        5.028 ns     0.972 ns
u_lane0 setup  output ``res_tag[8]``     5.520 ns     0.480 ns
u_lane0 hold   input  ``scan_in[0]``     0.472 ns     0.372 ns
u_lane0 hold   output ``hreq_wdata[62]`` 0.028 ns     0.028 ns
u_lane1 setup  input  ``scan_in[0]``     5.336 ns     0.664 ns
u_lane1 setup  output ``res_tag[10]``    4.706 ns     1.294 ns
u_lane1 hold   input  ``scan_in[2]``     0.696 ns     0.596 ns
u_lane1 hold   output ``hreq_wdata[59]`` 0.038 ns     0.038 ns
u_lane2 setup  input  ``scan_en``        5.120 ns     0.880 ns
u_lane2 setup  output ``res_tag[10]``    4.861 ns     1.139 ns
u_lane2 hold   input  ``scan_in[0]``     0.615 ns     0.515 ns
u_lane2 hold   output ``hreq_wdata[56]`` 0.149 ns     0.149 ns
u_lane3 setup  input  ``sub_data[28]``   5.372 ns     0.628 ns
u_lane3 setup  output ``res_tag[11]``    5.603 ns     0.397 ns
u_lane3 hold   input  ``scan_in[0]``     0.372 ns     0.272 ns
u_lane3 hold   output ``hreq_wdata[61]`` 0.167 ns     0.167 ns
======= ====== ====== ================== ============ ===========

The pins that failed in capelin-25 now pass. The top's share at
``u_lane0/res_tag[10]`` is at most the 5.520 ns of that lane's worst
output, against 6.133 ns in capelin-25 and 5.505 ns in release 1.1, and
the hold at ``u_lane0/hreq_write`` and ``u_lane1/hreq_addr[11]`` is at
least the 0.028 and 0.038 ns of those lanes' worst outputs, against
-0.055 and -0.018 ns. The least setup margin is 0.397 ns and the least
hold margin 0.028 ns. At the fast corner the least hold margins are
0.031 ns on an input (``u_lane3/scan_in[0]``) and 0.029 ns on an output
(``u_lane2/hreq_wdata[40]``). Mode ``shift`` has the same hold figures
and setup budgets of 24 ns, with 1.964 ns of least margin
(``u_lane1/scan_in[0]``). Sign-off's own timing of each level passed.

5 SRAM control pins
===================

The SRAM control pin check of ``make checks`` timed the top's final
database with sign-off's parasitics of the slow corner in mode ``func``,
as run record pins-01 did on release 1.1, and passed::

    macro pins capelin func slow: 18 macros, 54 pins, A_MEN slack 2.493 slew 0.221 ns, A_WEN slack 2.531 slew 0.293 ns, A_REN slack 2.960 slew 0.309 ns, PASS

The worst figures of each pin kind are given below against pins-01. The
limit of every pin is 0.5952 ns. The IDFT buffers are
``u_collect.g_buffer[0]`` and ``[1]``.

======= ============================= ============================= =========================== ===========================
Pin     Worst slack, 1.1 (ns)         Worst slack, 1.2 (ns)         Worst slew, 1.1 (ns)        Worst slew, 1.2 (ns)
======= ============================= ============================= =========================== ===========================
A_MEN   +2.202, IDFT buffer 1         +2.493, IDFT buffer 0         0.245, IDFT buffer 0        0.221, history bank 7
A_WEN   +3.750, IDFT buffer 0         +2.531, IDFT buffer 0         0.299, history bank 3       0.293, accumulator bank 7
A_REN   +4.125, IDFT buffer 0         +2.960, IDFT buffer 0         0.207, IDFT buffer 1        0.309, IDFT buffer 0
======= ============================= ============================= =========================== ===========================

Every pin stays within its limit. The worst slack of ``A_MEN`` rose by
0.29 ns against release 1.1, while the write and read pins of IDFT buffer
0 lost 1.22 and 1.17 ns, as in capelin-25 (+2.250 and +2.718 ns there).
The worst slew of ``A_REN`` rose from 0.207 to 0.309 ns. In the SRAM
field the least slack is +4.915 ns, at ``A_WEN`` of ``u_acc_bank3``,
against +4.254 ns in release 1.1 and +4.894 ns in capelin-25. ``make
pin-distance`` was not run on this build.

6 Spare cells
=============

The spare report of each level lists every spare with its cluster, place,
state and nets. The first lines of the cluster in the pin channel of
accumulator banks 0 and 2 at the top, and one spare flip-flop, are::

    kind   cluster      instance               cell               x_um     y_um orient state nets
    spare  spare_pins2  spare_pins2_a21oi_0    sg13g2_a21oi_1     1024.32  2419.20 MX   free  A1=spare_pins2_tied_0 A2=spare_pins2_tied_0 Y=- B1=spare_pins2_tied_0
    spare  spare_pins2  spare_pins2_and2_0     sg13g2_and2_2      1019.04  2426.76 MX   free  A=spare_pins2_tied_2 B=spare_pins2_tied_2 X=-
    spare  spare_pins2  spare_pins2_and2_1     sg13g2_and2_2      1020.00  2422.98 R0   free  A=spare_pins2_tied_1 B=spare_pins2_tied_1 X=-
    spare  spare_pins2  spare_pins2_and2_2     sg13g2_and2_2      1021.44  2419.20 MX   free  A=spare_pins2_tied_0 B=spare_pins2_tied_0 X=-
    spare  spare_pins2  spare_pins2_and2_3     sg13g2_and2_2      1021.92  2426.76 MX   free  A=spare_pins2_tied_3 B=spare_pins2_tied_3 X=-
    spare  spare_pins2  spare_pins2_buf_0      sg13g2_buf_8       1015.20  2419.20 MX   free  A=spare_pins2_tied_0 X=-
    spare  spare_pins2  spare_pins2_diode_0    sg13g2_antennanp   1032.48  2419.20 MX   free  A=-
    spare  spare_east2  spare_east2_flop_0     sg13g2_sdfrbpq_1   2912.16  1315.44 MX   free  Q=spare_east2_flop_0_scan_q CLK=clknet_leaf_331_clk RESET_B=net14226 SCD=net12809 D=spare_east2_tied_0 SCE=net16782

Its summary lines and the pins of the IDFT buffers and of two banks at
the top are::

    spare report: capelin, 48 clusters, 876 free and 0 used spare cells, 204 tie cells
    spare report: eq_lane, 20 clusters, 365 free and 0 used spare cells, 85 tie cells
    spare pin u_acc_bank0.u_sram.u_macro                   4 free AND2 within 130 um, spare_pins2_and2_2 at 76.0 um, spare_pins2_and2_1 at 82.0 um
    spare pin u_acc_bank4.u_sram.u_macro                   4 free AND2 within 130 um, spare_pins3_and2_2 at 81.0 um, spare_pins3_and2_0 at 83.0 um
    spare pin u_collect.g_buffer\[0\].u_sram.u_macro       4 free AND2 within 130 um, spare_pins8_and2_2 at 28.0 um, spare_pins8_and2_1 at 33.0 um
    spare pin u_collect.g_buffer\[1\].u_sram.u_macro       4 free AND2 within 130 um, spare_pins8_and2_3 at 25.0 um, spare_pins8_and2_0 at 28.0 um
    spare pins: 18 of 18 macros have two free AND2 within 130 um of A_MEN, PASS

Every spare of both levels has the cell, place and orientation that it
had in capelin-25, and the spare lines of the placement logs are equal,
since the top's layout equals that of capelin-25 up to the clock tree.
Only the nets of the spare flip-flops' reset and scan enable pins took
other names in the repair that followed. The counts by region at the top
and by unit in the lane are therefore those of run record capelin-25,
section 6: 9 clusters in the pin channels, 2 in the lane channel, 7 on
the west side, 15 in the spine and 15 on the east side, and 20 in the
lane. Each cluster holds 18 or 19 cells with 4 or 5 ties. The scan input
of each of the 17 spare flip-flops is on a chain, as the spare reports
show, and the scan checks of ``make checks`` passed at both levels::

    scan trace eq_lane: 4 chains of 1012 to 1013 flip-flops, PASS
    scan trace capelin: 8 chains of 2951 to 2953 flip-flops, through 16 block chains, PASS
    scan shift capelin: 8 chains, 24125 bits compared, none wrong, PASS

7 Open
======

* The top's registers spread 0.390 ns without derates, 0.090 ns over the
  project's target, 0.011 ns more than in capelin-25 and 0.088 ns more
  than in release 1.1 (section 3.1). Sign-off does not judge it.
* Two repair margins do not cover the worst 1% of their estimate on this
  layout, the top's setup margin before routing by 0.001 ns and the
  routed hold margin by 0.008 ns, besides the lane's setup margin by
  0.035 ns (run record margin-03, section 3). Sign-off's slack does not
  rest on them.
* The top's worst setup, +0.423 ns, is an SRAM read through a
  ``sg13g2_buf_1`` with a slew of 1.32 ns (section 4.1), 0.103 ns less
  than in release 1.1.
* The cause of the 608 more gates rewritten for setup at the top against
  capelin-25 was not diagnosed (run record margin-03, section 5).

Section 2 rests on the typical-only Liberty of the SRAMs, so its SRAM
figures are estimates, and its activity leaves out glitch power. Each
lane counts at the figure of lane 0, as in sign-off.

8 Pictures
==========

The layout of the top after detailed routing and its spare clusters over
the macros are shown below, drawn by ``flow/common/picture.tcl`` from the
final DEF of this run and by ``make LEVEL=capelin spare-picture`` from its
spare report.

.. image:: pictures/capelin-27_layout.png
   :alt: Top level after detailed routing, run capelin-27

.. image:: pictures/capelin-27_spares.png
   :alt: Spare clusters of the top, all free, run capelin-27

9 Release runs and hand-off
===========================

The release runs ran on the build of the clean sign-off, in the same
checkout, the lane's with 4 threads and the top's with 6::

    signoff run signoff/eq_lane.toml --release -j 4 -D build=build --out build/signoff/eq_lane_release
    signoff run signoff/capelin.toml --release -j 6 -D build=build \
      -D lane_report=build/signoff/eq_lane/report.json --out build/signoff/capelin_release

Both passed::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 31 passed; not applicable: frozen, rebuilt, faults

The lane's lock check had nothing to compare, because the lock was not
yet beside that checkout when the run started; ``signoff lock`` and the
top's release run, which started later, passed it. The release runs list
the survivors of release 1.1: lane mutants 6, 23, 97, 105 and 109, and top
mutants 2, 29 and 102 (runs bench-01 to bench-06). ``make handoff
HANDOFF_RUN=capelin-27`` then gathered 52 files, among them both DEFs,
the spare reports and ``BUILD.csv`` with 8 threads for both levels. Its
DEF of the top equals the sum in ``flow/eco/base.sha256``
(``f0a03f97...``), which release 1.2.1 compares its rebuilt base with.
