.. =====================================================================
.. capelin-25.rst
.. Second candidate of release 1.2
.. =====================================================================

=====================================================================
capelin-25: the second candidate of release 1.2
=====================================================================

1 Run
=====

Commit ``2447063`` adds to the first candidate (commit ``c82c71e``, run
capelin-24) a buffer after each SRAM output that the routed repair finds
loaded past 88% of its limit. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a
clean checkout. Its lines were::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL capelin (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, faults, record
    checks: 28 passed, 2 failed (check-flat-timing-func_slow check-flat-timing-shift_slow)
    antenna strict: FAIL: the deck exited with 137 after 2269 s
    signoff: 3 of 4 steps failed (eq_lane, capelin, checks, antenna)

The parenthesis of the last line names the steps, not the failed ones.
Two failures were of the run, not of the layout: the top's DRC deck and
the stricter antenna reading were killed for memory, while a second top
sign-off (run capelin-26) and its own antenna reading ran beside them on
the same machine. The third is of the layout. The pin-by-pin lane port
budgets of flat timing failed at four pins in mode func and three in
mode shift::

    flat timing capelin func slow: FAIL: lane budgets exceeded at 4 pins, worst u_lane0/res_tag[10] setup 0.133 ns over
    flat timing capelin shift slow: FAIL: lane budgets exceeded at 3 pins, worst u_lane0/hreq_write hold 0.055 ns over

The lanes' registers arrived 2.276 to 2.385 ns after the clock's source,
the top's at a mean of 2.651 ns: 0.35 ns ahead, where release 1.1 had
about 0.17 ns (2.405 to 2.626 against 2.701 ns). The lane's own tree came
0.13 ns faster with the spare cells (mean 1.346 ns against 1.474 ns), and
the top's tree builder clocks a lane pin as a plain sink, so the top took
0.24 ns more of each output's budget and gave back that much of each
hold budget. Commit ``48fcadd`` (run capelin-27) clocks each lane pin
later by a buffer of its own. The lane's release run on this build
passed (``SIGNOFF PASS eq_lane: 28 passed``); the top had none. The
sections below analyse this layout, which was not released.

2 Power
=======

2.1 Run
-------

Sign-off timed the workload case at the typical corner with activity from
a simulation without delays, as in runs capelin-21 and capelin-22, and
wrote the power of each instance of each level. The split of run record
power-02 was made again on these files, with the spare cells of the
Capelin-MUD specification, section 8.4, as a kind of their own. Every
instance named ``spare_*`` counts as a spare, whatever its cell, so the
clusters' gates, ties, diodes and flip-flops leave the logic, the
physical cells and the registers (Capelin-MUD checks, section 12). The
duty run was made in a checkout of commit ``2447063``, whose RTL and
testbench equal those of release 1.1. The split, with the script as
changed for this record, read that run's duty table::

    make power-duty POWER_DIR=build/power-12
    make power-split POWER_DIR=build/power-12 POWER_SIGNOFF=<capelin-25 build>/signoff \
      CHECK_NETLIST_capelin=<capelin-25 build>/capelin/final.v \
      CHECK_NETLIST_eq_lane=<capelin-25 build>/eq_lane/final.v

They printed::

    enable duty: 186 groups, gates and SRAMs counted in build/power-12/model.log, no gate open in every cycle, no SRAM enabled without an access, none open or enabled longer than in the baseline, PASS
    power split eq_lane: 94,157 instances, 10.19 mW against 10.19 mW in the file, 450 spare cells 26.32 uW, PASS
    power split capelin: 438,404 instances, 51.90 mW against 51.90 mW in the file, 1,080 spare cells 64.06 uW, PASS

On the build of capelin-22 the changed split prints the tables of run
record power-02 unchanged, with no spare cells. It failed on a copy of
the lane's file of capelin-25 cut off in mid-line, on a spare missing
from the file, on a spare given another cell in the file, and on the
lane's netlist of capelin-22 against the file of capelin-25. Given a copy
of the lane's file in which ``spare_gram0_and2_0`` switches with 1.00 uW,
it passed and reported that spare by name, with 1 switching spare and
27.32 uW for the spares, 1.00 uW more than the file of the run::

    power split: FAIL: build/power/bad/truncated.tsv:66912: 5 fields, 6 wanted
    power split: FAIL: netlist instance spare_gram0_and2_0 is not in the power file
    power split: FAIL: spare_gram0_and2_0 is sg13g2_and2_2 in the netlist and sg13g2_and2_1 in the power file
    power split: FAIL: netlist instance _11019_ is not in the power file
    power split eq_lane: 94,157 instances, 10.19 mW against 10.19 mW in the file, 450 spare cells 27.32 uW, PASS

2.2 Against release 1.1 and the target
--------------------------------------

The power of the top and of a lane is given below against release 1.1
(run capelin-22), with the spares apart. The chip counts the top once
and the lane four times, as sign-off does.

=================================== ============ ============
Figure                              Release 1.1  Release 1.2
=================================== ============ ============
top, cells of the top, mW           52.24        51.90
lane, mW                            10.32        10.19
chip, top and four lanes, mW        93.53        92.66
spare cells of the top, mW          --           0.064
spare cells of a lane, mW           --           0.026
spare cells of the chip, mW         --           0.169
=================================== ============ ============

Sign-off of capelin-25 recorded 92.66 mW for the chip. The target for
release 1.2 is the power of release 1.1 plus the spares' own power plus
0.5 mW for a new placement, 93.53 + 0.17 + 0.5 = 94.20 mW. Release 1.2
draws 92.66 mW, 0.87 mW less than release 1.1 and 1.54 mW under that
target, so the target is met. It also stays under the target of
105.6 mW of release 1.1.

2.3 Power by kind
-----------------

Kinds are those of run record power-02, section 2, with the spare cells
added. The power of the top by kind is given below. The four lane
instances draw nothing in the file of the top, because each lane counts
with its run.

=========================== ======= ======= ===== ===== ===== =====
Kind                        Cells   Cells   mW    mW    %     %
                            1.1     1.2     1.1   1.2   1.1   1.2
=========================== ======= ======= ===== ===== ===== =====
Registers                     7,405   7,405 20.82 20.55  39.9  39.6
Clock tree, trunk               625   1,073 10.17  9.95  19.5  19.2
Clock tree, gated sub-trees     934   1,023  0.73  0.75   1.4   1.4
Clock gates                      92      92  0.22  0.22   0.4   0.4
SRAMs                            18      18 12.29 12.29  23.5  23.7
Repair and port buffers      13,202  13,875  4.39  4.45   8.4   8.6
Hold delay cells              1,498   1,403  0.13  0.13   0.3   0.2
Antenna, tie, fill, decap   396,607 395,778  0.29  0.29   0.6   0.6
Logic                        16,586  16,653  3.19  3.22   6.1   6.2
Spare cells                      --   1,080    --  0.06    --   0.1
Lanes                             4       4  0.00  0.00   0.0   0.0
Total                       436,971 438,404 52.24 51.90 100.0 100.0
=========================== ======= ======= ===== ===== ===== =====

The power of a lane by kind is given below.

=========================== ====== ====== ===== ===== ===== =====
Kind                        Cells  Cells  mW    mW    %     %
                            1.1    1.2    1.1   1.2   1.1   1.2
=========================== ====== ====== ===== ===== ===== =====
Registers                    4,044  4,044  5.68  5.68  55.0  55.7
Clock tree, trunk              114    107  1.68  1.52  16.3  14.9
Clock tree, gated sub-trees    651    616  0.25  0.25   2.4   2.4
Clock gates                     66     66  0.14  0.14   1.4   1.4
Repair and port buffers      3,978  4,650  0.71  0.71   6.9   7.0
Antenna, tie, fill, decap   77,552 75,000  0.00  0.00   0.0   0.0
Logic                        9,221  9,224  1.86  1.86  18.0  18.3
Spare cells                     --    450    --  0.03    --   0.3
Total                       95,626 94,157 10.32 10.19 100.0 100.0
=========================== ====== ====== ===== ===== ===== =====

At the top the registers draw 0.28 mW less and the trunk 0.22 mW less,
while the buffers off the clock draw 0.06 mW more and the spares
0.06 mW. The trunk holds 1,073 buffers against 625 and still draws less.
A trunk register draws 5.42 uW against 5.51 uW in release 1.1. In the
lane the trunk draws 0.16 mW less with 107 buffers against 114, and the
other kinds but the spares stay within 0.01 mW. The lane holds 672 more
repair and port buffers, 711 more setup buffers among them (run record
margin-03, section 5), which draw no more than before. The SRAMs draw
the same 12.29 mW, since no SRAM enable changed.

2.4 Spare cells
---------------

The spares of both levels are given below by cell. None of them
switches in the workload.

================ ===== ======== ===== ========
Cell             Top   Top      Lane  Lane
                 cells uW       cells uW
================ ===== ======== ===== ========
``sdfrbpq_1``       12   63.914     5   26.264
``and2_2``         192    0.039    80    0.016
``buf_8``           48    0.038    20    0.016
``nand2_1``,       492    0.029   205    0.012
``nor2_1``,
``inv_1``,
``tielo``
other gates        240    0.035   100    0.015
``antennanp``       96    0.000    40    0.000
Total            1,080   64.055   450   26.323
================ ===== ======== ===== ========

The other gates are the OR2, MUX2, XOR2, AOI21 and OAI21 of each cluster.
The spare flip-flops draw 99.8% of the spares' power, almost all of it
internal power at the clock pin: 5.33 uW each at the top and 5.25 uW in
the lane, about a trunk register's. The gates, ties and diodes draw
leakage only, 0.14 uW at the top and 0.06 uW in a lane. The leaf buffers
that clock the spare flip-flops stay in the trunk, so their share of the
tree is not in the spare figures. The trunk of the
top drives 34 sinks that are not registers, the 18 SRAM clock pins, the
four lane clock pins and the 12 spare flip-flops, and that of a lane the
5 spare flip-flops.

3 Clock arrival
===============

The clock report gives the gated and the ungated registers apart. Its
lines for the top at the slow corner in mode ``func`` are::

    clk  func slow  gated    registers   4357 pins  mean  2.627 ns
    clk  func slow  ungated  registers   3060 pins  mean  2.687 ns
    clk  func slow  all      registers   7417 pins  mean late arrival  2.651 ns
    clk  func slow  registers without derates  insertion  2.383 to  2.762 ns  spread  0.379 ns

The ungated registers now include the 12 spare flip-flops. At the fast
corner the top's means are 1.112 and 1.129 ns, and in the lane 1.353 and
1.301 ns at the slow corner and 0.570 and 0.546 ns at the fast one.
Gated and ungated registers arrive within 0.06 ns of each other at both
levels, against 0.03 ns in release 1.1. The top's mean arrival moved
from 2.701 to 2.651 ns, and the lane's from 1.474 to 1.346 ns.

The top's registers spread 0.379 ns without derates at the slow corner,
against the project's target of 0.3 ns and 0.302 ns in release 1.1. The
earliest is ``u_collect.u_records.g_word[1].entry[29]`` at 2.383 ns and
the latest ``u_hist_bank2.request_wdata[57]`` at 2.762 ns. The spare
flip-flops arrive between 2.398 and 2.647 ns, so the spread without them
is the same 0.379 ns, and the new tree sets it. The names and the spread
without the spares come from the same script run again with each
register printed, which is not committed. The lane's registers spread
0.186 ns, against 0.132 ns.

Every SRAM clock leads the registers that drive its inputs by 0.942 to
1.183 ns and those that capture its outputs by 0.878 to 1.175 ns at the
slow corner (0.399 to 0.502 and 0.374 to 0.488 ns at the fast corner),
against 0.991 to 1.109 and 0.961 to 1.044 ns in release 1.1. The worst
hold at an SRAM input is +0.117 ns at ``u_acc_bank0.request_wdata[10]``
at the fast corner in sign-off.

4 Worst paths
=============

The five worst paths of each level in sign-off's reports are given below,
setup at the slow corner and hold at the fast one, in mode ``func``. They
are the worst endpoints of sign-off's endpoint tables, with recovery
among setup and removal among hold. A path that ends at a scan data pin
(``SCD``) is marked scan.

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
top setup     func  +0.302   ``u_acc_bank3`` SRAM to ``u_acc_bank3.rsp_data[53]``
top setup     func  +0.555   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[49]``
top setup     func  +0.569   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[39]``
top setup     func  +0.578   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[46]``
top setup     func  +0.594   ``u_acc_bank4`` SRAM to ``u_acc_bank4.rsp_data[7]``
top hold      func  +0.094   ``in_last`` to ``u_ingress.u_pin_skid.skid_data[192]``
top hold      func  +0.097   ``u_combine.u_beats.g_word[3].entry[73]`` to ``u_combine.beat_read[0]``, scan
top hold      func  +0.099   ``u_combine.u_beats.g_word[2].entry[70]`` to ``u_combine.beat_read[1]``, scan
top hold      func  +0.106   ``u_combine.u_beats.g_word[3].entry[72]`` to ``u_acc_bank5.rsp_data[10]``, scan
top hold      func  +0.114   ``spare_west4_flop_0`` to ``u_ingress.u_frame_skid.out_data[179]``, scan
============= ===== ======== ================================================

The lane's worst setup is now a recovery path from its reset port, and
two of the five end at the reset pins of spare flip-flops, which take
the lane's reset (Capelin-MUD specification, section 8.4). The lane's
setup slack rose from +0.184 to +0.261 ns. The top's worst setup fell
from +0.526 to +0.302 ns. That path runs from the SRAM's data pin
through the load buffer ``eco_load31996`` that the routed top gains in
release 1.2, and the five SRAM reads with such a buffer lost 0.138 to
0.147 ns against the candidate of commit ``c82c71e`` (run record
margin-03, section 3). The top's worst hold moved from the SRAM data
inputs (+0.082 ns) to an input port of the ingress (+0.094 ns).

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
top setup     shift +1.520    ``rst_n`` to ``u_egress.head_word[12]``, recovery
top setup     shift +1.520    ``rst_n`` to ``u_egress.head_word[17]``, recovery
top setup     shift +1.635    ``rst_n`` to ``u_egress.head_word[43]``, recovery
top setup     shift +1.635    ``rst_n`` to ``u_egress.head_word[41]``, recovery
top setup     shift +1.636    ``rst_n`` to ``u_egress.head_word[45]``, recovery
top hold      shift +0.094    ``in_last`` to ``u_ingress.u_pin_skid.skid_data[192]``
top hold      shift +0.097    ``u_combine.u_beats.g_word[3].entry[73]`` to ``u_combine.beat_read[0]``, scan
top hold      shift +0.099    ``u_combine.u_beats.g_word[2].entry[70]`` to ``u_combine.beat_read[1]``, scan
top hold      shift +0.106    ``u_combine.u_beats.g_word[3].entry[72]`` to ``u_acc_bank5.rsp_data[10]``, scan
top hold      shift +0.114    ``spare_west4_flop_0`` to ``u_ingress.u_frame_skid.out_data[179]``, scan
============= ===== ========= ===============================================

The recovery paths of mode ``shift`` count against the maximum delay of
8.333 ns on ``rst_n``, as in capelin-22. The top's worst fell from
+3.017 ns (``u_idft.three_valid[1]``) to +1.520 ns, at the egress head
word, whose reset arrives after 6.60 ns through 38 cells of the reset
tree. The candidate of commit ``c82c71e`` has the same +1.520 ns. The
holds of mode ``shift`` differ from those of mode ``func`` by less than
0.1 ps.

Flat timing across both levels (``make checks``) printed the five worst
paths of each path group. The five worst of each mode and check are given
below, setup at the slow corner and hold at the fast one.

===== ======= ======== =======================================================
Mode  Check   Slack    Path
===== ======= ======== =======================================================
func  setup   +0.302   ``u_acc_bank3`` SRAM to ``u_acc_bank3.rsp_data[53]``
func  setup   +0.331   ``u_lane0/u_mult1.b_q[1]`` to ``u_lane0/u_mult1.product[29]``
func  setup   +0.331   ``u_lane1/u_mult1.b_q[1]`` to ``u_lane1/u_mult1.product[29]``
func  setup   +0.331   ``u_lane2/u_mult1.b_q[1]`` to ``u_lane2/u_mult1.product[29]``
func  setup   +0.331   ``u_lane3/u_mult1.b_q[1]`` to ``u_lane3/u_mult1.product[29]``
func  hold    +0.055   ``in_last`` to ``u_ingress.u_pin_skid.skid_data[192]``
func  hold    +0.075   ``in_data[188]`` to ``u_ingress.u_pin_skid.out_data[188]``
func  hold    +0.077   ``in_data[179]`` to ``u_ingress.u_pin_skid.out_data[179]``
func  hold    +0.078   ``in_kind[1]`` to ``u_ingress.u_pin_skid.skid_data[195]``
func  hold    +0.079   ``in_data[177]`` to ``u_ingress.u_pin_skid.out_data[177]``
shift setup   +1.518   ``rst_n`` to ``u_egress.head_word[12]``, recovery
shift setup   +1.518   ``rst_n`` to ``u_egress.head_word[17]``, recovery
shift setup   +1.633   ``rst_n`` to ``u_egress.head_word[41]``, recovery
shift setup   +1.633   ``rst_n`` to ``u_egress.head_word[43]``, recovery
shift setup   +1.634   ``rst_n`` to ``u_egress.head_word[45]``, recovery
shift hold    +0.055   ``in_last`` to ``u_ingress.u_pin_skid.skid_data[192]``
shift hold    +0.075   ``in_data[188]`` to ``u_ingress.u_pin_skid.out_data[188]``
shift hold    +0.077   ``in_data[179]`` to ``u_ingress.u_pin_skid.out_data[179]``
shift hold    +0.078   ``in_kind[1]`` to ``u_ingress.u_pin_skid.skid_data[195]``
shift hold    +0.079   ``in_data[177]`` to ``u_ingress.u_pin_skid.out_data[177]``
===== ======= ======== =======================================================

In the clock's own path group, the worst setup path of mode ``shift`` in
flat timing has +16.370 ns (``out_ready`` to ``u_egress.head_word[27]``).
Flat timing counts the input ports from the mean clock arrival of the
flat design's registers, 0.974 ns at the fast corner, while sign-off
counts them from a register of the top at 1.066 ns. The same input path
therefore has +0.055 ns of hold in flat timing and +0.094 ns in
sign-off.

The pin-by-pin lane budgets failed in both modes at the slow corner, and
flat timing failed with them::

    flat timing capelin func slow: FAIL: lane budgets exceeded at 4 pins, worst u_lane0/res_tag[10] setup 0.133 ns over
    flat timing capelin shift slow: FAIL: lane budgets exceeded at 3 pins, worst u_lane0/hreq_write hold 0.055 ns over
    flat timing capelin func fast: hold 0.055 ns, hold budget 0.005 ns, PASS
    flat timing capelin shift fast: hold 0.055 ns, hold budget 0.005 ns, PASS

The pins over their budget in mode ``func`` are listed below, with the
top's share at the slow corner. In capelin-22 the top's worst setup share
at ``u_lane0/res_tag[10]`` was 5.505 ns, 0.495 ns inside the budget.

========================= ====== ============ ========== ==========
Pin                       Check  Top's share  Budget     Over
========================= ====== ============ ========== ==========
``u_lane0/res_tag[10]``   setup  6.133 ns     6.000 ns   0.133 ns
``u_lane0/hreq_write``    hold   -0.055 ns    0.000 ns   0.055 ns
``u_lane1/hreq_addr[11]`` hold   -0.018 ns    0.000 ns   0.018 ns
``u_lane1/hreq_addr[10]`` hold   -0.003 ns    0.000 ns   0.003 ns
========================= ====== ============ ========== ==========

Mode ``shift`` fails on the same three hold pins. The lanes' mean clock
arrival in the flat session at the slow corner is 2.276 to 2.385 ns,
against 2.405 to 2.626 ns in capelin-22. Sign-off's own timing of each
level passed, since it times the top with the lane's timing view.

5 SRAM control pins
===================

The SRAM control pin check of ``make checks`` timed the top's final
database with sign-off's parasitics of the slow corner in mode ``func``,
as run record pins-01 did on release 1.1, and passed::

    macro pins capelin func slow: 18 macros, 54 pins, A_MEN slack 2.046 slew 0.209 ns, A_WEN slack 2.250 slew 0.270 ns, A_REN slack 2.718 slew 0.245 ns, PASS

The worst figures of each pin kind are given below against pins-01. The
limit of every pin is 0.5952 ns. The IDFT buffers are
``u_collect.g_buffer[0]`` and ``[1]``.

======= ============================= ============================= =========================== ===========================
Pin     Worst slack, 1.1 (ns)         Worst slack, 1.2 (ns)         Worst slew, 1.1 (ns)        Worst slew, 1.2 (ns)
======= ============================= ============================= =========================== ===========================
A_MEN   +2.202, IDFT buffer 1         +2.046, IDFT buffer 0         0.245, IDFT buffer 0        0.209, IDFT buffer 0
A_WEN   +3.750, IDFT buffer 0         +2.250, IDFT buffer 0         0.299, history bank 3       0.270, history bank 0
A_REN   +4.125, IDFT buffer 0         +2.718, IDFT buffer 0         0.207, IDFT buffer 1        0.245, IDFT buffer 0
======= ============================= ============================= =========================== ===========================

Every pin stays within its limit, and the worst slew fell at ``A_MEN``
and ``A_WEN``. The write and read pins of IDFT buffer 0 lost 1.50 and
1.41 ns of slack. Their paths start at ``u_collect.buffer_state[0][0]``
and pass 10 and 9 cells. In the SRAM field the least slack is +4.894 ns,
at ``A_WEN`` of ``u_acc_bank3``, against +4.254 ns in release 1.1. The
distance rule of the Capelin-MUD specification, section 8.5, was derived
from the layout of release 1.1 (run record pins-01), whose least
``A_MEN`` slack is 0.156 ns more than that of release 1.2. ``make
pin-distance`` was not run on this build.

6 Spare cells
=============

The spare report of each level lists every spare with its cluster, place,
state and nets. The first lines of one lane cluster are::

    kind   cluster      instance             cell              x_um    y_um   orient state nets
    spare  spare_gram0  spare_gram0_and2_0   sg13g2_and2_2     358.08  79.38  R0     free  A=spare_gram0_tied_0 B=spare_gram0_tied_1 X=-
    spare  spare_gram0  spare_gram0_buf_0    sg13g2_buf_8      351.84  79.38  R0     free  A=spare_gram0_tied_0 X=-
    spare  spare_gram0  spare_gram0_diode_0  sg13g2_antennanp  374.40  83.16  MX     free  A=-
    spare  spare_gram0  spare_gram0_flop_0   sg13g2_sdfrbpq_1  351.84  75.60  MX     free  Q=spare_gram0_flop_0_scan_q CLK=clknet_leaf_32_clk RESET_B=net8817 SCD=u_gram.g_acc\[2\].acc_q\[3\] D=spare_gram0_tied_0 SCE=net6823
    spare  spare_gram0  spare_gram0_tie_0    sg13g2_tielo      370.56  79.38  R0     tie   L_LO=spare_gram0_tied_0

Its summary lines and the pins of the IDFT buffers and of two banks at
the top are::

    spare report: capelin, 48 clusters, 876 free and 0 used spare cells, 204 tie cells
    spare report: eq_lane, 20 clusters, 365 free and 0 used spare cells, 85 tie cells
    spare pin u_acc_bank0.u_sram.u_macro                   4 free AND2 within 130 um, spare_pins2_and2_2 at 76.0 um, spare_pins2_and2_1 at 82.0 um
    spare pin u_acc_bank4.u_sram.u_macro                   4 free AND2 within 130 um, spare_pins3_and2_2 at 81.0 um, spare_pins3_and2_0 at 83.0 um
    spare pin u_collect.g_buffer\[0\].u_sram.u_macro       4 free AND2 within 130 um, spare_pins8_and2_2 at 28.0 um, spare_pins8_and2_1 at 33.0 um
    spare pin u_collect.g_buffer\[1\].u_sram.u_macro       4 free AND2 within 130 um, spare_pins8_and2_3 at 25.0 um, spare_pins8_and2_0 at 28.0 um
    spare pins: 18 of 18 macros have two free AND2 within 130 um of A_MEN, PASS

The two nearest free AND2 gates of each bank lie 76 to 83 um from its
``A_MEN`` pin, and those of the IDFT buffers 25 to 33 um. The clusters
were placed after global placement, and the layout logs of that stage
give them by region at the top and by unit in the lane, as listed below.

============ ============ ======== =========================== ============ ========
Top region   Placed cells Clusters Lane unit                   Placed cells Clusters
============ ============ ======== =========================== ============ ========
pin channels 4,349        9        ``u_slots``                 5,242        6
lane channel 1,212        2        ``u_apply``                 2,586        3
west         4,543        7        ``u_gram``                  2,649        3
spine        9,343        15       ``u_recip``                 2,298        3
east         9,862        15       ``u_ls``                    1,585        2
\            \            \        ``u_mult0``                 1,233        1
\            \            \        ``u_mult1``                 763          1
\            \            \        ``u_hist_port``             431          1
\            \            \        ``u_result``                184          0
\            \            \        ``u_accept``                178          0
\            \            \        lane top level              25           0
Total        29,309       48       Total                       17,174       20
============ ============ ======== =========================== ============ ========

Each cluster holds 18 or 19 cells with 4 or 5 ties. The scan input of
each of the 17 spare flip-flops is on a chain, as the spare reports show,
and the scan checks of ``make checks`` passed at both levels. The counts
equal those of the specification, section 8.4, and the spare lines of
these logs equal those of the candidate of commit ``c82c71e``.

7 Open
======

* The top's sign-off failed its DRC item only, because the deck was
  killed (signal 9) at rule ``GFil.d`` with 7.0 GB in use. The stricter
  antenna reading of ``make signoff`` was also killed (exit 137) after
  2,269 s. Both were killed within two minutes of each other, at a time
  when other runs held most of the machine's memory, and neither gave a
  verdict on the layout.
* The pin-by-pin lane budgets failed at the slow corner in both modes
  (section 4), so ``make checks`` failed 2 of 30 runs.
* The top's registers spread 0.379 ns without derates, 0.079 ns over the
  project's target and 0.077 ns more than in release 1.1 (section 3).
* The top's worst setup fell by 0.224 ns to +0.302 ns, through the
  routed load buffers on SRAM reads (run record margin-03, section 3).

Section 2 rests on the typical-only Liberty of the SRAMs, so its SRAM
figures are estimates, and its activity leaves out glitch power. Each
lane counts at the figure of lane 0, as in sign-off.

8 Release runs and hand-off
===========================

The lane's release run passed; the candidate was not released, so the
top had no release run and no hand-off was gathered.
