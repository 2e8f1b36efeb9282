.. =====================================================================
.. capelin-20.rst
.. The top's clock spread found and fixed, and the whole run after it
.. =====================================================================

=====================================================================
capelin-20: the top's clock spread fixed, SIGNOFF PASS at both levels
=====================================================================

1 Clock spread of the top
=========================

1.1 Observation
---------------

Run capelin-19 left the top's registers 0.833 ns apart in clock insertion
without derates at the slow corner, against the tree builder's bound of
0.3 ns and 0.271 ns in capelin-16, and 38 lane pins outside their port
budgets (run record capelin-19, section 4). The pending list put the
growth in the repairs after the tree.

1.2 Diagnosis
-------------

Each saved stage of capelin-19's build was timed again in a session of
its own at the slow corner, with the placement's parasitic estimate, no
derates, and the rising clock's latest arrival at every register of the
top. The registers lay at 2.637 to 3.292 ns at the tree stage, and at the
same figures after global routing, detailed routing and the final stage,
with the same clock cells in every stage. The spread was therefore there
from the tree stage on, and the repairs after it did not change it, so
the pending list's account was wrong. The arrivals fell into two groups,
4,764 registers at 2.60 to 2.90 ns and 2,641 at 3.10 to 3.30 ns. With the
final parasitics of the flow the registers lay at 2.351 to 3.092 ns.

The latest register, ``u_idft.acc_old_q[3]``, was traced up the tree,
with the arrival at each buffer's output::

    clkbuf_7_1_0_clk   sg13g2_buf_16  fanout 6  1.281 ns  slew 0.177 ns
    clkbuf_8_2_0_clk   sg13g2_buf_8   fanout 8  1.755 ns  slew 0.454 ns
    clkbuf_9_3_0_clk   sg13g2_buf_4   fanout 1  2.194 ns  slew 0.083 ns
    clkbuf_10_4_0_clk  sg13g2_buf_16  fanout 2  2.354 ns  slew 0.081 ns

The branch ``clkbuf_8_2_0_clk`` took 0.474 ns and the buffer after it
0.439 ns, where the stages around them take 0.15 to 0.2 ns. Six of the
branch's eight loads were the buffers of SRAM clock pins. After the tree is
built, the flow moves each SRAM clock pin up the tree to a branch that
arrives about 1 ns ahead of the registers that capture its read
(Capelin-MUD floorplan, section 9), and gave each a buffer placed at the
SRAM. The wire from the branch to each of six SRAMs therefore hung on the
branch, 0.56 pF in all, and every register below it came about 0.5 ns
late. The branches ``clknet_8_0_0_clk`` and ``clknet_7_1_0_clk`` carried
four SRAM buffers each in the same way.

The tree builder's own figure, 216.8 ps of skew and 102.2 ps that routing
may add, is taken before the SRAM move. Its message that the registers
lie 670 ps apart by the timer counts derates and both clock edges, and
gave 634 ps in capelin-16 as well, so it did not show the fault.

1.3 Fix
-------

Commit ``47bdad3`` places the SRAM clock buffer beside the driver of the
branch that it hangs on, so that the wire to the SRAM hangs on the new
buffer and the branch sees one input pin nearby. The branches and the
SRAM leads are chosen as before. The stage now prints the range of the
registers' latest clock arrival before and after the move, with the
flow's derates and corners. In this run::

    sram clock: registers 2.964 to 3.066 ns before the edit
    sram clock: registers 2.982 to 3.139 ns after the edit

The branch ``clkbuf_8_2_0_clk`` still drives six SRAM buffers, now with a
slew of 0.120 ns, and ``u_idft.acc_old_q[3]`` is clocked at 2.760 ns
against 3.288 ns at the tree stage, timed as in section 1.2. The SRAM
leads as built lie at 0.470 to 1.107 ns against the target of 1.0 ns,
where capelin-19 had 0.245 to 1.700 ns.

2 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit ``47bdad3``. It rebuilt both levels, ran sign-off on
the lane and on the top, the stricter antenna reading and ``make
checks``. The verdict lines were::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 28 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2142 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

Every own check of the project passed. The release runs and the hand-off
were not made on this build, because its global route still left 3 tracks
over capacity; they followed on the next layout, run capelin-21.

3 Sign-off figures
==================

The figures below come from the two sign-off reports of this run, with
those of capelin-19 beside the top's where they changed.

=================================== ============== ============== ==============
Figure                              eq_lane        capelin        capelin-19
=================================== ============== ============== ==============
setup slack, slow corner            +0.289 ns      +0.570 ns      +0.194 ns
hold slack, worst corner            +0.093 ns      +0.092 ns      +0.092 ns
register clock skew (sign-off)      0.128 ns       0.275 ns       0.833 ns
static IR drop                      0.034%         0.159%         0.125%
synthesized cells                   17,082         36,042
logic cells, sign-off's count       16,117         33,549
placed cells                        20,338         51,588         51,743
cell area                           411,123 um2    886,276 um2    875,185 um2
wire length                         904,300 um     6,325,816 um   6,301,510 um
power, workload                     14.8 mW        131.9 mW       131.5 mW
die area                            679,747 um2    11,407,227 um2
router violations, DRC violations   0, 0           0, 0
lines and branches covered          99.0%, 99.0%   99.4%, 99.2%
mutants caught (control)            93% (95%)      93% (95%)
workload rate                       13.496 M/s     13.496 M/s
=================================== ============== ============== ==============

The lane is the lane of capelin-19, rebuilt from the same files. All
levels together hold 51,588 + 4 x 20,338 = 132,940 placed cells.

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level, as sign-off reported them in mode ``func``, are
listed below with their slack in ns. Mode ``shift`` gives the same hold
paths, and setup slack of 13.956 ns in the lane and 1.386 ns at the top,
where the worst paths run from the reset synchronizer to the accumulator
banks.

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
    capelin setup  0.570  u_collect.buffer_state[0][0] -> u_collect.g_buffer[0].u_sram.u_macro/A_WEN
                   0.609  u_hist_bank5.u_sram.u_macro/A_DOUT[62] -> u_hist_bank5.rsp_data[62]
                   0.647  u_hist_bank5.u_sram.u_macro/A_DOUT[48] -> u_hist_bank5.rsp_data[48]
                   0.667  u_acc_bank7.u_sram.u_macro/A_DOUT[59] -> u_acc_bank7.rsp_data[59]
                   0.672  u_hist_bank0.u_sram.u_macro/A_DOUT[19] -> u_hist_bank0.rsp_data[19]
    capelin hold   0.092  out_ready -> u_egress.out_valid
                   0.102  u_idft.pending_word[12] -> u_idft.pending_word[13]
                   0.102  u_combine.p_soft_q[3][3] -> u_combine.p_soft_q[3][4]
                   0.105  u_combine.p_soft_q[3][3] -> u_combine.p_soft_q[4][3]
                   0.107  u_idft.pending_word[16] -> u_idft.pending_word[17]

With the registers clocked together, the top's worst setup paths are now
the SRAM reads and the collector's write enable, where capelin-19 had the
crossbar's lane side.

4 Flat timing
=============

The five worst paths of the flat design in each mode and corner are
listed below, in ns. The slack is positive everywhere.

::

    func slow   0.181  out_ready -> u_egress.out_valid (hold)
                0.263  in_data[7] -> u_ingress.u_pin_skid.skid_data[7] (hold)
                0.266  out_ready -> u_egress.head_word[69] (hold)
                0.449  u_lane1/u_apply.u_mult.b_q[1] -> u_lane1/u_apply.u_mult.product[30] (setup)
                0.449  u_lane2/u_apply.u_mult.b_q[1] -> u_lane2/u_apply.u_mult.product[30] (setup)
    func fast   0.048  out_ready -> u_egress.out_valid (hold)
                0.067  in_data[7] -> u_ingress.u_pin_skid.skid_data[7] (hold)
                0.082  out_ready -> u_egress.head_word[69] (hold)
                0.377  u_reset_sync.stage_second -> u_xbar.last_lane[9] (removal)
                0.494  u_reset_sync.stage_second -> u_hist_bank2.request_valid (removal)
    shift slow  0.181  out_ready -> u_egress.out_valid (hold)
                0.263  in_data[7] -> u_ingress.u_pin_skid.skid_data[7] (hold)
                0.266  out_ready -> u_egress.head_word[69] (hold)
                1.015  u_reset_sync.stage_second -> u_xbar.last_lane[9] (removal)
                1.317  u_reset_sync.stage_second -> u_hist_bank2.request_valid (removal)
    shift fast  0.048  out_ready -> u_egress.out_valid (hold)
                0.067  in_data[7] -> u_ingress.u_pin_skid.skid_data[7] (hold)
                0.082  out_ready -> u_egress.head_word[69] (hold)
                0.377  u_reset_sync.stage_second -> u_xbar.last_lane[9] (removal)
                0.494  u_reset_sync.stage_second -> u_hist_bank2.request_valid (removal)

The four runs gave::

    flat timing capelin func slow: setup 0.449 ns, hold 0.181 ns, setup budget 0.041 ns, hold budget 0.111 ns, PASS
    flat timing capelin func fast: hold 0.048 ns, hold budget 0.041 ns, PASS
    flat timing capelin shift slow: setup 1.384 ns, hold 0.181 ns, setup budget 2.088 ns, hold budget 0.111 ns, PASS
    flat timing capelin shift fast: hold 0.048 ns, hold budget 0.041 ns, PASS

5 Lane port budgets
===================

Every signal pin of the four lane placements is inside its budgets in
both modes and at both corners, where capelin-19 had 38 pins over. The
tightest pins are ``u_lane0/res_tag[10]``, whose top-level share is
5.959 ns against the output budget of 6.0 ns, and
``u_lane2/hreq_wdata[19]``, 0.041 ns inside its hold budget at the fast
corner. The worst pin of each placement is listed in Lane port budgets,
section 6.2.

The check was seen to fail once more on a bad input, on this run's build:
with the lane's output budget of mode ``func`` set below the worst pin's
share by ``FLAT_BUDGET_OVERRIDE=output_max=5.9``, the slow run gave::

    flat timing capelin func slow: FAIL: lane budgets exceeded at 1 pins, worst u_lane0/res_tag[10] setup 0.059 ns over

6 Global route
==============

The global route stage's first route left 3 tracks over capacity, the
incremental routes of its repairs up to 6, and the final whole route of
the repaired top 3, on 3 gcell edges in the lane channel just east of the
spine. Every such edge had free tracks, and the detailed router finished
with no violation. Run record route-01, section 5, gives the cause. The
figures of the global route stage were::

    overflow of the final global route   3 tracks on 3 gcell edges (capelin-19: 2)
    tightest area                        116% at (1,483.2, 1,353.6) um
    wire length, final global route      7,450,325 um
    repair at global route               288 buffers for design rules, 819 cells resized for setup, 23 hold buffers
    flow setup slack after the repair    +0.843 ns (capelin-19: +0.449 ns)

7 Other checks
==============

The other checks gave the lines below::

    scan trace capelin: 8 chains of 2947 to 2948 flip-flops, through 16 block chains, PASS
    scan shift capelin: 8 chains, 24093 bits compared, none wrong, PASS
    latency rtl: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    latency netlist: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    throughput rtl: 13.496 M/s, floor 12.0, limiting unit idft (busy 92.2%), PASS
    clock report capelin func slow: utilization 54.21 %, clk registers insertion 2.530 to 3.084 ns, skew 0.555 ns, ... clk registers skew without derates 0.275 ns, ... PASS
    clock report capelin func fast: utilization 54.21 %, clk registers insertion 1.061 to 1.284 ns, skew 0.224 ns, ... clk registers skew without derates 0.107 ns, ... PASS

The top's registers now spread over 0.275 ns without derates at the slow
corner, inside the tree builder's bound of 0.3 ns. The lanes' clock pins
arrive at 1.223 to 1.573 ns and the SRAMs' at 1.531 to 2.024 ns.
The top placed 588 + 734 lane edge diodes, as in capelin-19.
