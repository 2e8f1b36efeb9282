.. =====================================================================
.. capelin-22.rst
.. The run of release 1.1
.. =====================================================================

=====================================================================
capelin-22: the run of release 1.1
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit ``2c4f6c4``. It rebuilt both levels from RTL and gave
SIGNOFF PASS for both, and every one of the project's own checks passed::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 28 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2373 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

The release runs then ran on that build, on both levels, and ``make
handoff`` gathered the hand-off views (section 8). The changes since
release 1.0 (run capelin-21, commit ``6ca1a8d``) are the clock gating of
both levels (Capelin-MUD specification, section 3.4), the layout changes
of run record gating-01 and the repair margins of run record margin-01.
An earlier clean run of commit ``7ecc93a`` failed the lane's gate
simulation and was stopped, and a layout of that commit failed the
pin-by-pin lane budgets. Run record gating-01, sections 7 and 8, gives
the faults and their fixes.

2 Figures
=========

The figures of both levels are given below against those of release 1.0.
Placed cells are counted without fill and taps.

=================================== ============ ============ ============ ============
Figure                              Lane 1.0     Lane 1.1     Top 1.0      Top 1.1
=================================== ============ ============ ============ ============
setup, slow, ns                     +0.289       +0.184       +0.552       +0.526
hold, fast, ns                      +0.093       +0.089       +0.111       +0.082
workload power, mW                  14.84        10.32        131.96       93.53
workload cycles                     136,794      136,794      136,794      136,794
synthesized cells                   17,082       15,059       36,042       27,664
placed cells                        20,338       18,569       52,764       42,997
cell area, um2                      411,123      394,761      889,323      823,885
wire length, um                     904,300      867,674      6,336,922    5,855,669
static IR drop                      0.034%       0.030%       0.117%       0.209%
clock latency, slow, ns             1.17         1.40         2.56         2.57
register skew, sign-off, ns         0.128        0.132        0.339        0.302
port skew, ns                       0.075        0.080        0.196        0.183
lines, branches covered             99.0, 99.0%  99.0, 98.9%  99.4, 99.2%  99.5, 99.2%
mutants caught, all and control     93, 95%      93, 95%      93, 95%      93, 95%
=================================== ============ ============ ============ ============

The top's power counts each lane at its own run's figure, so it fell from
131.96 to 93.53 mW, 29.1% less, against the target of at most 105.6 mW.
Placed cells at the top fell to 42,997 against the target of at most
50,000, and over all levels to 117,273 (42,997 and four lanes of 18,569)
against 134,116. The static drop at the top rose to 0.209% with the rail
stacks thinned over the SRAM field, within its 2% share. Run record
power-02 splits the power by kind and unit.

The function checks of sign-off and the project's latency runs ended as
follows. Each level's gate simulation passed all 22 runs, the eleven
bench runs on the synthesized and on the final netlist, from three random
starts and from all ones::

    eq_lane gatesim: 22 of 22 runs pass from seed1, seed2, seed3, ones
    capelin gatesim: 22 of 22 runs pass from seed1, seed2, seed3, ones
    eq_lane mutants: all 93.333 %, 28 of 30 caught (1 others proved equivalent); control 95 %, 19 of 20 caught
    capelin mutants: all 93.333 %, 28 of 30 caught; control 95 %, 19 of 20 caught
    latency rtl: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    latency netlist: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    throughput rtl: 13.496 M/s, floor 12.0, limiting unit idft (busy 92.2%), PASS

The gate simulation and mutant lines are summarized from the items of
sign-off's report, and the other three are the checks' own lines.

3 Clock arrival
===============

The clock report gives the gated and the ungated registers apart. Its
lines for the slow corner in mode ``func`` are::

    clk  func slow  gated    registers   4357 pins  mean  2.697 ns
    clk  func slow  ungated  registers   3048 pins  mean  2.707 ns
    clk  func slow  all      registers   7405 pins  mean late arrival  2.701 ns
    clk  func slow  registers without derates  insertion  2.454 to  2.756 ns  spread  0.302 ns

At the fast corner the top's means are 1.161 and 1.166 ns, and in the
lane 1.478 and 1.448 ns at the slow corner and 0.603 and 0.589 ns at the
fast one. Gated and ungated registers therefore arrive within 0.03 ns of
each other at both levels. The top's mean arrival moved from 2.688 to
2.701 ns. The lane's own mean moved from 1.231 to 1.474 ns, because each
gate adds a stage, and the top feeds the lanes earlier by about the same.
The lane budgets count from that mean, so they did not move.

Every SRAM clock leads the registers that drive its inputs by 0.991 to
1.109 ns and those that capture its outputs by 0.961 to 1.044 ns at the
slow corner (0.413 to 0.471 and 0.401 to 0.439 ns at the fast corner).
The worst hold at an SRAM input is +0.082 ns at
``u_hist_bank1.request_wdata[10]`` at the fast corner in sign-off.

The top's registers spread 0.302 ns without derates at the slow corner,
over the project's target of 0.3 ns by 2 ps. It stays in
signoff/pending with this figure (section 7).

4 Worst paths
=============

The five worst paths of each level in sign-off's reports are given below,
setup at the slow corner and hold at the fast one, in mode ``func``.
Sign-off's setup item covers recovery and its hold item removal, so
recovery paths from the reset sit among them where they are the worst.

============= ===== ======== ================================================
Level, check  Mode  Slack    Path
============= ===== ======== ================================================
lane setup    func  +0.184   ``scan_en`` to ``u_slots.g_slot[1].g_held[1].word_q[35]``
lane setup    func  +0.184   ``scan_en`` to ``u_slots.g_slot[1].g_held[1].word_q[53]``
lane setup    func  +0.185   ``scan_en`` to ``u_slots.g_slot[1].g_held[1].word_q[54]``
lane setup    func  +0.193   ``scan_en`` to ``u_slots.g_slot[1].g_held[2].word_q[13]``
lane setup    func  +0.211   ``scan_en`` to ``u_slots.g_slot[1].g_held[2].word_q[14]``
lane hold     func  +0.089   ``u_gram.out_tag[15]`` to ``u_gram.tag_hold[13]``
lane hold     func  +0.092   ``u_gram.out_tag[4]`` to ``u_gram.tag_hold[9]``
lane hold     func  +0.096   ``u_gram.out_tag[0]`` to ``u_gram.tag_hold[11]``
lane hold     func  +0.096   ``u_gram.out_tag[8]`` to ``u_gram.tag_hold[6]``
lane hold     func  +0.099   ``u_ls.stage_valid[0]`` to ``u_ls.issuing``
top setup     func  +0.526   ``u_hist_bank0`` SRAM to ``u_hist_bank0.rsp_data[10]``
top setup     func  +0.626   ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[63]``
top setup     func  +0.678   ``u_hist_bank0`` SRAM to ``u_hist_bank0.rsp_data[8]``
top setup     func  +0.686   ``u_hist_bank1`` SRAM to ``u_hist_bank1.rsp_data[37]``
top setup     func  +0.688   ``u_hist_bank0`` SRAM to ``u_hist_bank0.rsp_data[15]``
top hold      func  +0.082   ``u_hist_bank1.request_wdata[10]`` to its SRAM
top hold      func  +0.086   ``u_hist_bank1.request_wdata[18]`` to its SRAM
top hold      func  +0.087   ``u_hist_bank1.request_wdata[13]`` to its SRAM
top hold      func  +0.089   ``u_hist_bank1.request_wdata[12]`` to its SRAM
top hold      func  +0.089   ``u_hist_bank1.request_wdata[11]`` to its SRAM
============= ===== ======== ================================================

The five worst of mode ``shift``, at the period of 40 ns of the scan
clock, are given below from the same reports.

============= ===== ========= ===============================================
Level, check  Mode  Slack     Path
============= ===== ========= ===============================================
lane setup    shift +13.915   ``hreq_ready`` to ``u_slots.dmrs_busy``
lane setup    shift +13.920   ``rst_n`` to ``u_hist_port.writes_issued[0]``, recovery
lane setup    shift +13.921   ``rst_n`` to ``u_hist_port.writes_issued[1]``, recovery
lane setup    shift +13.921   ``rst_n`` to ``u_hist_port.hreq_valid``, recovery
lane setup    shift +13.921   ``rst_n`` to ``u_hist_port.hreq_write``, recovery
lane hold     shift +0.089    ``u_gram.out_tag[15]`` to ``u_gram.tag_hold[13]``
lane hold     shift +0.092    ``u_gram.out_tag[4]`` to ``u_gram.tag_hold[9]``
lane hold     shift +0.096    ``u_gram.out_tag[0]`` to ``u_gram.tag_hold[11]``
lane hold     shift +0.096    ``u_gram.out_tag[8]`` to ``u_gram.tag_hold[6]``
lane hold     shift +0.099    ``u_ls.stage_valid[0]`` to ``u_ls.issuing``
top setup     shift +3.017    ``rst_n`` to ``u_idft.three_valid[1]``, recovery
top setup     shift +3.019    ``rst_n`` to ``u_idft.three_valid[0]``, recovery
top setup     shift +3.021    ``rst_n`` to ``u_idft.three_valid[2]``, recovery
top setup     shift +3.023    ``rst_n`` to ``u_idft.three_valid[3]``, recovery
top setup     shift +3.028    ``rst_n`` to ``u_idft.diff_due``, recovery
top hold      shift +0.082    ``u_hist_bank1.request_wdata[10]`` to its SRAM
top hold      shift +0.086    ``u_hist_bank1.request_wdata[18]`` to its SRAM
top hold      shift +0.087    ``u_hist_bank1.request_wdata[13]`` to its SRAM
top hold      shift +0.089    ``u_hist_bank1.request_wdata[12]`` to its SRAM
top hold      shift +0.089    ``u_hist_bank1.request_wdata[11]`` to its SRAM
============= ===== ========= ===============================================

With ``test_mode`` at 1, ``rst_n`` reaches every reset pin without the
synchronizer. The constraints of mode ``shift`` bound it by a maximum delay
of 8.333 ns, one period of the functional clock, instead of a port budget,
so its recovery paths count against 8.333 ns and not against the 40 ns of
the scan clock. The holds of mode ``shift`` differ from those of mode
``func`` by less than 0.1 ps.

Flat timing across both levels (``make checks``) printed three paths of
each path group in this run. It was run again on this run's layouts and
parasitics with the check of commit ``1b81538``, which prints five, and
gave the same worst slack in every mode and corner. The five worst of each
mode and check are given below, setup at the slow corner and hold at the
fast one.

===== ======= ======== =======================================================
Mode  Check   Slack    Path
===== ======= ======== =======================================================
func  setup   +0.283   ``u_lane3/u_recip.det_sum[1]`` to ``u_lane3/u_recip.det_sum[32]``
func  setup   +0.283   ``u_lane0/u_recip.det_sum[1]`` to ``u_lane0/u_recip.det_sum[32]``
func  setup   +0.283   ``u_lane2/u_recip.det_sum[1]`` to ``u_lane2/u_recip.det_sum[32]``
func  setup   +0.283   ``u_lane1/u_recip.det_sum[1]`` to ``u_lane1/u_recip.det_sum[32]``
func  setup   +0.359   ``u_lane1/u_apply.stage_step[1][1]`` to ``u_lane1/u_apply.g_numerator[0].word_q[32]``
func  hold    +0.082   ``u_hist_bank1.request_wdata[10]`` to its SRAM
func  hold    +0.086   ``u_hist_bank1.request_wdata[18]`` to its SRAM
func  hold    +0.087   ``u_hist_bank1.request_wdata[13]`` to its SRAM
func  hold    +0.089   ``u_lane1/u_gram.out_tag[15]`` to ``u_lane1/u_gram.tag_hold[13]``
func  hold    +0.089   ``u_lane3/u_gram.out_tag[15]`` to ``u_lane3/u_gram.tag_hold[13]``
shift setup   +2.005   ``rst_n`` to ``u_lane2/u_hist_port.writes_issued[0]``, recovery
shift setup   +2.005   ``rst_n`` to ``u_lane2/u_hist_port.writes_issued[1]``, recovery
shift setup   +2.005   ``rst_n`` to ``u_lane2/u_hist_port.hreq_write``, recovery
shift setup   +2.005   ``rst_n`` to ``u_lane2/u_hist_port.hreq_valid``, recovery
shift setup   +2.005   ``rst_n`` to ``u_lane3/u_hist_port.writes_issued[0]``, recovery
shift hold    +0.082   ``u_hist_bank1.request_wdata[10]`` to its SRAM
shift hold    +0.086   ``u_hist_bank1.request_wdata[18]`` to its SRAM
shift hold    +0.087   ``u_hist_bank1.request_wdata[13]`` to its SRAM
shift hold    +0.089   ``u_lane1/u_gram.out_tag[15]`` to ``u_lane1/u_gram.tag_hold[13]``
shift hold    +0.089   ``u_lane3/u_gram.out_tag[15]`` to ``u_lane3/u_gram.tag_hold[13]``
===== ======= ======== =======================================================

In the clock's own path group, the worst setup path of mode ``shift`` in
flat timing has +16.725 ns (``out_ready`` to ``u_egress.head_word[61]``).

Flat timing times the lanes' port paths against the top's own drivers
and loads instead of the lane's budgets, so its worst paths differ from
the lane's own. The pin-by-pin check passed in both modes,
with the top's worst setup share at ``u_lane0/res_tag[10]`` and
``u_lane3/res_tag[10]``, 0.495 ns inside the budget, and its worst hold
share at ``u_lane3/scan_in[0]``, 0.017 ns inside, at the fast corner.

5 Clock gate enables
====================

The enable paths of the 92 gates at the top and the 66 gates of the lane
were read from sign-off's timing reports of the final layouts, setup at
the slow corner and hold at the fast one, in mode ``func``. The three worst
of each level and check are given below.

===== ===== ======== ===========================================================
Level Check Slack    Gate, from
===== ===== ======== ===========================================================
top   setup +1.486   ``u_idft.u_file.g_word[4].u_word_gate``, ``u_idft.size[0]``
top   setup +1.507   ``u_idft.u_file.g_word[5].u_word_gate``, ``u_idft.size[0]``
top   setup +1.574   ``u_idft.u_file.g_word[7].u_word_gate``, ``u_idft.size[0]``
top   hold  +0.308   ``u_idft.u_emitted_gate``, ``u_idft.second_run``
top   hold  +0.323   ``u_dist.u_config.g_active[0].u_gate``, ``u_dist.u_config.renewed[0]``
top   hold  +0.326   ``u_dist.u_config.g_active[3].u_gate``, ``u_dist.u_config.renewed[3]``
lane  setup +0.326   ``u_hist_port.u_request_gate``, input ``hreq_ready``
lane  setup +0.673   ``u_accept.u_beat_gate``, input ``sub_valid``
lane  setup +0.901   ``u_hist_port.u_response_gate``, input ``hrsp_valid``
lane  hold  +0.360   ``u_apply.u_acc_gate``, ``u_apply.stage_valid[1]``
lane  hold  +0.364   ``u_apply.g_numerator[2].u_numerator_gate``, ``u_apply.stage_step[1][1]``
lane  hold  +0.364   ``u_apply.g_numerator[0].u_numerator_gate``, ``u_apply.stage_step[1][2]``
===== ===== ======== ===========================================================

Every gate takes its clock ahead of its registers by its delay and its
sub-tree, so its enable has less than a period. At the top the worst
still has 1.486 ns. In the lane the three worst start at input ports,
whose budgets leave the rest of the period to the lane, and the worst
has 0.326 ns. The next worst lane gate enable from a register has
4.551 ns. Sign-off's setup and hold items include these paths.

6 Deal bus and tie cells
========================

The deal bus has 1,462 planned repeaters on 76 nets, the longest path
4,461 um. Timed with sign-off's parasitics at the slow corner, its worst
slew and the top's worst share of the 6.0 ns input budget at the deal
pins of each lane are given below.

=========================== ================ ================
Figure                      capelin-21       capelin-22
=========================== ================ ================
worst slew on the bus       1.181 ns         0.185 ns
nets over 0.3 ns            338 of 452       0 of 1,538
top's share, ``u_lane0``    2.950 ns         2.309 ns
top's share, ``u_lane1``    3.932 ns         3.516 ns
top's share, ``u_lane2``    3.911 ns         3.599 ns
top's share, ``u_lane3``    5.290 ns         5.247 ns
=========================== ================ ================

The shares were read with the pin-by-pin check and every input budget set
to zero, so that it lists the share of every deal pin. The repeaters
brought the slew down, but the top's share at the far lane fell only from
5.290 to 5.247 ns. Its 4.46 mm of repeated wire take about 4.2 ns at the
0.94 ns per mm of Lane port budgets, section 3, so that share is set by
the distance and stays inside the 6.0 ns budget. The SRAM tie cells stay
shared through repair, with 3,532 tied pins on 462 tie cells.

7 Open
======

The top's register skew without derates is 0.302 ns against the
project's target of 0.3 ns. It stays in signoff/pending after three
attempts: the SRAM clock buffers beside their branch drivers (0.275 ns,
commit ``47bdad3``), the strongest branch drivers (0.339 ns, commit
``6ca1a8d``), and the gated tree with the branch drivers sized to their
arrival before the edit and a tighter tree bound (0.302 ns, this run).
Sign-off does not judge it, and setup, hold and every lane budget are met
with it.

The kit's extra DRC rules, which the top's sign-off leaves out, passed
alone on this run's GDS after the hand-off, with no marker (run record
drc-01).

8 Pictures
==========

The layout of the top after detailed routing, and its clock nets alone,
are shown below, as ``make top-layout-picture`` and ``make
top-clock-picture`` drew them from the final DEF of this run. They are
kept in runs/pictures, since doc/ shows the last release.

.. image:: pictures/capelin-22_layout.png
   :alt: Top level after detailed routing, run capelin-22

.. image:: pictures/capelin-22_clock_tree.png
   :alt: Clock nets of the top level, run capelin-22

9 Release runs and hand-off
===========================

The release runs ran on the build of this run, the lane's beside the
top's sign-off and the top's after it, each with its own output folder::

    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_RUN=capelin-22`` then gathered 48 files, with the
manifest naming commit ``2c4f6c4`` unmarked, and every written constraint
file was read back in a fresh session with no message::

    handoff gds: capelin, 289 cells, 4 eq_lane, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x32_c2_bm_bist, PASS
    handoff read capelin func: capelin capelin_func.sdc, 1 clocks, no message, PASS
    handoff: 48 files of run capelin-22 in build/handoff

The read check's worst setup and hold equal sign-off's at the top (+0.526
and +0.082 ns) and are within 1 ps of them in the lane (+0.183 and
+0.089 ns) in mode ``func``. In mode ``shift`` they are +3.017 and
+0.082 ns at the top and +13.914 and +0.089 ns in the lane, against
sign-off's +3.017, +0.082, +13.915 and +0.089 ns.

The release runs left out the extra benches, as sign-off does at a
release. The top's run listed mutants 2, 29 and 102 as survivors and the
lane's mutants 6, 23, 97, 105 and 109, with control at 85% (17 of 20)
in the lane against 95% in the build's own run. Mutant 102 is caught by
the case ``wrap`` (run record bench-05), top mutant 2 by the cycle count
bench of run record bench-06, and lane mutants 97 and 109 by the lane
port bench. All three are extra benches, which a release run leaves out,
and the first two were added after this run. The others are explained in run records
bench-01 to bench-03, where lane mutants 23 and
105 carry the numbers 25 and 107 (the same lines of ``lane_ls.sv`` and
``eq_lane.sv``). The mean clock arrival at the top's registers, which the
written port delays count from, is 2.570, 1.639 and 1.107 ns at the slow,
typical and fast corners. The floorplan check of the final layout found
no miss, with the top's starting utilization at 52.33% of the frozen
core.
