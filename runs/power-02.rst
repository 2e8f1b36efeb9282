.. =====================================================================
.. power-02.rst
.. Workload power of release 1.1 against release 1.0
.. =====================================================================

=====================================================================
power-02: workload power of release 1.1
=====================================================================

1 Run
=====

The figures come from run capelin-22, the clean sign-off run of commit
``2c4f6c4``, whose power check timed the same workload case as in run
record power-01, at the typical corner, with activity from a simulation
without delays. The same make targets ran on that build::

    make power-duty
    make power-split

and gave::

    enable duty: 186 groups, gates and SRAMs counted in build/power/model.log, PASS
    power split eq_lane: 95,626 instances, 10.32 mW against 10.32 mW in the file, PASS
    power split capelin: 436,971 instances, 52.24 mW against 52.24 mW in the file, PASS

The top counts each lane at its own run's 10.32 mW, so the workload draws
93.52 mW in all against 131.96 mW in release 1.0, 29.1% less. The
workload took 136,794 cycles in sign-off's run at both levels, as in
release 1.0.

2 Power by kind
===============

The power of both levels by kind is given below for release 1.0 (run
capelin-21, run record power-01) and release 1.1. Kinds are sorted as in
run record power-01, with the clock tree split into the trunk and the
sub-trees behind clock gates.

=========================== ===== ===== ======= ===== ===== ======
Kind                        Top   Top   Top     Lane  Lane  Lane
                            1.0   1.1   cells   1.0   1.1   cells
                            mW    mW    1.1     mW    mW    1.1
=========================== ===== ===== ======= ===== ===== ======
Registers                   34.38 20.82   7,405  8.89  5.68  4,044
Clock tree, trunk           17.31 10.17     625  3.04  1.68    114
Clock tree, gated sub-trees  0.00  0.73     934  0.14  0.25    651
Clock gates                  0.03  0.22      92  0.09  0.14     66
SRAMs                       12.29 12.29      18  0.00  0.00      0
Repair and port buffers      4.72  4.39  13,202  0.80  0.71  3,978
Hold delay cells             0.14  0.13   1,498  0.00  0.00      0
Antenna, tie, fill, decap    0.28  0.29 396,607  0.00  0.00 77,552
Logic                        3.44  3.19  16,586  1.89  1.86  9,221
Total                       72.58 52.24 436,971 14.84 10.32 95,626
=========================== ===== ===== ======= ===== ===== ======

The registers draw 13.56 mW less at the top and 3.21 mW less in a lane,
and the trunk of the tree 7.14 mW and 1.36 mW less. The trunk lost most
of its cells, since the leaves behind each gate now count with the gate's
sub-tree (run record power-01 counted only what lay behind the 17 and 42
gates of release 1.0). The sub-trees, which toggle only with their
enables, draw 0.73 mW at the top and 0.25 mW in a lane. The SRAMs draw
the same, because no SRAM was ever enabled without an access.

3 Power by unit
===============

The top's units are given below, with the eight banks of each kind
taken together. The gated units lost most of their register power.

===================== ======== ======== ========= =========
Unit                  Total    Total    Registers Registers
                      1.0 mW   1.1 mW   1.0 mW    1.1 mW
===================== ======== ======== ========= =========
``u_idft``                7.21     5.16      7.21      4.89
``u_combine``             4.71     2.86      4.71      2.71
``u_collect``             4.69     3.44      1.86      0.58
``u_ingress``             3.99     1.18      3.99      0.98
``u_xbar``                3.84     2.73      3.84      2.63
``u_hist_bank0`` to 7    10.98    10.91      5.71      5.64
``u_acc_bank0`` to 7      9.26     6.90      5.07      2.64
``u_dist``                1.27     0.77      1.24      0.68
``u_egress``              0.74     0.08      0.74      0.07
unassigned               25.88    18.18      --        --
===================== ======== ======== ========= =========

The lane's units are given below.

================= ======== ======== =========
Unit              Total    Total    Registers
                  1.0 mW   1.1 mW   1.1 mW
================= ======== ======== =========
``u_gram``            2.17     1.35      1.24
``u_apply``           1.80     0.98      0.91
``u_recip``           0.99     0.52      0.49
================= ======== ======== =========

4 Gated groups
==============

The groups that release 1.1 gates, their duty in the workload and their
size are listed in the Capelin-MUD specification, section 3.4. The duty
run of this build counts 186 groups, gates and SRAMs. Four groups of
register words at the top load in every cycle of the workload
(``u_collect.capture``, ``u_combine.p_addr``, ``u_combine.p_soft_i``
and ``u_combine.p_soft_q``), and none of them has an enable of its own in
the RTL, so they stay ungated. Of the gated groups, ``u_combine.acc_req_wdata``
(79.5%), ``u_idft.mult`` (79.8%) and ``u_idft.emitted`` (77.7%) are open
most of the time and save little. The history banks' request and capture
registers (1,112 bits, 5.64 mW) load in every cycle with no enable and
stay ungated.

5 Against the estimate
======================

Run record power-01 estimated 19.56 mW saved at the top and 4.65 mW in a
lane, 93.78 mW in all. Sign-off measured 20.34 mW and 4.52 mW, 93.52 mW
in all. The estimate left out the removed enable multiplexers and the
repair. Logic draws 0.25 mW less at the top, and the repair and port
buffers 0.33 mW less, although the 1,462 planned repeaters of the deal
bus draw 1.42 mW of that kind.

6 Not run and weaknesses
========================

The figures leave out glitch power, since the activity comes from a
simulation without delays. The SRAM figures rest on the macros' typical
Liberty and are estimates. The lanes count at their own run's figure,
which is the lane's own workload seen at ``u_lane0``. Logic and buffers
that synthesis numbers or the flow names by purpose carry no unit, and
stand as unassigned.
