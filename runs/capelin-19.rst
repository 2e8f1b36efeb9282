.. =====================================================================
.. capelin-19.rst
.. Whole run with SIGNOFF PASS at both levels, and release 1.0
.. =====================================================================

================================================================
capelin-19: SIGNOFF PASS at both levels, the run of release 1.0
================================================================

The name release 1.0 was later withdrawn from this run's commit, since
its lane port budget check failed, and given to commit ``6ca1a8d`` of run
capelin-21. Run record capelin-20 gives the cause of the misses below.

1 Run
=====

``make signoff NUM_CORES=8`` ran in a clean checkout of commit
``f146464``. The first call asked for ``--record`` and ``--release``
together, which sign-off refuses, so both sign-off runs stopped at once
after the build. ``make signoff`` was then called again with
``SIGNOFF_FLAGS=--record`` in the same checkout. It found every stage up
to date and ran both sign-off runs, the stricter antenna reading and
``make checks``. The release runs of both levels followed on the same
build, each into a folder of its own. The verdict lines were::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 24 passed, 4 failed (check-flat-timing-func_slow check-flat-timing-func_fast check-flat-timing-shift_slow check-flat-timing-shift_fast)
    antenna strict capelin: 0 markers in 31 rules, deck 2354 s, PASS
    signoff: 1 of 4 steps failed (eq_lane, capelin, checks, antenna)
    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 31 passed; not applicable: frozen, rebuilt, faults

The last two lines are those of the release runs of the lane and of the
top.

The four flat timing runs failed on the pin-by-pin lane budgets alone
(section 4). Every other check of the project passed. The budget check
was also seen to fail on a bad input on this build: with the lane's
input budget of mode ``shift`` set to 21.5 ns by
``FLAT_BUDGET_OVERRIDE=input_max=21.5``, the worst pin became
``u_lane2/scan_in[0]``, 0.385 ns over.

2 Sign-off figures
==================

The figures below come from the two sign-off reports of this run.

=================================== ============== ==============
Figure                              eq_lane        capelin
=================================== ============== ==============
setup slack, slow corner            +0.289 ns      +0.194 ns
hold slack, worst corner            +0.093 ns      +0.092 ns
static IR drop                      0.034%         0.125%
synthesized cells                   17,082         36,042
logic cells, sign-off's count       16,117         33,549
placed cells                        20,338         51,743
die area                            679,747 um2    11,407,227 um2
router violations, DRC violations   0, 0           0, 0
lines and branches covered          99.0%, 99.0%   99.4%, 99.2%
mutants caught (control)            93% (95%)      93% (95%)
workload rate                       13.496 M/s     13.496 M/s
=================================== ============== ==============

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level, as sign-off reported them in mode ``func``, are
listed below with their slack in ns. Mode ``shift`` gives the same hold
paths, and setup slack of 13.956 ns in the lane and 1.194 ns at the top,
where the worst paths run from ``rst_n`` to the accumulator banks.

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
    capelin setup  0.194  u_xbar.hreq_ready[3] -> u_xbar.ingress_wdata[250]
                   0.249  u_collect.grant_lane[1] -> u_collect.hold_invalid
                   0.286  u_collect.grant_lane[1] -> u_collect.hold_point[0]
                   0.327  u_xbar.hreq_ready[3] -> u_xbar.ingress_wdata[203]
                   0.391  u_lane0 -> u_collect.buffer_symbol[1][1]
    capelin hold   0.091  u_acc_bank1.request_wdata[29] -> u_acc_bank1.u_sram.u_macro
                   0.100  u_idft.pending_word[16] -> u_idft.pending_word[17]
                   0.101  u_acc_bank0.request_addr[7] -> u_acc_bank0.request_addr[8]
                   0.102  u_idft.pending_word[12] -> u_idft.pending_word[13]
                   0.102  u_acc_bank0.request_wdata[22] -> u_acc_bank0.u_sram.u_macro

3 Flat timing
=============

The five worst paths of the flat design in each mode and corner are
listed below, in ns. The slack is positive everywhere.

::

    func slow   0.026  scan_en -> u_xbar.lane_stage1[0] (hold)
                0.047  scan_en -> u_hist_bank3.rsp_data[44] (hold)
                0.047  scan_en -> u_hist_bank3.rsp_data[4] (hold)
                0.193  u_xbar.hreq_ready[3] -> u_xbar.ingress_wdata[250] (setup)
                0.246  u_collect.grant_lane[1] -> u_collect.hold_invalid (setup)
    func fast   0.007  scan_en -> u_xbar.lane_stage1[0]
                0.019  in_data[44] -> u_ingress.u_pin_skid.skid_data[44]
                0.020  in_data[32] -> u_ingress.u_pin_skid.skid_data[32]
                0.368  u_reset_sync.stage_second -> u_xbar.last_lane[9] (removal)
                0.485  u_reset_sync.stage_second -> u_xbar.last_lane[8] (removal)
    shift slow  0.150  in_data[47] -> u_ingress.u_pin_skid.skid_data[47] (hold)
                0.152  in_data[117] -> u_ingress.u_pin_skid.skid_data[117] (hold)
                0.152  in_data[44] -> u_ingress.u_pin_skid.skid_data[44] (hold)
                0.998  u_reset_sync.stage_second -> u_xbar.last_lane[9] (recovery)
                1.193  rst_n -> u_acc_bank1.request_valid (recovery)
    shift fast  0.019  in_data[44] -> u_ingress.u_pin_skid.skid_data[44]
                0.020  in_data[32] -> u_ingress.u_pin_skid.skid_data[32]
                0.021  in_data[47] -> u_ingress.u_pin_skid.skid_data[47]
                0.368  u_reset_sync.stage_second -> u_xbar.last_lane[9] (removal)
                0.485  u_reset_sync.stage_second -> u_xbar.last_lane[8] (removal)

4 Lane port budgets
===================

The pin-by-pin check failed in all four runs::

    flat timing capelin func slow: FAIL: lane budgets exceeded at 38 pins, worst u_lane0/res_tag[8] setup 0.399 ns over
    flat timing capelin func fast: FAIL: lane budgets exceeded at 36 pins, worst u_lane0/hreq_wdata[12] hold 0.127 ns over
    flat timing capelin shift slow: FAIL: lane budgets exceeded at 34 pins, worst u_lane0/hreq_wdata[12] hold 0.289 ns over
    flat timing capelin shift fast: FAIL: lane budgets exceeded at 36 pins, worst u_lane0/hreq_wdata[12] hold 0.127 ns over

The top needs 6.399 ns after ``u_lane0/res_tag[8]``, against the output
budget of 6.0 ns, and outputs of ``u_lane0`` to ``u_lane2`` need up to
0.289 ns of hold after the lane's mean clock arrival, against 0 ns. The
clock report shows the cause. The top's registers spread over 2.629 to
3.782 ns of insertion at the slow corner, 0.833 ns without derates,
against 0.271 ns in capelin-16, while the lanes' clock pins arrive at
1.261 to 1.613 ns. The latest registers sit in the crossbar's lane side,
behind a tree branch (``clkbuf_8_2_0_clk``) that drives 0.56 pF at a slew
of 0.45 ns. The tree left the tree builder with the registers 670 ps apart
by the timer, as in capelin-16 (634 ps), so the spread grew in the repairs
that follow the tree. Lifting the hold of the top's port buffers and the
final global route did not change it (run record capelin-18, section 2).
The check stands open in the pending list.

5 Other checks
==============

The other checks gave the lines below::

    scan trace capelin: 8 chains of 2947 to 2948 flip-flops, through 16 block chains, PASS
    scan shift capelin: 8 chains, 24093 bits compared, none wrong, PASS
    latency rtl: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    latency netlist: worst uncontended read 5 cycles, bound 6, worst contended read 5 cycles, 32 of 32 lane and bank pairs read, PASS
    throughput rtl: 13.496 M/s, floor 12.0, limiting unit idft (busy 92.2%), PASS
    clock report capelin start: starting utilization 52.93 %, target 53 % within 1.0, PASS
    clock report eq_lane start: starting utilization 57.36 %, target 58 % within 1.0, PASS

The route stage buffered one delay cell near its load limit
(``max_cap16375``), and the global route left 2 tracks over capacity
(run record route-01). ``make handoff HANDOFF_RUN=capelin-19`` and ``make
LEVEL=capelin floorplan-check`` on the run's build gave::

    handoff gds: capelin, 289 cells, 4 eq_lane, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x32_c2_bm_bist, PASS
    handoff read eq_lane func: eq_lane eq_lane_func.sdc, 1 clocks, no message, PASS
    handoff read eq_lane shift: eq_lane eq_lane_shift.sdc, 1 clocks, no message, PASS
    handoff read capelin func: capelin capelin_func.sdc, 1 clocks, no message, PASS
    handoff read capelin shift: capelin capelin_shift.sdc, 1 clocks, no message, PASS
    handoff: 48 files of run capelin-19 in build/handoff
    floorplan targets: 0 misses
    pins checked: 294
    scan chains: 925, 926, 925, 926, 926, 925, 926, 926 flip-flops
    placed targets: 0 misses

The manifest names the commit as ``f146464`` marked as modified, because
the recording run had rewritten ``runs/signoff.csv`` in the checkout.

The layout picture of the README is this run's.

6 Not run
=========

The kit's extra DRC rules were left out of the top's sign-off, as on
every die of this size, and the density rules were not run, because the
GDS carries no fill.
