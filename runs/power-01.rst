.. =====================================================================
.. power-01.rst
.. Where the workload power of release 1.0 goes
.. =====================================================================

=====================================================================
power-01: where the workload power of release 1.0 goes
=====================================================================

1 Run
=====

The figures come from run capelin-21, the release run of commit
``6ca1a8d``. Its power check timed the workload case (``+test=workload``)
at the typical corner, with activity from a simulation without delays, and
wrote the power of each instance of each level. The cells of the top draw
72.58 mW in that file. With the four lanes counted at the 14.84 mW of the
lane run, the top reports 131.96 mW, as in sign-off.

The tables come from two make targets that were added after release 1.0.
The second was pointed at the build of capelin-21::

    make power-duty
    make power-split POWER_SIGNOFF=<capelin-21 build>/signoff \
      CHECK_NETLIST_capelin=<capelin-21 build>/capelin/final.v \
      CHECK_NETLIST_eq_lane=<capelin-21 build>/eq_lane/final.v

``power-split`` runs ``checks/power/power_split.py`` on each level. It reads
the instance file and the final netlist, traces the clock nets from the
clock port through buffers, inverters and clock gates, sorts every instance
into a kind and a unit, and fails unless the kinds add up to the sum of
the file within 0.01 mW. It failed on a copy of the lane file cut off in
mid-line, and passed on both levels of capelin-21::

    power split: FAIL: build/power/bad/truncated.tsv:66942: 2 fields, 6 wanted
    power split eq_lane: 92,940 instances, 14.84 mW against 14.84 mW in the file, PASS
    power split capelin: 445,586 instances, 72.58 mW against 72.58 mW in the file, PASS

It also failed on a netlist instance missing from the file, on a cell that
differs between the two, and on a file entry of a buffer that the netlist
does not hold. ``power-duty`` runs ``checks/power/enable_duty.py``, whose
method and checks are given in section 5. Run record power-02, section 1,
gives the commands that ran both targets again on a checkout of
``6ca1a8d`` with the scripts of ``0c25704``, which printed the same
tables.

2 Power by kind
===============

Registers are the scan flip-flops. A clock buffer or inverter belongs to a
gate's sub-tree when it lies between a clock gate's output and registers,
and to the trunk otherwise. Repair and port buffers are all buffers and
inverters off the clock nets, those of synthesis among them. In the file
of the top the four lane instances draw nothing, because each lane counts
with its run. The power of both levels by kind is given below.

=========================== ======= ===== ===== ====== ===== =====
Kind                        Top     Top   Top   Lane   Lane  Lane
                            cells   mW    %     cells  mW    %
=========================== ======= ===== ===== ====== ===== =====
Registers                     7,405 34.38  47.4  4,044  8.89  59.9
Clock tree, trunk             1,384 17.31  23.8    257  3.04  20.5
Clock tree, gated sub-trees     133  0.00   0.0    449  0.14   0.9
Clock gates                      17  0.03   0.0     42  0.09   0.6
SRAMs                            18 12.29  16.9      0  0.00   0.0
Repair and port buffers      15,907  4.72   6.5  4,571  0.80   5.4
Hold delay cells              1,077  0.14   0.2      0  0.00   0.0
Antenna, tie, fill, decap   398,541  0.28   0.4 73,097  0.00   0.0
Logic                        21,100  3.44   4.7 10,480  1.89  12.7
Lanes                             4  0.00   0.0
Total                       445,586 72.58 100.0 92,940 14.84 100.0
=========================== ======= ===== ===== ====== ===== =====

Registers and the clock tree with its gates draw 71.3% of the power of
the top and 81.9% of that of a lane. A register on the trunk draws 5.02 uW
at the top and 5.09 uW in the lane, almost all of it internal power at its
clock pin, whether or not it loads.

The buffers off the clock are listed below by the name that synthesis or
the flow gave them.

================================ ========= ====== ========== =======
Name                             Top cells Top mW Lane cells Lane mW
================================ ========= ====== ========== =======
``load_slew``                        2,497   1.69          6    0.00
``rebuffer``                         4,074   1.22      2,405    0.34
synthesis (numbered)                 5,702   0.92      1,434    0.25
``fanout``                           1,253   0.48        410    0.16
``max_cap``                          1,300   0.30          0    0.00
``hold``, ports, ``remap``, scan     1,081   0.10        316    0.04
================================ ========= ====== ========== =======

3 Power by unit
===============

An instance belongs to the unit that its name begins with. Tie cells are
named after the register or SRAM that they tie and count with it, and a
gate's sub-tree counts with the gate. Synthesis numbers its gates and the
flow names its repair cells by purpose, so logic, buffers, hold cells and
the trunk carry no unit and stand as unassigned. They draw 25.88 mW at the
top and 5.73 mW in a lane. The units of the top are given below, with the
eight banks of each kind taken together. The bank rows add the rounded
figures of the eight banks.

===================== ======= ========= ============ ===== =====
Unit                  Cells   Registers Gates and    SRAMs Total
                              mW        sub-trees mW mW    mW
===================== ======= ========= ============ ===== =====
``u_idft``              1,545      7.21         0.00  0.00  7.21
``u_combine``             994      4.71         0.00  0.00  4.71
``u_collect``             671      1.86         0.00  2.83  4.69
``u_ingress``             970      3.99         0.00  0.00  3.99
``u_xbar``                763      3.84         0.00  0.00  3.84
``u_hist_bank0`` to 7   2,922      5.71         0.00  5.28 10.98
``u_acc_bank0`` to 7    2,920      5.07         0.00  4.18  9.26
``u_dist``              1,034      1.24         0.03  0.00  1.27
``u_egress``              161      0.74         0.00  0.00  0.74
``u_reset_sync``            3      0.01         0.00  0.00  0.01
``u_lane0`` to 3            4      0.00         0.00  0.00  0.00
unassigned            433,599      0.00         0.00  0.00 25.88
Total                 445,586     34.38         0.03 12.29 72.58
===================== ======= ========= ============ ===== =====

The units of the lane are given below. The lane top level holds the three
front slot registers.

================= ====== ========= ============ =====
Unit              Cells  Registers Gates and    Total
                         mW        sub-trees mW mW
================= ====== ========= ============ =====
``u_gram``           673      2.07         0.10  2.17
``u_apply``          445      1.80         0.00  1.80
``u_recip``          224      0.99         0.00  0.99
``u_ls``             458      0.93         0.03  0.97
``u_slots``        2,728      0.69         0.09  0.78
``u_hist_port``      174      0.72         0.00  0.72
``u_mult0`` and 1    144      0.98         0.00  0.98
``u_accept``          90      0.36         0.00  0.36
``u_result``          91      0.33         0.00  0.33
lane top level         3      0.01         0.00  0.01
unassigned        87,910      0.00         0.00  5.73
Total             92,940      8.89         0.23 14.84
================= ====== ========= ============ =====

4 Clock tree
============

The trace from the clock port found 1,517 buffers and inverters at the top,
of which the tree builder placed 1,499 and 18 are SRAM clock buffers. The
trunk and the sub-tree below each kind of present gate are given below.
Other sinks are the 18 SRAM clock pins and the four lane clock pins.

======= ======================================= ===== ======= ===== ========= ======== =====
Level   Part                                    Gates Buffers Tree  Registers Register Other
                                                              mW              uW       sinks
======= ======================================= ===== ======= ===== ========= ======== =====
capelin trunk                                       0   1,384 17.31     6,829     5.02    22
capelin below ``u_dist.u_config.g_active[*]``       8      36  0.00       136     0.00     0
capelin below ``u_dist.u_config.g_pending[*]``      8      71  0.00       288     0.29     0
capelin below ``u_dist.u_config.u_tuning_gate``     1      26  0.00       152     0.00     0
eq_lane trunk                                       0     257  3.04     1,444     5.09     0
eq_lane below ``u_gram.g_acc[*]``                   8      49  0.08       280     2.65     0
eq_lane below ``u_ls.u_gate``                       1      40  0.03       256     0.68     0
eq_lane below ``u_slots.g_slot[*].g_gate[*]``      33     360  0.03     2,064     0.30     0
======= ======================================= ===== ======= ===== ========= ======== =====

Almost all of the tree power is in the trunk, which toggles in each cycle
and will keep doing so under any gating. The sub-trees below the present
gates draw 0.14 mW in a lane and nothing measurable at the top, whose
configuration gates opened in two cycles of the run at the most. Registers
behind the slot gates, open in 0.1 to 1.0% of cycles, draw 0.30 uW each
against 5.09 uW on the trunk.

5 Enable groups and their duty
==============================

5.1 Method
----------

``enable_duty.py`` reads the RTL of each level into Yosys, runs ``proc``,
flattens the hierarchy, maps register arrays to one register per word, and
runs ``opt_dff``. A group is a set of at least eight register bits on the
main clock that load on one enable net with one polarity. For a register
whose synchronous reset overrides its enable, the group loads on the enable
or the reset. Each word of an array forms a group, on its write enable. The
script keeps the nets of the group enables, the clock gate enables and the
SRAM pins ``A_MEN``, ``A_WEN`` and ``A_REN``, writes the flattened level as
Verilog under the module name of the level, and adds a counter of the
rising clock edges at which each is high. The top is flattened with the
lanes as black boxes, and the lane apart, from the files of
``designs/eq_lane.json``. For release 1.1 the same script finds the new
gates as the cells inside ``cap_clock_gate`` and counts their ``enable``
(run record power-02).

The workload case ran in the simulator on the RTL and on the two flattened
models, with seed 1 and a period of 8.333 ns. Both passed in the same
number of cycles, which the script requires::

    case workload, seed 1, period 8.333 ns, input stall 0 %, output stall 0 %
    input beats accepted 16142, output beats checked 6048, resets 0, cycles 136793
    FIGURE mre_per_s 13.496
    FIGURE cycles 136793
    BENCH PASS
    enable duty: 186 groups, gates and SRAMs counted in build/power/model.log, PASS

The sign-off run of the same case counted 136,794 cycles. The simulator
counts one cycle fewer on the RTL and on the models alike, so the
difference lies between the two simulators and not in the models. The
counting failed, as it must, on a log with one counter line removed and on
a reference run of another length::

    enable duty: FAIL: capelin_tb.dut.u_lane0: 197 counters in the log, 198 in the model
    enable duty: FAIL: the model ran 136793 cycles, the reference 136794

The workload run of the lane is the case of the top seen at ``u_lane0``,
as in the sign-off of the lane. A count of all four lanes gave each lane
group the same count in each lane.

5.2 Groups
----------

Yosys finds 53 groups and 32 array words at the top and 20 groups and four
array words in the lane. They are given below with their duty, the share of
clock edges of the run at which the enable was high. Groups of one form,
such as the eight banks or the words of one array, take one row with the
range of their duties, and register names are given within their unit.

======= =============== =========================================== ========== ======= ================================================================
Level   Unit            Enable                                      Duty %     Bits    Registers
======= =============== =========================================== ========== ======= ================================================================
capelin ``u_acc_bank*`` ``u_acc_bank*.req_valid``                   5.4 to 5.8  8 x 73 ``request_wdata``, ``request_addr``
capelin ``u_collect``   load of ``u_collect.capture[*]``                 100.0  2 x 32 ``capture[*]``
capelin ``u_collect``   load of ``u_collect.hold_invalid``                10.1      72 ``hold_invalid``, ``hold_point``, ``hold_data``
capelin ``u_collect``   ``u_collect.buffer_record[*]`` write               0.1  2 x 36 ``buffer_record[*]``
capelin ``u_collect``   ``u_collect.buffer_symbol[*]`` write               0.1   2 x 8 ``buffer_symbol[*]``
capelin ``u_collect``   ``u_collect.queue_data[*]`` write                  0.0  4 x 36 ``queue_data[*]``
capelin ``u_combine``   load of ``u_combine.acc_req_wdata``               79.5      64 ``acc_req_wdata``
capelin ``u_combine``   load of ``u_combine.p_addr[*]``                  100.0   4 x 9 ``p_addr[*]``
capelin ``u_combine``   load of ``u_combine.p_soft_i[*]``                100.0   2 x 8 ``p_soft_i[*]``
capelin ``u_combine``   load of ``u_combine.p_soft_q[*]``                100.0   2 x 8 ``p_soft_q[*]``
capelin ``u_combine``   load of ``u_combine.record``                       0.1      36 ``record``
capelin ``u_combine``   ``u_combine.beats[*]`` write                       1.1  4 x 74 ``beats[*]``
capelin ``u_combine``   ``u_combine.out_issue``                            4.7       9 ``out_req_addr``
capelin ``u_combine``   ``u_combine.queue_data[*]`` write                  0.0  8 x 14 ``queue_data[*]``
capelin ``u_dist``      load of ``u_dist.sub_data``                       37.1      42 ``sub_data``
capelin ``u_dist``      load of ``u_dist.sub_data``, or reset             37.1      22 ``sub_data``
capelin ``u_dist``      load of ``u_dist.sub_tag``                        37.1       8 ``sub_tag``
capelin ``u_dist``      ``u_dist.record_load``                             0.1      36 ``rec_data``
capelin ``u_dist``      ``u_dist.u_config.u_tuning_gate.enable``           0.0      40 ``u_config.repetition``
capelin ``u_egress``    load of ``u_egress.head_word``                     4.4      74 ``head_word``
capelin ``u_egress``    load of ``u_egress.skid_word``                     0.0      74 ``skid_word``
capelin ``u_idft``      load of ``u_idft.d_q``                             6.7      72 ``d_q``, ``d_i``, ``c_q`` and 1 more
capelin ``u_idft``      load of ``u_idft.emitted``                        77.7       8 ``emitted``
capelin ``u_idft``      load of ``u_idft.hold_q``                         10.1      32 ``hold_q``, ``hold_i``
capelin ``u_idft``      load of ``u_idft.hold_user``                      10.1      40 ``hold_user``, ``hold_index``, ``hold_data``
capelin ``u_idft``      load of ``u_idft.mult_i``                         79.8      16 ``mult_i``
capelin ``u_idft``      load of ``u_idft.mult_q``                         79.8      16 ``mult_q``
capelin ``u_idft``      load of ``u_idft.pending_word``                   26.9      32 ``pending_word``
capelin ``u_idft``      load of ``u_idft.record``                          0.1      36 ``record``
capelin ``u_idft``      load of ``u_idft.rotate_angle``, or reset         20.4      10 ``rotate_angle``
capelin ``u_idft``      load of ``u_idft.second_tick``                    42.7       9 ``second_tick``
capelin ``u_idft``      load of ``u_idft.tick``                           42.9       9 ``tick``
capelin ``u_idft``      load of ``u_idft.v0_q``                            6.7      32 ``v0_q``, ``v0_i``
capelin ``u_idft``      load of ``u_idft.v1_q``                            6.7      32 ``v1_q``, ``v1_i``
capelin ``u_idft``      ``u_idft.arrive_second``                          20.2      36 ``sum_q``, ``sum_i``
capelin ``u_idft``      ``u_idft.file[*]`` write                           3.4 12 x 32 ``file[*]``
capelin ``u_idft``      ``u_idft.o_row``                                   5.1      68 ``e1_q``, ``e1_i``, ``e0_q`` and 1 more
capelin ``u_ingress``   load of ``u_ingress.index``                       11.8      26 ``index``, ``prb``, ``nb`` and 4 more
capelin ``u_ingress``   load of ``u_ingress.u_frame_skid.out_data``       11.8     220 ``u_frame_skid.out_data``
capelin ``u_ingress``   load of ``u_ingress.u_pin_skid.out_data``         11.8     196 ``u_pin_skid.out_data``
capelin ``u_ingress``   ``u_ingress.u_frame_skid.skid_load``              11.8     220 ``u_frame_skid.skid_data``
capelin ``u_ingress``   ``u_ingress.u_pin_skid.skid_load``                11.8     196 ``u_pin_skid.skid_data``
capelin ``u_xbar``      ``u_xbar.lane_take[*]``                           13.1  4 x 82 ``ingress_bank``, ``ingress_wdata``, ``ingress_addr`` and 1 more
eq_lane ``u_accept``    ``u_accept.fire``                                  9.3      72 ``beat_tag``, ``beat_data``
eq_lane ``u_apply``     load of ``u_apply.out_data``                       2.5  4 x 16 ``out_data``
eq_lane ``u_apply``     load of ``u_apply.out_tag``                        2.5      16 ``out_tag``
eq_lane ``u_apply``     load of ``u_apply.shifted``                       10.1      64 ``shifted``
eq_lane ``u_apply``     ``u_apply.numerator[*]`` write                     2.5  4 x 34 ``numerator[*]``
eq_lane ``u_apply``     ``u_apply.stage_valid[1]``                        30.3      34 ``acc``
eq_lane ``u_apply``     ``u_apply.start``                                  2.5      16 ``tag_q``
eq_lane ``u_gram``      ``u_gram.issue_last``                              2.5      32 ``tag_hold``, ``noise_hold``
eq_lane ``u_gram``      ``u_gram.start``                                   2.5      32 ``tag_q``, ``noise_q``
eq_lane ``u_gram``      ``u_gram.transfer``                                2.5     144 ``out_tag``, ``out_gram``
eq_lane ``u_hist_port`` load of ``u_hist_port.hreq_wdata``                13.1      76 ``hreq_wdata``, ``hreq_addr``
eq_lane ``u_hist_port`` ``u_hist_port.hrsp_valid``                        11.6      64 ``rsp_data``
eq_lane ``u_recip``     load of ``u_recip.det_norm``                       2.5      35 ``det_norm``, ``shift``
eq_lane ``u_recip``     load of ``u_recip.det_q``                          2.5      30 ``det_q``
eq_lane ``u_recip``     load of ``u_recip.det_sum``                        7.6      33 ``det_sum``
eq_lane ``u_recip``     load of ``u_recip.mant``                           2.5      15 ``mant``
eq_lane ``u_recip``     load of ``u_recip.recip_q``                        7.6      15 ``recip_q``
eq_lane ``u_result``    ``u_result.push``                                  2.5      80 ``res_tag``, ``res_data``
======= =============== =========================================== ========== ======= ================================================================

An enable that has no name in the RTL, such as an expression of a state,
is named after the first register that it loads. The groups that load in
100% of cycles (the capture words of the collector and the ``p_addr`` and
``p_soft`` pipeline of the combiner) have no enable in the RTL, which loads
them on each clock edge. They form groups only because mapping the arrays
to registers leaves a write enable that is always high.

5.3 Present gates
-----------------

The 59 clock gates of release 1.0 and their duty are given below, by the
registers behind them.

======= =================================================== ===== ====== ====
Level   Registers behind the gate                           Gates Duty % Bits
======= =================================================== ===== ====== ====
capelin ``u_dist.u_config.g_active[*].entry``                   8    0.0   17
capelin ``u_dist.u_config.g_pending[*].entry``                  8    0.0   36
capelin ``u_dist.u_config.active_noise``, ``active_weight``     1    0.0  152
eq_lane ``u_gram.g_acc[*].acc_q``                               8   10.1   35
eq_lane ``u_ls.buffer``                                         1    6.7  256
eq_lane ``u_slots.g_slot[*].header_q``                          3    1.0   48
eq_lane ``u_slots.g_slot[*].rx_low_q``                          3    1.0   64
eq_lane ``u_slots.g_slot[*].rx_high_q``                         3    1.0   64
eq_lane ``u_slots.g_slot[*].refs_q``                            3    0.1   64
eq_lane ``u_slots.g_slot[*].g_hist[*].word_q``                 12    0.9   64
eq_lane ``u_slots.g_slot[*].g_held[*].word_q``                  9    0.1   64
======= =================================================== ===== ====== ====

6 SRAM enables
==============

The chip enable of each SRAM (``A_MEN``) is the request valid of its
bank, or in the collector the enable of the buffer, and the wrapper drives
``A_REN`` as the inverse of ``A_WEN``. The counts of the run are given
below, summed over the macros of each row.

========================= ====== ========== ====== ====== ======= ========== ==========
SRAM                      Macros Enabled    Writes Reads  Enabled Disabled,  Disabled,
                                 %                        idle    A_WEN high A_REN high
========================= ====== ========== ====== ====== ======= ========== ==========
``u_acc_bank*``                8 5.4 to 5.8 27,984 34,416       0         48  1,031,896
``u_collect.g_buffer[*]``      2       40.4 55,296 55,296       0    131,890     31,104
``u_hist_bank*``               8        6.5  8,064 63,360       0          0  1,022,912
========================= ====== ========== ====== ====== ======= ========== ==========

No macro had its chip enable asserted in a cycle without a read or a write,
so asserting the enable only with an access has nothing to take. The idle
cycles still cost power in the typical Liberty of the macros. A clock edge
with ``A_MEN`` low draws 0.354 pJ in a 512x64 macro and 0.302 pJ in a
256x32 macro while ``A_REN`` is high, 0.554 and 0.504 pJ while ``A_WEN`` is
high, and nothing while both are low. Over the counts above that is 0.32 mW
in the accumulator banks, 0.32 mW in the history banks and 0.07 mW in the
collector's buffers. Driving ``A_REN`` and ``A_WEN`` low outside accesses
would save an estimated 0.70 mW, a figure that rests on the typical-only
SRAM model.

7 Gating estimate
=================

7.1 Method
----------

``power_split.py`` estimates the power that a gate on the enable of each
group on the main clock would save. The saving is the clock power of each
register of the group alone, plus its share of the tree leaf that drives
it, times the share of cycles with the enable low. The figures are those
of capelin-21, and the terms are found as follows.

* The clock power of a register alone is its internal power, at most
  the median of the trunk registers whose output never toggled (5.16 uW at
  the top, 5.15 uW in the lane), less what a register keeps with its clock
  stopped. That part, 0.14 uW at the top and 0.27 uW in the lane, is the
  mean of the registers behind present gates that open in under 1% of
  cycles.
* The leaf share is the power of the buffer that drives the register's
  clock pin, divided by its sinks. The new gate's sub-tree takes the place
  of that leaf and toggles only while the gate is open.
* Each new gate costs the median power of the present gates, 1.80 uW at
  the top and 1.92 uW in the lane.

The register names of the RTL were found in the netlists for 3,817 of the
3,851 bits at the top and 941 of the 958 bits in the lane. Synthesis had
removed the rest as constants, and they count for nothing. The present
gates check the method. The ``u_ls`` buffer's gate opens in 6.7% of cycles,
which gives 0.27 + 0.067 x 5.15 = 0.62 uW per register, and its registers
draw 0.62 uW. The ``u_gram`` accumulators, open in 10.1% of cycles, draw
2.60 uW, because their data change whenever they load. That data part
stays under any gating and is not counted as saving.

7.2 Figures
-----------

The estimate of each unit is given below. Registers mW is what the matched
registers draw in release 1.0.

======= =============== ====== ===== ============ ============ =========
Level   Unit            Groups Bits  Duty %       Registers mW Saving mW
======= =============== ====== ===== ============ ============ =========
capelin ``u_ingress``        5   858         11.8         3.94      4.45
capelin ``u_idft``          27   832  0.1 to 79.8         3.64      4.11
capelin ``u_acc_bank*``      8   584   5.4 to 5.8         2.83      3.43
capelin ``u_combine``       23   585 0.0 to 100.0         2.79      2.66
capelin ``u_collect``       11   368 0.0 to 100.0         1.67      1.71
capelin ``u_xbar``           4   328         13.1         1.51      1.67
capelin ``u_egress``         2   148   0.0 to 4.4         0.73      0.89
capelin ``u_dist``           5   148  0.0 to 37.1         0.77      0.78
capelin total               85 3,851                     17.88     19.72
eq_lane ``u_apply``         12   330  2.5 to 30.3         1.33      1.52
eq_lane ``u_gram``           3   208          2.5         0.90      1.10
eq_lane ``u_hist_port``      2   140 11.6 to 13.1         0.63      0.67
eq_lane ``u_recip``          5   128   2.5 to 7.6         0.55      0.66
eq_lane ``u_result``         1    80          2.5         0.32      0.39
eq_lane ``u_accept``         1    72          9.3         0.32      0.35
eq_lane total               24   958                      4.04      4.70
======= =============== ====== ===== ============ ============ =========

Of the saving, 16.86 mW at the top and 3.74 mW in the lane is the
registers' clock power, and 5.89 mW and 1.27 mW is the leaves', each before
the duty is applied. The totals of both levels are given below. The array
words are shown apart, since they form groups only once the arrays are
mapped to registers.

============================== =========== =========== ============
Figure                         Top         One lane    Chip
============================== =========== =========== ============
Saving, registers and leaves      19.72 mW     4.70 mW     38.51 mW
New gates                      85, 0.15 mW 24, 0.05 mW 181, 0.34 mW
Net saving                        19.56 mW     4.65 mW     38.17 mW
Of which array words               5.75 mW     0.67 mW      8.44 mW
Net saving without array words    13.87 mW     3.99 mW     29.82 mW
Workload power, estimate          53.02 mW    10.19 mW     93.78 mW
Without array words, estimate     58.71 mW    10.86 mW    102.14 mW
============================== =========== =========== ============

The chip column counts the top once and the lane four times, against the
131.96 mW of capelin-21 and the target of 105.6 mW.

8 Conclusion
============

Gating all enable groups of release 1.0 saves an estimated 19.6 mW at the
top and 4.7 mW in each lane, 38 mW in all. The workload would then draw
about 94 mW, or about 102 mW with the array words left ungated, both under
the target of 105.6 mW. These are estimates from the per-instance figures
of capelin-21, and only a signed-off layout of release 1.1 can confirm
them. Run record power-02 compares them with that of release 1.1.

The largest savings are the ingress skid and output registers (4.45 mW),
the IDFT's stages and its 12-word file (4.11 mW, of which 2.03 mW is the
file), the request registers of the accumulator banks (3.43 mW), the
combiner's beats and queues (2.66 mW), the collector (1.71 mW) and the
crossbar's ingress registers (1.67 mW). In the lane they are the apply and
Gram stages, the history port and the reciprocal. Groups that load in 75%
of cycles or more (the collector's capture words, the combiner's pipeline
and ``acc_req_wdata``, and the IDFT's ``mult`` and ``emitted``) save
0.14 mW together and can stay ungated.

The trunk, 17.31 mW at the top and 3.04 mW in a lane, keeps toggling. Only
the leaves that the new sub-trees replace are counted. The 1,112
registers of the history banks (5.71 mW) load in each cycle with no enable
and stay ungated under the plan. The largest repair buffers are the slew
buffers of the top (1.69 mW) and rebuffers (1.22 mW).

9 Not run and weaknesses
========================

No layout, simulation of a gated design or sign-off was run. Each saving
above is an estimate that assumes the activity of release 1.0, a sub-tree
per gate of the size of the leaf it replaces, and the same tree above it.

* The enable multiplexers that the gating removes are not counted, nor is
  the logic that forms the new gates' enables.
* The activity of sign-off comes from a run without delays, so glitch
  power is left out of all figures.
* The numbered cells of synthesis and the flow's repair cells carry no unit
  in their names and were not assigned by connectivity (25.88 mW at the top
  and 5.73 mW in a lane).
* The clock power of a register alone is taken from its internal power,
  which also holds the power of its data and scan inputs. The cap at the
  median of quiet registers and the part kept behind closed gates bound
  that error, but do not remove it.
* Array words are groups here because the arrays were mapped to registers
  before ``opt_dff``. Their bits were checked to load the same number of
  times, which does not prove that they load in the same cycles.
* Two groups (``u_dist.sub_data``, 22 bits, and ``u_idft.rotate_angle``)
  load on their enable or their synchronous reset, and a gate on them would
  need both.
* The duty run counts 136,793 clock edges, the activity of sign-off
  136,794.
* The SRAM figures of section 6 rest on the typical-only Liberty of the
  macros and are estimates.
* The detection of ``cap_clock_gate`` enables was run here only on the 59
  gates of release 1.0. Run record power-02 runs it on release 1.1.
