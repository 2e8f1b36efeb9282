.. =====================================================================
.. power-02.rst
.. Workload power of release 1.1 against release 1.0
.. =====================================================================

=====================================================================
power-02: workload power of release 1.1 against release 1.0
=====================================================================

1 Run
=====

Release 1.1 (commit ``2c4f6c4``) clocks the register groups of both levels
through gates on their enables (Capelin-MUD specification, section 3.4).
Its sign-off run, capelin-22, timed the workload case at the typical
corner with activity from a simulation without delays, as run capelin-21
did for release 1.0. The workload took 136,794 cycles in both runs. The
cells of the top draw 52.24 mW against 72.58 mW, and a lane draws
10.32 mW against 14.84 mW. With four lanes the workload draws 93.53 mW
against 131.96 mW, 29.1% less, as sign-off recorded (93.5262 and
131.9557 mW).

Figures in this record are summed from the per-instance power before they
are rounded to 0.01 mW. A total can therefore differ by 0.01 mW from the
sum of its rounded rows, as 52.24 mW and four times 10.32 mW do. Run record
power-01 added the rounded rows of the eight banks, so its bank rows differ
from the 1.0 columns below by up to 0.01 mW.

The tables of both releases were made with the scripts of commit
``0c25704`` (``checks/power/enable_duty.py``, ``checks/power/power_split.py``
and ``tools/power.mk``). ``power_split.py`` has not changed since run
record power-01 was written. ``enable_duty.py`` has since gained only
its checks of gate and SRAM enables, against a baseline among them, which
do not change the counts. The inputs of each release are given below.

======= ============================= ===================================
Release Duty run, RTL and testbench   Split, netlists and instance power
======= ============================= ===================================
1.0     checkout of ``6ca1a8d``       layout and sign-off of capelin-21
1.1     commit ``0c25704``, whose RTL layout and sign-off of capelin-22
        and testbench equal those of
        ``2c4f6c4``
======= ============================= ===================================

Release 1.1 was run in a checkout of ``0c25704``::

    make power-duty POWER_DIR=build/power-11
    make power-split POWER_DIR=build/power-11 POWER_SIGNOFF=<capelin-22 build>/signoff \
      CHECK_NETLIST_capelin=<capelin-22 build>/capelin/final.v \
      CHECK_NETLIST_eq_lane=<capelin-22 build>/eq_lane/final.v

Release 1.0 was run in a checkout of ``6ca1a8d`` with the three files
above, the baseline ``checks/power/duty_baseline.tsv`` and
``checks/scan/scan_chains.py``, whose netlist reader the split imports,
taken from ``0c25704``::

    make -f Makefile -f tools/power.mk power-duty POWER_DIR=build/power-10
    make -f Makefile -f tools/power.mk power-duty-baseline POWER_DIR=build/power-10 \
      POWER_BASELINE=build/power-10/baseline.tsv
    make -f Makefile -f tools/power.mk power-duty POWER_DIR=build/power-10 \
      POWER_BASELINE=build/power-10/baseline.tsv
    make -f Makefile -f tools/power.mk power-split POWER_DIR=build/power-10 \
      POWER_SIGNOFF=<capelin-21 build>/signoff \
      CHECK_NETLIST_capelin=<capelin-21 build>/capelin/final.v \
      CHECK_NETLIST_eq_lane=<capelin-21 build>/eq_lane/final.v

The committed baseline holds the gates of release 1.1, so the first duty
run of release 1.0 failed on it. The second run compared release 1.0 with
a baseline written from the first. The runs printed::

    enable duty: FAIL: 99 faults in the clock gate and SRAM enables, first capelin_tb.dut.u_acc_bank0.u_request_gate of the baseline was not counted
    enable duty: 186 groups, gates and SRAMs counted in build/power-10/model.log, no gate open in every cycle, no SRAM enabled without an access, none open or enabled longer than in the baseline, PASS
    power split eq_lane: 92,940 instances, 14.84 mW against 14.84 mW in the file, PASS
    power split capelin: 445,586 instances, 72.58 mW against 72.58 mW in the file, PASS
    enable duty: 186 groups, gates and SRAMs counted in build/power-11/model.log, no gate open in every cycle, no SRAM enabled without an access, none open or enabled longer than in the baseline, PASS
    power split eq_lane: 95,626 instances, 10.32 mW against 10.32 mW in the file, PASS
    power split capelin: 436,971 instances, 52.24 mW against 52.24 mW in the file, PASS

Both duty runs counted 136,793 clock edges, the count of the RTL run. The
1.0 runs printed the tables that run record power-01 rests on, with the
same figures.

2 Power by kind
===============

Kinds are those of run record power-01, section 2. The four lane
instances draw nothing in the file of the top, because each lane counts
with its run. The power of the top by kind is given below.

=========================== ======= ======= ===== ===== ===== =====
Kind                        Cells   Cells   mW    mW    %     %
                            1.0     1.1     1.0   1.1   1.0   1.1
=========================== ======= ======= ===== ===== ===== =====
Registers                     7,405   7,405 34.38 20.82  47.4  39.9
Clock tree, trunk             1,384     625 17.31 10.17  23.8  19.5
Clock tree, gated sub-trees     133     934  0.00  0.73   0.0   1.4
Clock gates                      17      92  0.03  0.22   0.0   0.4
SRAMs                            18      18 12.29 12.29  16.9  23.5
Repair and port buffers      15,907  13,202  4.72  4.39   6.5   8.4
Hold delay cells              1,077   1,498  0.14  0.13   0.2   0.3
Antenna, tie, fill, decap   398,541 396,607  0.28  0.29   0.4   0.6
Logic                        21,100  16,586  3.44  3.19   4.7   6.1
Lanes                             4       4  0.00  0.00   0.0   0.0
Total                       445,586 436,971 72.58 52.24 100.0 100.0
=========================== ======= ======= ===== ===== ===== =====

The power of a lane by kind is given below.

=========================== ====== ====== ===== ===== ===== =====
Kind                        Cells  Cells  mW    mW    %     %
                            1.0    1.1    1.0   1.1   1.0   1.1
=========================== ====== ====== ===== ===== ===== =====
Registers                    4,044  4,044  8.89  5.68  59.9  55.0
Clock tree, trunk              257    114  3.04  1.68  20.5  16.3
Clock tree, gated sub-trees    449    651  0.14  0.25   0.9   2.4
Clock gates                     42     66  0.09  0.14   0.6   1.4
SRAMs                            0      0  0.00  0.00   0.0   0.0
Repair and port buffers      4,571  3,978  0.80  0.71   5.4   6.9
Hold delay cells                 0      0  0.00  0.00   0.0   0.0
Antenna, tie, fill, decap   73,097 77,552  0.00  0.00   0.0   0.0
Logic                       10,480  9,221  1.89  1.86  12.7  18.0
Total                       92,940 95,626 14.84 10.32 100.0 100.0
=========================== ====== ====== ===== ===== ===== =====

The registers draw 13.56 mW less at the top and 3.21 mW less in a lane. The
trunk of the tree lost 759 of its 1,384 buffers at the top and 143 of 257
in a lane, because the registers behind the new gates are clocked from the
sub-trees of the gates, and it draws 7.13 and 1.36 mW less. The sub-trees
draw 0.73 and 0.25 mW. The SRAMs draw the same 12.29 mW, since no SRAM
enable changed. Logic fell by 0.25 mW at the top, where the gates replace
the enable multiplexers.

The buffers off the clock are given below by the name that synthesis or
the flow gave them.

================================ ====== ====== ==== ==== ===== ===== ==== ====
Name                             Top    Top    Top  Top  Lane  Lane  Lane Lane
                                 cells  cells  mW   mW   cells cells mW   mW
                                 1.0    1.1    1.0  1.1  1.0   1.1   1.0  1.1
================================ ====== ====== ==== ==== ===== ===== ==== ====
``load_slew``                     2,497  1,976 1.69 0.68     6     4 0.00 0.00
``rebuffer``                      4,074  3,409 1.22 0.93 2,405 2,293 0.34 0.29
synthesis (numbered)              5,702  2,715 0.92 0.53 1,434 1,002 0.25 0.23
``fanout``                        1,253  1,263 0.48 0.32   410   367 0.16 0.15
``max_cap``                       1,300  1,099 0.30 0.23     0     0 0.00 0.00
``hold``, ports, ``remap``, scan  1,081  1,278 0.10 0.12   316   312 0.04 0.04
``deal_repeater``                     0  1,462 0.00 1.58     0     0 0.00 0.00
Total                            15,907 13,202 4.72 4.39 4,571 3,978 0.80 0.71
================================ ====== ====== ==== ==== ===== ===== ==== ====

The 1,462 planned repeaters of the deal bus draw 1.58 mW in release 1.1.
The other repair and port buffers of the top fell from 4.72 to 2.81 mW,
with 4,167 fewer cells.

3 Power by unit
===============

Units are formed as in run record power-01, section 3. The units of the
top are given below, with the eight banks of each kind taken together.

===================== ======= ======= ========= ========= ============ ============ ===== ===== ===== =====
Unit                  Cells   Cells   Registers Registers Gates and    Gates and    SRAMs SRAMs Total Total
                                      mW        mW        sub-trees mW sub-trees mW mW    mW    mW    mW
                      1.0     1.1     1.0       1.1       1.0          1.1          1.0   1.1   1.0   1.1
===================== ======= ======= ========= ========= ============ ============ ===== ===== ===== =====
``u_hist_bank0`` to 7   2,922   1,267      5.72      5.64         0.00         0.00  5.27  5.27 10.99 10.91
``u_acc_bank0`` to 7    2,920   1,389      5.07      2.65         0.00         0.08  4.19  4.19  9.25  6.92
``u_idft``              1,545   1,803      7.21      4.89         0.00         0.27  0.00  0.00  7.21  5.16
``u_combine``             994   1,122      4.71      2.71         0.00         0.15  0.00  0.00  4.71  2.86
``u_collect``             671     531      1.86      0.58         0.00         0.03  2.83  2.83  4.69  3.44
``u_ingress``             970   1,122      3.99      0.98         0.00         0.20  0.00  0.00  3.99  1.18
``u_xbar``                763     846      3.84      2.63         0.00         0.11  0.00  0.00  3.84  2.73
``u_dist``              1,034   1,055      1.24      0.68         0.03         0.09  0.00  0.00  1.27  0.77
``u_egress``              161     192      0.74      0.07         0.00         0.01  0.00  0.00  0.74  0.08
``u_reset_sync``            3       2      0.01      0.01         0.00         0.00  0.00  0.00  0.01  0.01
``u_lane0`` to 3            4       4      0.00      0.00         0.00         0.00  0.00  0.00  0.00  0.00
unassigned            433,599 427,638        --        --           --           --    --    -- 25.88 18.18
Total                 445,586 436,971     34.38     20.82         0.03         0.95 12.29 12.29 72.58 52.24
===================== ======= ======= ========= ========= ============ ============ ===== ===== ===== =====

The units of the lane are given below. The lane top level holds the
three front slot registers.

================= ====== ====== ========= ========= ============ ============ ===== =====
Unit              Cells  Cells  Registers Registers Gates and    Gates and    Total Total
                                mW        mW        sub-trees mW sub-trees mW mW    mW
                  1.0    1.1    1.0       1.1       1.0          1.1          1.0   1.1
================= ====== ====== ========= ========= ============ ============ ===== =====
``u_gram``           673    712      2.07      1.24         0.10         0.11  2.17  1.35
``u_apply``          445    514      1.80      0.91         0.00         0.07  1.80  0.98
``u_recip``          224    253      0.99      0.49         0.00         0.02  0.99  0.52
``u_mult0`` and 1    144    144      0.98      0.98         0.00         0.00  0.98  0.98
``u_ls``             458    456      0.93      0.93         0.03         0.04  0.97  0.97
``u_slots``        2,728  2,746      0.69      0.69         0.09         0.09  0.78  0.78
``u_hist_port``      174    218      0.72      0.25         0.00         0.04  0.72  0.29
``u_accept``          90    104      0.36      0.15         0.00         0.01  0.36  0.16
``u_result``          91    106      0.33      0.02         0.00         0.01  0.33  0.03
lane top level         3      3      0.01      0.01         0.00         0.00  0.01  0.01
unassigned        87,910 90,370        --        --           --           --  5.73  4.25
Total             92,940 95,626      8.89      5.68         0.23         0.39 14.84 10.32
================= ====== ====== ========= ========= ============ ============ ===== =====

The gated units did not all lose most of their register power. The
ingress, the egress and the collector did, since most of their registers
now sit behind gates that open in 12% of cycles or less. The accumulator
banks, the combiner and the distributor lost about half, and the IDFT
(7.21 to 4.89 mW) and the crossbar (3.84 to 2.63 mW) about a third.

* The 902 gated registers of the IDFT draw 1.60 mW, the sum of its rows
  in section 4, against 3.64 mW for the registers of its groups in release
  1.0 (run record power-01, section 7.2). The gates of ``mult``,
  ``emitted`` and the two ticks open in 43 to 80% of cycles. Its other
  registers are in no group, stay on the trunk and draw 3.29 mW.
* The 328 gated entry registers of the crossbar draw 0.26 mW, against
  1.51 mW in release 1.0. Its other registers stay on the trunk and draw
  about 2.4 mW, as they did before.
* The history banks have no gate. Their 1,112 request and capture
  registers load in every cycle and draw 5.64 mW, against 5.72 mW.

The banks hold fewer cells in release 1.1 because one tie cell now serves
several SRAM pins. The instance files hold 3,602 tie cells in the banks of
release 1.0 and 290 in those of release 1.1.

4 Clock tree
============

The tree of both levels is summed below. The tree and gates row equals
the clock power that sign-off reported for each run.

=================== ===== ===== ===== ===== ===== ===== ==== ====
Part                Top   Top   Top   Top   Lane  Lane  Lane Lane
                    cells cells mW    mW    cells cells mW   mW
                    1.0   1.1   1.0   1.1   1.0   1.1   1.0  1.1
=================== ===== ===== ===== ===== ===== ===== ==== ====
Trunk               1,384   625 17.31 10.17   257   114 3.04 1.68
Gated sub-trees       133   934  0.00  0.73   449   651 0.14 0.25
Trunk and sub-trees 1,517 1,559 17.31 10.91   706   765 3.18 1.93
Clock gates            17    92  0.03  0.22    42    66 0.09 0.14
Tree and gates      1,534 1,651 17.34 11.12   748   831 3.27 2.07
=================== ===== ===== ===== ===== ===== ===== ==== ====

The trunk and sub-trees row is the one to compare across the releases,
because the leaves that drive gated registers moved from the trunk into the
sub-trees. The tree of the top fell from 17.31 to 10.91 mW, and that of a
lane from 3.18 to 1.93 mW. A trunk register draws 5.51 uW at the top and
6.59 uW in a lane, against 5.02 and 5.09 uW in release 1.0. The registers
left on the trunk are those outside the groups, and their outputs toggle
more often.

The trunk of the top and the sub-tree below each kind of gate are given
below.
The trunk also drives 22 other sinks in both releases, the 18 SRAM clock
pins and the four lane clock pins.

============================================= ===== ======= ======= ===== ===== ========= ========= ======== ========
Part                                          Gates Buffers Buffers Tree  Tree  Registers Registers Register Register
                                                                    mW    mW                        uW       uW
                                                    1.0     1.1     1.0   1.1   1.0       1.1       1.0      1.1
============================================= ===== ======= ======= ===== ===== ========= ========= ======== ========
trunk                                             0   1,384     625 17.31 10.17     6,829     3,048     5.02     5.51
``u_acc_bank*.u_request_gate``                    8      --     117    --  0.07        --       584       --     0.70
``u_collect.u_hold_gate``                         1      --      15    --  0.01        --        72       --     0.90
``u_collect.u_queue.g_word[*].u_word_gate``       4      --      31    --  0.00        --       144       --     0.01
``u_collect.u_records.g_word[*].u_word_gate``     2      --      21    --  0.00        --        62       --     0.01
``u_collect.u_symbols.g_word[*].u_word_gate``     2      --       6    --  0.00        --        16       --     0.01
``u_combine.u_beats.g_word[*].u_word_gate``       4      --      63    --  0.01        --       296       --     0.20
``u_combine.u_out_address_gate``                  1      --       3    --  0.00        --         9       --     0.40
``u_combine.u_queue.g_word[*].u_word_gate``       8      --      24    --  0.00        --       112       --     0.00
``u_combine.u_readout_gate``                      1      --       4    --  0.00        --        14       --     0.00
``u_combine.u_record_gate``                       1      --       7    --  0.00        --        24       --     0.02
``u_combine.u_wdata_gate``                        1      --      12    --  0.11        --        64       --     5.15
``u_dist.u_config.g_active[*].u_gate``            8      36      33  0.00  0.00       136       136     0.00     0.00
``u_dist.u_config.g_pending[*].u_gate``           8      71      64  0.00  0.00       288       288     0.29     0.29
``u_dist.u_config.u_tuning_gate``                 1      26      31  0.00  0.00       152       192     0.00     0.00
``u_dist.u_deal_gate``                            1      --      14    --  0.05        --        72       --     3.02
``u_dist.u_record_gate``                          1      --      10    --  0.00        --        36       --     0.04
``u_egress.u_head_gate``                          1      --      14    --  0.01        --        74       --     0.57
``u_egress.u_skid_gate``                          1      --      14    --  0.00        --        74       --     0.14
``u_idft.g_mask[*].u_mask_gate``                  2      --       7    --  0.01        --        30       --     1.40
``u_idft.u_angle_gate``                           1      --       3    --  0.00        --        10       --     1.54
``u_idft.u_cd_gate``                              1      --      14    --  0.01        --        72       --     1.44
``u_idft.u_emitted_gate``                         1      --       2    --  0.01        --         8       --     3.95
``u_idft.u_file.g_word[*].u_word_gate``          12      --      97    --  0.03        --       384       --     1.75
``u_idft.u_hold_gate``                            1      --       8    --  0.01        --        40       --     2.44
``u_idft.u_job_gate``                             1      --      16    --  0.00        --        36       --     0.02
``u_idft.u_map_gate``                             1      --       8    --  0.00        --        40       --     0.18
``u_idft.u_mult_gate``                            1      --       7    --  0.05        --        32       --     5.87
``u_idft.u_pair_gate``                            1      --       8    --  0.01        --        32       --     1.39
``u_idft.u_pending_gate``                         1      --       8    --  0.02        --        32       --     2.78
``u_idft.u_row_gate``                             1      --      15    --  0.01        --        68       --     1.32
``u_idft.u_second_tick_gate``                     1      --       3    --  0.01        --         9       --     2.63
``u_idft.u_sum_gate``                             1      --       8    --  0.01        --        36       --     2.23
``u_idft.u_tick_gate``                            1      --       3    --  0.01        --         9       --     2.86
``u_idft.u_v0_gate``                              1      --      10    --  0.00        --        32       --     1.46
``u_idft.u_v1_gate``                              1      --      11    --  0.00        --        32       --     1.45
``u_ingress.u_count_gate``                        1      --       7    --  0.01        --        26       --     0.66
``u_ingress.u_frame_skid.u_output_gate``          1      --      40    --  0.05        --       220       --     1.28
``u_ingress.u_frame_skid.u_skid_gate``            1      --      34    --  0.05        --       220       --     0.87
``u_ingress.u_pin_skid.u_output_gate``            1      --      34    --  0.04        --       196       --     1.36
``u_ingress.u_pin_skid.u_skid_gate``              1      --      32    --  0.04        --       196       --     0.90
``u_xbar.g_ingress[*].u_ingress_gate``            4      --      76    --  0.10        --       328       --     0.80
============================================= ===== ======= ======= ===== ===== ========= ========= ======== ========

The trunk and sub-trees of the lane are given below. The trunk of the
lane drives no other sink.

=========================================== ===== ======= ======= ==== ==== ========= ========= ======== ========
Part                                        Gates Buffers Buffers Tree Tree Registers Registers Register Register
                                                                  mW   mW                       uW       uW
                                                  1.0     1.1     1.0  1.1  1.0       1.1       1.0      1.1
=========================================== ===== ======= ======= ==== ==== ========= ========= ======== ========
trunk                                           0     257     114 3.04 1.68     1,444       502     5.09     6.59
``u_accept.u_beat_gate``                        1      --      13   -- 0.01        --        72       --     1.49
``u_apply.g_data[*].u_data_gate``               4      --      14   -- 0.00        --        64       --     1.16
``u_apply.g_numerator[*].u_numerator_gate``     4      --      24   -- 0.01        --       136       --     1.12
``u_apply.u_acc_gate``                          1      --       6   -- 0.03        --        34       --     2.58
``u_apply.u_out_tag_gate``                      1      --       3   -- 0.00        --        16       --     0.18
``u_apply.u_shifted_gate``                      1      --       7   -- 0.01        --        47       --     2.08
``u_apply.u_tag_gate``                          1      --       3   -- 0.00        --        16       --     0.16
``u_gram.g_acc[*].u_gate``                      8      49      49 0.08 0.07       280       280     2.65     2.65
``u_gram.u_hold_gate``                          1      --       5   -- 0.00        --        32       --     0.17
``u_gram.u_job_gate``                           1      --       7   -- 0.00        --        32       --     0.15
``u_gram.u_out_gate``                           1      --      24   -- 0.01        --       144       --     0.33
``u_hist_port.u_request_gate``                  1      --      29   -- 0.02        --        76       --     0.86
``u_hist_port.u_response_gate``                 1      --      13   -- 0.02        --        64       --     1.52
``u_ls.u_gate``                                 1      40      38 0.03 0.03       256       256     0.68     0.69
``u_recip.u_det_gate``                          1      --       6   -- 0.00        --        30       --     0.27
``u_recip.u_mant_gate``                         1      --       3   -- 0.00        --        15       --     0.26
``u_recip.u_norm_gate``                         1      --       6   -- 0.00        --        35       --     0.19
``u_recip.u_recip_gate``                        1      --       3   -- 0.00        --        16       --     1.01
``u_recip.u_sum_gate``                          1      --       6   -- 0.00        --        33       --     1.03
``u_result.u_result_gate``                      1      --      14   -- 0.00        --        80       --     0.21
``u_slots.g_slot[*].g_gate[*].u_gate``         33     360     378 0.03 0.03     2,064     2,064     0.30     0.30
=========================================== ===== ======= ======= ==== ==== ========= ========= ======== ========

5 Enable groups and their duty
==============================

5.1 Method
----------

The duty runs use the method of run record power-01, section 5.1. A group
that release 1.1 gates has no enable left in front of its registers, so
the script counts the enable of its gate instead. Both runs counted
136,793 clock edges, one fewer than the activity of sign-off.

5.2 Groups
----------

The groups of release 1.0 are given below with the gate that clocks them
in release 1.1 and the duty of both. Rows are formed as in run record
power-01, section 5.2.

======= =========================================== ======= ========== ============================================= ==========
Level   Enable in 1.0                               Bits    Duty %     Clock gate in 1.1                             Duty %
                                                            1.0                                                      1.1
======= =========================================== ======= ========== ============================================= ==========
capelin ``u_acc_bank*.req_valid``                    8 x 73 5.4 to 5.8 ``u_acc_bank*.u_request_gate``                5.4 to 5.8
capelin load of ``u_collect.capture[*]``             2 x 32      100.0 none                                               100.0
capelin load of ``u_collect.hold_invalid``               72       10.1 ``u_collect.u_hold_gate``                           10.1
capelin ``u_collect.buffer_record[*]`` write         2 x 36        0.1 ``u_collect.u_records.g_word[*].u_word_gate``        0.1
capelin ``u_collect.buffer_symbol[*]`` write          2 x 8        0.1 ``u_collect.u_symbols.g_word[*].u_word_gate``        0.1
capelin ``u_collect.queue_data[*]`` write            4 x 36        0.0 ``u_collect.u_queue.g_word[*].u_word_gate``          0.0
capelin load of ``u_combine.acc_req_wdata``              64       79.5 ``u_combine.u_wdata_gate``                          79.5
capelin load of ``u_combine.p_addr[*]``               4 x 9      100.0 none                                               100.0
capelin load of ``u_combine.p_soft_i[*]``             2 x 8      100.0 none                                               100.0
capelin load of ``u_combine.p_soft_q[*]``             2 x 8      100.0 none                                               100.0
capelin load of ``u_combine.record``                     36        0.1 ``u_combine.u_record_gate``                          0.1
capelin ``u_combine.beats[*]`` write                 4 x 74        1.1 ``u_combine.u_beats.g_word[*].u_word_gate``          1.1
capelin ``u_combine.out_issue``                           9        4.7 ``u_combine.u_out_address_gate``                     4.7
capelin ``u_combine.queue_data[*]`` write            8 x 14        0.0 ``u_combine.u_queue.g_word[*].u_word_gate``          0.0
capelin load of ``u_dist.sub_data``                      42       37.1 ``u_dist.u_deal_gate``                              37.1
capelin load of ``u_dist.sub_data``, or reset            22       37.1 ``u_dist.u_deal_gate``                              37.1
capelin load of ``u_dist.sub_tag``                        8       37.1 ``u_dist.u_deal_gate``                              37.1
capelin ``u_dist.record_load``                           36        0.1 ``u_dist.u_record_gate``                             0.1
capelin ``u_dist.u_config.u_tuning_gate.enable``         40        0.0 ``u_dist.u_config.u_tuning_gate``                    0.0
capelin load of ``u_egress.head_word``                   74        4.4 ``u_egress.u_head_gate``                             4.4
capelin load of ``u_egress.skid_word``                   74        0.0 ``u_egress.u_skid_gate``                             0.0
capelin load of ``u_idft.d_q``                           72        6.7 ``u_idft.u_cd_gate``                                 6.7
capelin load of ``u_idft.emitted``                        8       77.7 ``u_idft.u_emitted_gate``                           77.7
capelin load of ``u_idft.hold_q``                        32       10.1 ``u_idft.u_pair_gate``                              10.1
capelin load of ``u_idft.hold_user``                     40       10.1 ``u_idft.u_hold_gate``                              10.1
capelin load of ``u_idft.mult_i``                        16       79.8 ``u_idft.u_mult_gate``                              79.8
capelin load of ``u_idft.mult_q``                        16       79.8 ``u_idft.u_mult_gate``                              79.8
capelin load of ``u_idft.pending_word``                  32       26.9 ``u_idft.u_pending_gate``                           26.9
capelin load of ``u_idft.record``                        36        0.1 ``u_idft.u_job_gate``                                0.1
capelin load of ``u_idft.rotate_angle``, or reset        10       20.4 ``u_idft.u_angle_gate``                             20.4
capelin load of ``u_idft.second_tick``                    9       42.7 ``u_idft.u_second_tick_gate``                       42.7
capelin load of ``u_idft.tick``                           9       42.9 ``u_idft.u_tick_gate``                              42.9
capelin load of ``u_idft.v0_q``                          32        6.7 ``u_idft.u_v0_gate``                                 6.7
capelin load of ``u_idft.v1_q``                          32        6.7 ``u_idft.u_v1_gate``                                 6.7
capelin ``u_idft.arrive_second``                         36       20.2 ``u_idft.u_sum_gate``                               20.2
capelin ``u_idft.file[*]`` write                    12 x 32        3.4 ``u_idft.u_file.g_word[*].u_word_gate``              3.4
capelin ``u_idft.o_row``                                 68        5.1 ``u_idft.u_row_gate``                                5.1
capelin load of ``u_ingress.index``                      26       11.8 ``u_ingress.u_count_gate``                          11.8
capelin load of ``u_ingress.u_frame_skid.out_data``     220       11.8 ``u_ingress.u_frame_skid.u_output_gate``            11.8
capelin load of ``u_ingress.u_pin_skid.out_data``       196       11.8 ``u_ingress.u_pin_skid.u_output_gate``              11.8
capelin ``u_ingress.u_frame_skid.skid_load``            220       11.8 ``u_ingress.u_frame_skid.u_skid_gate``              11.8
capelin ``u_ingress.u_pin_skid.skid_load``              196       11.8 ``u_ingress.u_pin_skid.u_skid_gate``                11.8
capelin ``u_xbar.lane_take[*]``                      4 x 82       13.1 ``u_xbar.g_ingress[*].u_ingress_gate``              13.1
eq_lane ``u_accept.fire``                                72        9.3 ``u_accept.u_beat_gate``                             9.3
eq_lane load of ``u_apply.out_data``                 4 x 16        2.5 ``u_apply.g_data[*].u_data_gate``                    2.5
eq_lane load of ``u_apply.out_tag``                      16        2.5 ``u_apply.u_out_tag_gate``                           2.5
eq_lane load of ``u_apply.shifted``                      64       10.1 ``u_apply.u_shifted_gate``                          10.1
eq_lane ``u_apply.numerator[*]`` write               4 x 34        2.5 ``u_apply.g_numerator[*].u_numerator_gate``          2.5
eq_lane ``u_apply.stage_valid[*]``                       34       30.3 ``u_apply.u_acc_gate``                              30.3
eq_lane ``u_apply.start``                                16        2.5 ``u_apply.u_tag_gate``                               2.5
eq_lane ``u_gram.issue_last``                            32        2.5 ``u_gram.u_hold_gate``                               2.5
eq_lane ``u_gram.start``                                 32        2.5 ``u_gram.u_job_gate``                                2.5
eq_lane ``u_gram.transfer``                             144        2.5 ``u_gram.u_out_gate``                                2.5
eq_lane load of ``u_hist_port.hreq_wdata``               76       13.1 ``u_hist_port.u_request_gate``                      13.1
eq_lane ``u_hist_port.hrsp_valid``                       64       11.6 ``u_hist_port.u_response_gate``                     11.6
eq_lane load of ``u_recip.det_norm``                     35        2.5 ``u_recip.u_norm_gate``                              2.5
eq_lane load of ``u_recip.det_q``                        30        2.5 ``u_recip.u_det_gate``                               2.5
eq_lane load of ``u_recip.det_sum``                      33        7.6 ``u_recip.u_sum_gate``                               7.6
eq_lane load of ``u_recip.mant``                         15        2.5 ``u_recip.u_mant_gate``                              2.5
eq_lane load of ``u_recip.recip_q``                      15        7.6 ``u_recip.u_recip_gate``                             7.6
eq_lane ``u_result.push``                                80        2.5 ``u_result.u_result_gate``                           2.5
======= =========================================== ======= ========== ============================================= ==========

Each gate opens in as many cycles as its group loaded in release 1.0. The
three groups of the deal bus share one gate, and so do the two ``mult``
groups of the IDFT. The ten register words of ``u_collect.capture``,
``u_combine.p_addr``, ``u_combine.p_soft_i`` and ``u_combine.p_soft_q``
stay ungated, and release 1.1 has no other group at either level. Their RTL
loads them on each clock edge with no enable. They appear as groups only
because mapping the arrays to registers leaves a write enable that is
always high, hence their duty of 100%. A gate on them would never close,
and the duty run fails on a gate open in all cycles.

5.3 Gates
---------

The clock gates of both releases are given below with their duty and the
register bits behind each.

======= ============================================= ===== ===== ========== ========== ======== ========
Level   Gate                                          Gates Gates Duty %     Duty %     Bits     Bits
                                                      1.0   1.1   1.0        1.1        1.0      1.1
======= ============================================= ===== ===== ========== ========== ======== ========
capelin ``u_acc_bank*.u_request_gate``                   --     8         -- 5.4 to 5.8       --       73
capelin ``u_collect.u_hold_gate``                        --     1         --       10.1       --       72
capelin ``u_collect.u_queue.g_word[*].u_word_gate``      --     4         --        0.0       --       36
capelin ``u_collect.u_records.g_word[*].u_word_gate``    --     2         --        0.1       --       36
capelin ``u_collect.u_symbols.g_word[*].u_word_gate``    --     2         --        0.1       --        8
capelin ``u_combine.u_beats.g_word[*].u_word_gate``      --     4         --        1.1       --       74
capelin ``u_combine.u_out_address_gate``                 --     1         --        4.7       --        9
capelin ``u_combine.u_queue.g_word[*].u_word_gate``      --     8         --        0.0       --       14
capelin ``u_combine.u_readout_gate``                     --     1         --        0.0       --       14
capelin ``u_combine.u_record_gate``                      --     1         --        0.1       --       36
capelin ``u_combine.u_wdata_gate``                       --     1         --       79.5       --       64
capelin ``u_dist.u_config.g_active[*].u_gate``            8     8        0.0        0.0       17       17
capelin ``u_dist.u_config.g_pending[*].u_gate``           8     8        0.0        0.0       36       36
capelin ``u_dist.u_config.u_tuning_gate``                 1     1        0.0        0.0      152      192
capelin ``u_dist.u_deal_gate``                           --     1         --       37.1       --       72
capelin ``u_dist.u_record_gate``                         --     1         --        0.1       --       36
capelin ``u_egress.u_head_gate``                         --     1         --        4.4       --       74
capelin ``u_egress.u_skid_gate``                         --     1         --        0.0       --       74
capelin ``u_idft.g_mask[*].u_mask_gate``                 --     2         --       26.9       --       15
capelin ``u_idft.u_angle_gate``                          --     1         --       20.4       --       10
capelin ``u_idft.u_cd_gate``                             --     1         --        6.7       --       72
capelin ``u_idft.u_emitted_gate``                        --     1         --       77.7       --        8
capelin ``u_idft.u_file.g_word[*].u_word_gate``          --    12         --        3.4       --       32
capelin ``u_idft.u_hold_gate``                           --     1         --       10.1       --       40
capelin ``u_idft.u_job_gate``                            --     1         --        0.1       --       40
capelin ``u_idft.u_map_gate``                            --     1         --        1.8       --       40
capelin ``u_idft.u_mult_gate``                           --     1         --       79.8       --       32
capelin ``u_idft.u_pair_gate``                           --     1         --       10.1       --       32
capelin ``u_idft.u_pending_gate``                        --     1         --       26.9       --       32
capelin ``u_idft.u_row_gate``                            --     1         --        5.1       --       68
capelin ``u_idft.u_second_tick_gate``                    --     1         --       42.7       --        9
capelin ``u_idft.u_sum_gate``                            --     1         --       20.2       --       36
capelin ``u_idft.u_tick_gate``                           --     1         --       42.9       --        9
capelin ``u_idft.u_v0_gate``                             --     1         --        6.7       --       32
capelin ``u_idft.u_v1_gate``                             --     1         --        6.7       --       32
capelin ``u_ingress.u_count_gate``                       --     1         --       11.8       --       26
capelin ``u_ingress.u_frame_skid.u_output_gate``         --     1         --       11.8       --      220
capelin ``u_ingress.u_frame_skid.u_skid_gate``           --     1         --       11.8       --      220
capelin ``u_ingress.u_pin_skid.u_output_gate``           --     1         --       11.8       --      196
capelin ``u_ingress.u_pin_skid.u_skid_gate``             --     1         --       11.8       --      196
capelin ``u_xbar.g_ingress[*].u_ingress_gate``           --     4         --       13.1       --       82
eq_lane ``u_accept.u_beat_gate``                         --     1         --        9.3       --       72
eq_lane ``u_apply.g_data[*].u_data_gate``                --     4         --        2.5       --       16
eq_lane ``u_apply.g_numerator[*].u_numerator_gate``      --     4         --        2.5       --       34
eq_lane ``u_apply.u_acc_gate``                           --     1         --       30.3       --       34
eq_lane ``u_apply.u_out_tag_gate``                       --     1         --        2.5       --       16
eq_lane ``u_apply.u_shifted_gate``                       --     1         --       10.1       --       64
eq_lane ``u_apply.u_tag_gate``                           --     1         --        2.5       --       16
eq_lane ``u_gram.g_acc[*].u_gate``                        8     8       10.1       10.1       35       35
eq_lane ``u_gram.u_hold_gate``                           --     1         --        2.5       --       32
eq_lane ``u_gram.u_job_gate``                            --     1         --        2.5       --       32
eq_lane ``u_gram.u_out_gate``                            --     1         --        2.5       --      144
eq_lane ``u_hist_port.u_request_gate``                   --     1         --       13.1       --       76
eq_lane ``u_hist_port.u_response_gate``                  --     1         --       11.6       --       64
eq_lane ``u_ls.u_gate``                                   1     1        6.7        6.7      256      256
eq_lane ``u_recip.u_det_gate``                           --     1         --        2.5       --       30
eq_lane ``u_recip.u_mant_gate``                          --     1         --        2.5       --       15
eq_lane ``u_recip.u_norm_gate``                          --     1         --        2.5       --       35
eq_lane ``u_recip.u_recip_gate``                         --     1         --        7.6       --       16
eq_lane ``u_recip.u_sum_gate``                           --     1         --        7.6       --       33
eq_lane ``u_result.u_result_gate``                       --     1         --        2.5       --       80
eq_lane ``u_slots.g_slot[*].g_gate[*].u_gate``           33    33 0.1 to 1.0 0.1 to 1.0 48 to 64 48 to 64
======= ============================================= ===== ===== ========== ========== ======== ========

The 59 gates of release 1.0 kept their duty. The tuning gate of the
distributor also clocks the 40 repetition bits in release 1.1. The mask
and map gates of the IDFT and the readout gate of the combiner clock
registers that the 1.0 run found in no group, and the job gate of the
IDFT adds four bits to the 36 of ``u_idft.record``.

6 SRAM enables
==============

The SRAM counts of both runs are given below, summed over the macros of
each row.

========================= ======= ====== ========== ====== ====== ======= ========== ==========
SRAM                      Release Macros Enabled    Writes Reads  Enabled Disabled,  Disabled,
                                         %                        idle    A_WEN high A_REN high
========================= ======= ====== ========== ====== ====== ======= ========== ==========
``u_acc_bank*``           1.0          8 5.4 to 5.8 27,984 34,416       0         48  1,031,896
``u_acc_bank*``           1.1          8 5.4 to 5.8 27,984 34,416       0         48  1,031,896
``u_collect.g_buffer[*]`` 1.0          2       40.4 55,296 55,296       0    131,890     31,104
``u_collect.g_buffer[*]`` 1.1          2       40.4 55,296 55,296       0    131,890     31,104
``u_hist_bank*``          1.0          8        6.5  8,064 63,360       0          0  1,022,912
``u_hist_bank*``          1.1          8        6.5  8,064 63,360       0          0  1,022,912
========================= ======= ====== ========== ====== ====== ======= ========== ==========

No count changed, and no macro was enabled without a read or a write. The
0.70 mW that driving ``A_REN`` and ``A_WEN`` low outside accesses would
save (run record power-01, section 6) is still to be had.

7 Against the estimate
======================

Run record power-01 estimated the saving of each unit from the power of
release 1.0. The estimate is given below against the fall in the registers,
gates and sub-trees of each unit. The estimate also holds the share of each
register in the tree leaf that drives it, which release 1.1 counts in the
trunk and sub-trees, so the trunk is given too.



The totals of both levels are given below. The chip counts the top once
and the lane four times.

=================== ======== ======== ======== ======== ======== ========
Figure              Top      Top      Lane     Lane     Chip     Chip
                    estimate measured estimate measured estimate measured
=================== ======== ======== ======== ======== ======== ========
New gates                 85       75       24       24      181      171
New gates, mW           0.15     0.19     0.05     0.05     0.34     0.40
Net saving, mW         19.56    20.34     4.65     4.52    38.17    38.43
Workload power, mW     53.02    52.24    10.19    10.32    93.78    93.53
=================== ======== ======== ======== ======== ======== ========

The measured new gates are the gate count and gate power of release 1.1
less those of release 1.0. The workload power of the chip came within
0.25 mW of the estimate, but the units did not. At the top the registers,
gates and sub-trees of the units fell by 12.56 mW against 19.72 mW
estimated, and the trunk fell by 7.13 mW, more than the leaves that the
estimate counted.

* Gated registers keep more power than the method allowed. With the
  enable multiplexer gone, the data input of a gated register follows its
  source in each cycle, and the internal power of a flip-flop counts those
  transitions with its clock stopped. A register of the IDFT file, open
  in 3.4% of cycles, draws 1.75 uW. It drew 4.14 uW in release 1.0,
  of which the method expected 0.31 uW to stay.
* The trunk lost more than the leaves, because it now drives 3,048
  registers at the top instead of 6,829, and the tree builder used 625
  trunk buffers for them instead of 1,384.
* Ten of the 85 top groups stay ungated (section 5.2). Four more share a
  gate, and four new gates clock registers that formed no group, so the
  top gained 75 gates.

8 Conclusion
============

Release 1.1 draws 93.53 mW on the workload, 38.43 mW less than release
1.0 and under the target of 105.6 mW. The cells of the top lost
20.34 mW and each lane 4.52 mW. Of the fall at the top, 13.56 mW is in
the registers and 6.40 mW in the clock tree, trunk and sub-trees
together.

The largest consumers left at the top are the SRAMs (12.29 mW, unchanged),
the trunk (10.17 mW), the history bank registers (5.64 mW), which have no
enable, and the IDFT registers (4.89 mW). Driving the SRAM read and write
pins low outside accesses (0.70 mW, estimated) is a saving found and not
taken.

9 Not run and weaknesses
========================

No layout, simulation of a gated netlist or sign-off was run for this
record. It reads the builds of runs capelin-21 and capelin-22.

* The activity of sign-off comes from a run without delays, so glitch
  power is left out of all figures.
* The SRAM figures rest on the typical-only Liberty of the macros and are
  estimates.
* Each lane counts at the figure of lane 0, as in sign-off.
* Cells that synthesis numbers or the flow names by purpose carry no unit
  and stand as unassigned (18.18 mW at the top and 4.25 mW in a lane).
* The cause given in section 7 for the power of gated registers, data
  input transitions, was not separated from clock power by the split.
* The duty runs count 136,793 clock edges, the activity of sign-off
  136,794.
* The 1.0 duty run passed against a baseline written from its first run,
  so only its checks of a gate open in all cycles and an SRAM
  enabled without an access tested release 1.0.
* The 1.0 tables come from a checkout of ``6ca1a8d`` with five files of
  ``0c25704`` copied in, which no commit holds.
* The two scripts print each bank, each multiplier and each buffer name
  apart. The sums of banks, of multipliers and of buffer names, the split
  of unit registers into trunk and gated, and the tie cell counts were
  added up from the instance files with the classes of ``power_split.py``,
  by a short script that is not committed. The same script matched the
  groups of release 1.0 to the gates of release 1.1 in section 5.2 by
  their register names, and by hand for the seven word arrays that were
  renamed.
