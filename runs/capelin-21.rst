.. =====================================================================
.. capelin-21.rst
.. No global route overflow at the top, and the run of release 1.0
.. =====================================================================

=====================================================================
capelin-21: no global route overflow, the run of release 1.0
=====================================================================

1 Changes since capelin-20
==========================

1.1 Rail stacks in the channel above the lanes
----------------------------------------------

Capelin-20 left the top's final global route with 3 tracks over capacity,
on gcell edges at the TopMetal1 strap columns of the channel between the
lane row and the lowest SRAMs (run record route-01, section 5). Commit
``237bc9a`` leaves out every second rail via stack in that channel, as
the Capelin-MUD floorplan, section 8, describes. The power grid stage
prints::

    channel stacks: 1109 kept, 1104 removed in y 895.86 to 1050.84 um

The first layout with the change also left out stacks on the short rail
pieces between two lanes, and the flow's power analysis failed on it::

    Cut off from the main part of net VDD: 2 part(s) with 52 cell and 0 block pins.

A rail piece with fewer than three stacks now keeps them all. Run record
route-01, section 6, gives the global route before and after.

1.2 Clock branch drivers
------------------------

The changed power grid moved the placement. In a layout of commit
``237bc9a`` the SRAM clock edit of the Capelin-MUD floorplan, section 9,
put seven SRAM clock buffers on one branch. Timed after the tree stage at
the slow corner, with the placement's parasitics and no derates, the tree
from the latest register up read::

    clknet_9_0_0_clk   sg13g2_buf_8   fanout 2               1.836 ns  slew 0.074 ns
    clknet_8_0_0_clk   sg13g2_buf_1   fanout 8, 7 SRAM bufs  1.562 ns  slew 0.464 ns
    clknet_7_0_0_clk   sg13g2_buf_4   fanout 2, 1 SRAM buf   1.152 ns  slew 0.053 ns

The tree builder had sized the branch's driver for its few loads, and the
seven buffer inputs gave it a slew of 0.46 ns. The stage had printed::

    sram clock: registers 2.767 to 2.872 ns before the edit
    sram clock: registers 2.840 to 3.273 ns after the edit

Commit ``6ca1a8d`` makes every driver that takes an SRAM buffer the
strongest cell of its kind. In this run the stage printed::

    sram clock: registers 2.767 to 2.872 ns before the edit
    sram clock: clkbuf_7_0_0_clk sg13g2_buf_4 to sg13g2_buf_16
    sram clock: clkbuf_8_0_0_clk sg13g2_buf_1 to sg13g2_buf_16
    sram clock: clkbuf_8_1_0_clk sg13g2_buf_1 to sg13g2_buf_16
    sram clock: clkbuf_8_2_0_clk sg13g2_buf_4 to sg13g2_buf_16
    sram clock: clkbuf_8_3_0_clk sg13g2_buf_1 to sg13g2_buf_16
    sram clock: registers 2.709 to 2.886 ns after the edit

The SRAM leads as built lie at 0.709 to 1.406 ns against the target of
1.0 ns (0.470 to 1.107 ns in capelin-20).

1.3 Route report
----------------

With no overflow in the final global route, the congestion report took
the markers of the repair's incremental route, so the flow printed four
edges over capacity where the route's own summary had none. Commit
``97e227b`` clears the earlier markers before the final route.

2 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit ``6ca1a8d``. It rebuilt both levels, ran sign-off on
the lane and on the top, the stricter antenna reading and ``make
checks``. The release runs of both levels followed on the same build,
each into a folder of its own, and then ``make handoff``. The verdict
lines were::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 28 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2073 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)
    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 31 passed; not applicable: frozen, rebuilt, faults

The last two lines are those of the release runs of the lane and of the
top. Every own check of the project passed.

The top's first release run failed on one item::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.55151, recorded as 0.19355 (within 0.167)
    SIGNOFF FAIL capelin (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The release bar compares the run's figures with those that ``--record``
had written into the checkout's ``runs/signoff.csv``. While that run went
on, the file had been set back to the commit's copy, which holds the
figures of capelin-19, for the hand-off of section 8. The recorded file
was put back and the top's release run made again on the same build; its
verdict is the last line above.

A first ``make signoff`` of the same commit, in a checkout of its own,
lost its top sign-off step to the machine's memory limit, while the kit's
extra DRC rules ran beside it; its lane step, its checks and its antenna
reading passed with the figures given here, and its final DEF equals this
run's. The run above was made again without the extra DRC rules beside
it; the lane's release run started once its top sign-off was under way.

3 Sign-off figures
==================

The figures below come from the two sign-off reports of this run, with
those of capelin-20 beside the top's.

=================================== ============== ============== ==============
Figure                              eq_lane        capelin        capelin-20
=================================== ============== ============== ==============
setup slack, slow corner            +0.289 ns      +0.552 ns      +0.570 ns
hold slack, worst corner            +0.093 ns      +0.111 ns      +0.092 ns
register clock skew (sign-off)      0.128 ns       0.339 ns       0.275 ns
static IR drop                      0.034%         0.117%         0.159%
synthesized cells                   17,082         36,042         36,042
logic cells, sign-off's count       16,117         33,549         33,549
placed cells                        20,338         52,764         51,588
cell area                           411,123 um2    889,323 um2    886,276 um2
wire length                         904,300 um     6,336,922 um   6,325,816 um
power, workload                     14.8 mW        132.0 mW       131.9 mW
die area                            679,747 um2    11,407,227 um2 11,407,227 um2
router violations, DRC violations   0, 0           0, 0           0, 0
lines and branches covered          99.0%, 99.0%   99.4%, 99.2%   99.4%, 99.2%
mutants caught (control)            93% (95%)      93% (95%)      93% (95%)
workload rate                       13.496 M/s     13.496 M/s     13.496 M/s
=================================== ============== ============== ==============

The lane is the lane of capelin-20, rebuilt from the same files. All
levels together hold 52,764 + 4 x 20,338 = 134,116 placed cells.

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level, as sign-off reported them in mode ``func``, are
listed below with their slack in ns. Mode ``shift`` gives the same hold
paths, and setup slack of 13.956 ns in the lane and 2.132 ns at the top,
where the worst paths are the recovery of the accumulator banks' request
registers from ``rst_n``.

::

    eq_lane setup  0.289  hreq_ready -> u_slots.dmrs_busy
                   0.311  sub_valid -> u_accept.beat_data[6]
                   0.312  sub_valid -> u_accept.beat_data[4]
                   0.314  hreq_ready -> u_ls.holding
                   0.314  sub_valid -> u_accept.beat_data[0]
    eq_lane hold   0.093  u_accept.fill_slot[0] -> u_slots.g_slot[2].refs_q[2]
                   0.108  u_ls.held_new[2] -> u_slots.g_slot[0].g_held[2].word_q[15]
                   0.112  u_ls.hist_q[5] -> u_slots.g_slot[2].g_hist[2].word_q[15]
                   0.114  u_slots.g_slot[0].g_held[0].word_q[27] -> u_slots.g_slot[1].g_held[2].word_q[61]
                   0.115  u_slots.g_slot[0].header_q[11] -> u_slots.g_slot[0].refs_q[3]
    capelin setup  0.551  u_hist_bank5.u_sram.u_macro -> u_hist_bank5.rsp_data[45]
                   0.557  u_acc_bank5.u_sram.u_macro -> u_acc_bank5.rsp_data[61]
                   0.580  u_idft.three_valid[0] -> u_idft.pending_word[15]
                   0.589  u_acc_bank5.u_sram.u_macro -> u_acc_bank5.rsp_data[52]
                   0.607  u_acc_bank7.u_sram.u_macro -> u_acc_bank7.rsp_data[56]
    capelin hold   0.111  u_dist.u_config.g_pending[7].entry[31] -> u_dist.u_config.active_noise[123]
                   0.114  u_acc_bank1.request_wdata[29] -> u_acc_bank1.u_sram.u_macro
                   0.114  u_dist.u_config.g_pending[7].entry[32] -> u_dist.u_config.active_noise[124]
                   0.115  u_hist_bank3.request_wdata[9] -> u_hist_bank3.u_sram.u_macro
                   0.115  u_dist.u_config.g_pending[7].entry[30] -> u_dist.u_config.active_noise[122]

The top's worst setup paths are SRAM reads, as in capelin-20.

4 Flat timing
=============

The five worst paths of the flat design in each mode and corner are
listed below, in ns. The slack is positive everywhere.

::

    func slow   0.271  u_acc_bank1.request_wdata[29] -> u_acc_bank1.u_sram.u_macro (hold)
                0.276  u_hist_bank3.request_wdata[9] -> u_hist_bank3.u_sram.u_macro (hold)
                0.278  u_acc_bank1.request_wdata[24] -> u_acc_bank1.u_sram.u_macro (hold)
                0.449  u_lane1/u_apply.u_mult.b_q[1] -> u_lane1/u_apply.u_mult.product[30] (setup)
                0.449  u_lane2/u_apply.u_mult.b_q[1] -> u_lane2/u_apply.u_mult.product[30] (setup)
    func fast   0.092  u_lane1/u_accept.fill_slot[0] -> u_lane1/u_slots.g_slot[2].refs_q[2] (hold)
                0.092  u_lane2/u_accept.fill_slot[0] -> u_lane2/u_slots.g_slot[2].refs_q[2] (hold)
                0.092  u_lane3/u_accept.fill_slot[0] -> u_lane3/u_slots.g_slot[2].refs_q[2] (hold)
                0.545  u_reset_sync.stage_second -> u_hist_bank2.request_valid (removal)
                0.546  u_reset_sync.stage_second -> u_hist_bank3.request_valid (removal)
    shift slow  0.271  u_acc_bank1.request_wdata[29] -> u_acc_bank1.u_sram.u_macro (hold)
                0.276  u_hist_bank3.request_wdata[9] -> u_hist_bank3.u_sram.u_macro (hold)
                0.278  u_acc_bank1.request_wdata[24] -> u_acc_bank1.u_sram.u_macro (hold)
                1.443  u_reset_sync.stage_second -> u_hist_bank2.request_valid (removal)
                1.450  u_reset_sync.stage_second -> u_hist_bank0.request_valid (removal)
    shift fast  0.092  u_lane1/u_accept.fill_slot[0] -> u_lane1/u_slots.g_slot[2].refs_q[2] (hold)
                0.092  u_lane2/u_accept.fill_slot[0] -> u_lane2/u_slots.g_slot[2].refs_q[2] (hold)
                0.092  u_lane3/u_accept.fill_slot[0] -> u_lane3/u_slots.g_slot[2].refs_q[2] (hold)
                0.546  u_reset_sync.stage_second -> u_hist_bank2.request_valid (removal)
                0.546  u_reset_sync.stage_second -> u_hist_bank3.request_valid (removal)

The worst setup path of mode ``shift`` has 2.132 ns. The four runs gave::

    flat timing capelin func slow: setup 0.449 ns, hold 0.271 ns, setup budget 0.422 ns, hold budget 0.130 ns, PASS
    flat timing capelin func fast: hold 0.092 ns, hold budget 0.070 ns, PASS
    flat timing capelin shift slow: setup 2.132 ns, hold 0.271 ns, setup budget 2.337 ns, hold budget 0.130 ns, PASS
    flat timing capelin shift fast: hold 0.092 ns, hold budget 0.070 ns, PASS

The worst hold path of the flat design at the fast corner is now the
lane's own, 0.092 ns against 0.093 ns in the lane's sign-off, where
capelin-20 had 0.048 ns from ``out_ready`` to ``u_egress.out_valid``.

5 Lane port budgets
===================

Every signal pin of the four lane placements is inside its budgets in
both modes and at both corners. The tightest pins are ``u_lane0/scan_en``,
whose top-level share is 5.578 ns against the input budget of 6.0 ns, and
``u_lane0/hreq_wdata[55]``, 0.070 ns inside its hold budget at the fast
corner; capelin-20 had 0.041 ns of margin in both. The worst pin of each
placement is listed in Lane port budgets, section 6.2.

6 Global route
==============

The global route stage's first route and the final whole route of the
repaired top left no track over capacity, and the detailed router
finished with no violation. Run record route-01, section 6, gives the
map and the figures beside those of capelin-20. The final route printed::

    Final global route: 0 gcell edges over capacity

7 Other checks
==============

The other checks gave the lines below::

    scan trace capelin: 8 chains of 2947 to 2948 flip-flops, through 16 block chains, PASS
    scan shift capelin: 8 chains, 24093 bits compared, none wrong, PASS
    latency rtl: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    latency netlist: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    throughput rtl: 13.496 M/s, floor 12.0, limiting unit idft (busy 92.2%), PASS
    clock report capelin func slow: utilization 54.24 %, clk registers insertion 2.296 to 2.894 ns, skew 0.597 ns, ... clk registers skew without derates 0.339 ns, ... PASS
    clock report capelin func fast: utilization 54.24 %, clk registers insertion 0.975 to 1.222 ns, skew 0.247 ns, ... clk registers skew without derates 0.138 ns, ... PASS

The top's registers spread over 0.339 ns of clock insertion without
derates at the slow corner, against 0.275 ns in capelin-20 and the tree
builder's bound of 0.3 ns. Sign-off does not judge this figure, and
setup, hold and every lane port budget are met with it. The latest register, ``u_xbar.lane_stage1[13]``, and the
earliest, ``u_combine.queue_data[0][10]``, were traced up the tree with
the sign-off parasitics and no derates: 2.563 and 2.224 ns. Both paths
pass the same number of stages, every branch has a slew under 0.16 ns,
and the difference is spread over the stages, such as a buffer at
(2,303, 1,380) um that drives a single load 574 um west, in the spine; the
SRAM branches of section 1.2 arrive at 1.305 and 1.191 ns with slews of
0.049 and 0.039 ns. No single branch is overloaded as in capelin-19, and
the spread stands in signoff/pending with its figure and this cause.

The top placed 588 + 734 lane edge diodes, as in capelin-20.

8 Hand-off
==========

``make handoff HANDOFF_RUN=capelin-21`` ran on the same build after
sign-off, in the checkout of commit ``6ca1a8d``. The figures file that
``--record`` had written (``runs/signoff.csv``) was kept aside and the
checkout's copy set back to the commit's first, so that the manifest
names the commit without a mark of changed files. It gave::

    handoff gds: capelin, 288 cells, 4 eq_lane, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x32_c2_bm_bist, PASS
    handoff sdc eq_lane func: eq_lane func, 311 ports in 20 groups, PASS
    handoff sdc eq_lane shift: eq_lane shift, 311 ports in 20 groups, PASS
    handoff sdc capelin func: capelin func, 292 ports in 17 groups, PASS
    handoff sdc capelin shift: capelin shift, 290 ports in 15 groups, PASS
    handoff read eq_lane func: eq_lane eq_lane_func.sdc, 1 clocks, no message, PASS
    handoff read eq_lane shift: eq_lane eq_lane_shift.sdc, 1 clocks, no message, PASS
    handoff read capelin func: capelin capelin_func.sdc, 1 clocks, no message, PASS
    handoff read capelin shift: capelin capelin_shift.sdc, 1 clocks, no message, PASS
    handoff: 48 files of run capelin-21 in build/handoff

The read checks gave worst setup and hold slack over the three corners of
0.551 and 0.111 ns at the top in mode ``func`` (sign-off: 0.552 and
0.111 ns), 2.132 and 0.111 ns in mode ``shift``, and 0.288 and 0.091 ns in
the lane (sign-off: 0.289 and 0.093 ns). The top's mean register clock
arrival, from which its port budgets count, is 2.557 ns at slow, 1.618 ns
at typical and 1.089 ns at fast.

The floorplan check on this build found 0 misses against the floorplan
and the placed targets, and the layout picture of the README was drawn
from this run's final DEF.

9 Not run
=========

The kit's extra DRC rules were started on the top's GDS of an earlier
build of the same commit, whose final DEF equals this run's, beside this
run's sign-off; they were stopped when memory ran short, and were not run
again. The kit's density rules were not run, because the GDS
carries no fill. The per-stage IR drop was not taken.
