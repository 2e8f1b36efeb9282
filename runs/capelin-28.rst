.. =====================================================================
.. capelin-28.rst
.. The run of release 1.2.1
.. =====================================================================

=====================================================================
capelin-28: the run of release 1.2.1
=====================================================================

1 Run
=====

Commit ``47960f2`` is release 1.2.1: the wrappers' SRAM enable change of
the Capelin-MUD specification, section 6.3, made in metal alone on the
routed top of release 1.2 (commit ``48fcadd``, run capelin-27), which
``flow/eco/base.mk`` names as the base. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a clean checkout. It rebuilt the base in
a checkout of its own at 8 threads, compared its DEF and netlists with
the sums of the release build, made the change and signed off::

    eco base: commit 48fcadd at 8 threads against the release build at 8, 4 of 4 files equal, PASS
    sram enable: 18 macros, 192 free AND2 gates
    sram enable: 36 AND2 gates used, 124 nets routed again
    sram enable: antenna round 1, 0 nets of the change fail
    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: lock, rebuilt, faults, record
    checks: 30 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2004 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

``signoff lock`` passed in the same checkout. The top's thirtieth check
is the frozen one against the rebuilt base's DEF. The lane is the base's
own. The release runs and the hand-off are in section 10.

2 Metal-only change
===================

2.1 Base and change
-------------------

Release 1.2.1 holds ``A_WEN`` and ``A_REN`` of every SRAM low while
``A_MEN`` is low (Capelin-MUD specification, section 6.3). The change was
made in metal alone on the routed top of release 1.2 (run capelin-27,
commit ``48fcadd``). The base was rebuilt in a checkout of its own and
compared with the release build of capelin-27 before the change was
made. The lines of the base comparison and of the change were::

    eco base: commit 48fcadd at 8 threads against the release build at 8, 4 of 4 files equal, PASS
    sram enable: 18 macros, 192 free AND2 gates
    sram enable: 36 AND2 gates used, 124 nets routed again
    sram enable: antenna round 1, 0 nets of the change fail

The router of the change ended its first pass with one short on Metal2
and its last with none. The 124 nets are the 36 new nets that drive the
pins (named ``eco_`` with the macro and the pin), the 18 ``A_MEN`` nets,
the 36 nets of the former drivers and 34 tie nets of the clusters. No
spare diode was used.

2.2 Frozen check
----------------

Sign-off's frozen check compared the changed top with the rebuilt base
and passed::

    PASS  frozen       7 of 7 items passed, 322 s

Its items and figures are given below.

=================================== =========
Item or figure                      Result
=================================== =========
ports                               0 changes
placement                           0 changes
base layers                         0 changes
pins                                0 changes
pin order                           0 changes
outline                             0 changes
clock tree                          0 changes
cells added                         0
cells removed                       0
cells moved                         0
cells resized                       0
nets routed again                   125
=================================== =========

The DEFs of the base and of the changed top differ in 125 nets, the 124
of the change and ``u_acc_bank7.request_addr[2]``, whose Metal2 wire
near the pins of accumulator bank 7 took a jog of 0.48 um over 1.7 um.
No clock net was routed again. Against capelin-27 the top holds 5,499 um
more wire (Metal2 +3,224 um, Metal3 +1,392 um, Metal4 +1,876 um, Metal5
-993 um) and 206 more vias, and its extracted wire capacitance at the
slow corner rose by 0.85 pF to 1,030.28 pF. The placed cells (44,727)
and the cell area (835,119 um2) are those of release 1.2.

Every other item of sign-off passed at both levels, the top's DRC,
routing and antenna items among them, and equivalence with the netlist
resynthesised from the changed RTL. The stricter antenna reading of
``make signoff`` found no marker::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: lock, rebuilt, faults, record
    checks: 30 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2004 s, PASS

The lane was rebuilt with the base and is that of capelin-27 byte for
byte.

3 Power
=======

3.1 Run
-------

The split of run record capelin-27, section 2.1, was made on sign-off's
instance power of this build, with the duty table of its own enable duty
run::

    enable duty: 0 macro-cycles with A_MEN low and A_REN or A_WEN high, 0 of 18 macros
    enable duty: 186 groups, gates and SRAMs counted in build/power/model.log, no gate open in every cycle, no SRAM enabled without an access, no SRAM with A_REN or A_WEN high while disabled, none open or enabled longer than in the baseline, PASS
    power split eq_lane: 94,157 instances, 10.19 mW against 10.19 mW in the file, 450 spare cells 26.32 uW, PASS
    power split capelin: 438,369 instances, 42.37 mW against 42.37 mW in the file, 1,080 spare cells 71.27 uW, PASS

The duty rule counts no clock edge with ``A_MEN`` low and ``A_REN`` or
``A_WEN`` high in the workload, against 2,217,850 macro-cycles in release
1.2 (run record power-03, section 3). That run simulates a model
flattened from the changed RTL, and the changed netlist is tied to that
RTL by sign-off's equivalence and RTL checks.

3.2 Against release 1.2
-----------------------

The power of the top and of a lane is given below against release 1.2,
with the SRAMs and the spares apart.

=================================== ============ ============= =========
Figure                              Release 1.2  Release 1.2.1 Change
=================================== ============ ============= =========
top, cells of the top, mW           52.01        42.37         -9.64
lane, mW                            10.19        10.19         0.00
chip, top and four lanes, mW        92.76        83.12         -9.64
SRAMs, mW                           12.29        2.64          -9.65
``u_acc_bank*``, 8 macros, mW       4.19         0.38          -3.81
``u_collect.g_buffer[*]``, 2, mW    2.83         1.30          -1.53
``u_hist_bank*``, 8 macros, mW      5.27         0.96          -4.31
spare cells of the top, mW          0.064        0.071         +0.007
=================================== ============ ============= =========

Sign-off recorded 83.122 mW for the chip, 9.640 mW less than the
92.762 mW of capelin-27. Every kind of the top other than the SRAMs and
the spares draws what it drew in capelin-27, to 0.01 mW. The 36 used
AND2 gates now switch and draw 7.2 uW together (0.03 to 0.80 uW each),
and the other spares draw what they drew. Release 1.2.1 is therefore
lower than release 1.2, as its target asks.

3.3 Against the estimate
------------------------

The change was estimated to save 0.70 mW at the typical corner (run
record power-03, section 4), from the charge that the macro's typical
Liberty gives a clock edge in each state of the pins. Sign-off's SRAM
figure fell by 9.65 mW, almost fourteen times as much. Run record
power-03, section 5, explains the gap. A power tool that weighs each line
of the clock pin's table by the product of the separate duties of
``A_MEN``, ``A_WEN`` and ``A_REN`` gives most accesses the energy of a
disabled or idle edge once the two pins are high only in enabled cycles.
The figures are given below, in mW.

========================== ========= ========= ========= ========= ========= =========
SRAM                       Per edge  Per edge  Product   Product   Sign-off  Sign-off
                           1.2       1.2.1     1.2       1.2.1     1.2       1.2.1
========================== ========= ========= ========= ========= ========= =========
``u_acc_bank*``                4.365     4.044     4.061     0.252     4.185     0.376
``u_collect.g_buffer[*]``      2.951     2.884     2.635     1.105     2.829     1.300
``u_hist_bank*``               4.713     4.396     4.622     0.308     5.273     0.959
Total                         12.028    11.324    11.318     1.665    12.287     2.635
========================== ========= ========= ========= ========= ========= =========

The first four columns are those of run record power-03 (the clock pin
alone), and the last two are sign-off's figures for all pins of the
macros, of capelin-27 and capelin-28. Sign-off's fall of 9.652 mW equals
the fall of the product reading, 9.653 mW, to 1 uW, while the reading per
edge falls by 0.704 mW. Sign-off therefore reads the state table as the
product does, and its figure for release 1.2.1 understates the SRAMs'
power. The saving that the state table supports is the estimated
0.70 mW, which puts the chip near 92.06 mW rather than 83.12 mW. That
figure is an inference from the two runs and power-03, not a
measurement.

4 Clock arrival
===============

The clock tree is that of release 1.2, and the clock report gives the
figures of run record capelin-27, section 3, for the registers of both
levels to the picosecond: at the top 2.654 and 2.723 ns for the gated
and ungated registers, a mean of 2.683 ns and a spread of 0.390 ns
without derates at the slow corner. The lane clock pins and the lanes'
mean arrivals in flat timing are also unchanged (2.496, 2.496, 2.539 and
2.532 ns at the slow corner).

The clock nets were not routed again, but their extraction sees the new
wires beside them. Three SRAM clock pins arrive 1 ps later at the slow
corner, and none moves at the fast corner. The net that clocks
accumulator bank 4 (``sram_clock16760``) reads 96.69 fF against
96.51 fF, and its extraction couples it to the bank's new ``A_WEN`` and
``A_REN`` nets. The
SRAM clocks lead the registers that drive their inputs and capture their
outputs by the ranges of capelin-27, to 1 ps.

5 Worst paths
=============

5.1 Sign-off
------------

The five worst paths of each level and mode equal those of run record
capelin-27, section 4.1, with the changes listed below. The lane's are
unchanged.

============= ===== =========== ============= ===============================================
Level, check  Mode  capelin-27  capelin-28    Path
============= ===== =========== ============= ===============================================
top setup     func  +0.423      +0.423        ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[58]``
top setup     func  +0.504      +0.503        ``u_acc_bank5`` SRAM to ``u_acc_bank5.rsp_data[46]``
top setup     shift +2.608      +2.609        ``rst_n`` to ``spare_east2_flop_0``, recovery
top setup     shift +3.064      +3.058        ``rst_n`` to ``u_egress.head_word[43]``, recovery
============= ===== =========== ============= ===============================================

Sign-off's worst setup of the top moved from 0.42307 to 0.42286 ns and
its worst hold from 0.091811 to 0.091781 ns. Against capelin-27, 667
setup endpoints of mode ``func`` at the slow corner moved by more than 1
ps. The 54 SRAM control pins lost up to 0.349 ns (section 6). The other
613 moved by -0.098 to +0.052 ns and keep 0.901 ns of setup or more.
Among them are 143 scan enable pins, 102 reset pins and 131 SRAM address
and data inputs, and the cause of each move was not traced. At the fast
corner 284 hold endpoints other than the control pins moved, by -0.012
to +0.030 ns, and keep 0.148 ns of hold or more. The least hold at a
control pin rose from +0.279 ns (``u_hist_bank2``, ``A_REN``) to +0.309
ns (``u_hist_bank7``, ``A_MEN``) at the fast corner.

5.2 Flat timing and lane budgets
--------------------------------

Flat timing printed the summary lines of capelin-27 and passed::

    flat timing capelin func slow: setup 0.331 ns, hold 0.271 ns, setup budget 0.397 ns, hold budget 0.028 ns, PASS
    flat timing capelin func fast: hold 0.092 ns, hold budget 0.029 ns, PASS
    flat timing capelin shift slow: setup 2.608 ns, hold 0.271 ns, setup budget 1.964 ns, hold budget 0.028 ns, PASS
    flat timing capelin shift fast: hold 0.092 ns, hold budget 0.029 ns, PASS

Its five worst paths of each mode and check are those of run record
capelin-27, section 4.2, except the hold into ``u_hist_bank7`` at
``A_DIN[5]`` (+0.100 ns against +0.101 ns) and the recovery at
``u_egress.head_word[43]`` in mode ``shift`` (+3.058 ns against
+3.064 ns). The pin-by-pin lane budgets give the worst pins and margins
of capelin-27, section 4.3, but for the hold input of ``u_lane3``
(``scan_in[0]``, 0.273 ns against 0.272 ns).

6 SRAM control pins
===================

6.1 Used spares
---------------

Each macro's ``A_WEN`` and ``A_REN`` are now driven by a spare AND2 of the
cluster in its pin channel. Input A of each gate takes the macro's
``A_MEN`` net and input B the net that drove the pin before. The gates,
their nets and their distances, Manhattan, from the gate to the pin and to
``A_MEN``, are given below from the log of the change (``eco gate``
lines) and the spare report. The output net of each gate is named
``eco_`` with the macro and pin, for example
``eco_u_acc_bank0_u_sram_u_macro_A_WEN``.

========================= ===== ====================== ============================== ============================== ====== ========
Macro                     Pin   Spare AND2             Input A (``A_MEN``)            Input B                        To pin To A_MEN
                                                                                                                     (um)   (um)
========================= ===== ====================== ============================== ============================== ====== ========
``u_acc_bank0``           A_WEN ``spare_pins2_and2_2`` ``net12243``                   ``net12244``                   79.4   76.8
``u_acc_bank0``           A_REN ``spare_pins2_and2_1`` ``net12243``                   ``_01862_``                    85.1   82.0
``u_acc_bank1``           A_WEN ``spare_pins6_and2_2`` ``net25255``                   ``net12246``                   79.4   76.8
``u_acc_bank1``           A_REN ``spare_pins6_and2_1`` ``net25255``                   ``_01863_``                    85.1   82.0
``u_acc_bank2``           A_WEN ``spare_pins2_and2_3`` ``net12247``                   ``net12249``                   81.2   78.7
``u_acc_bank2``           A_REN ``spare_pins2_and2_0`` ``net12247``                   ``_01864_``                    84.6   81.6
``u_acc_bank3``           A_WEN ``spare_pins6_and2_3`` ``net12250``                   ``net24717``                   81.2   78.7
``u_acc_bank3``           A_REN ``spare_pins6_and2_0`` ``net12250``                   ``_01865_``                    84.6   81.6
``u_acc_bank4``           A_WEN ``spare_pins3_and2_2`` ``net12252``                   ``net12253``                   83.6   81.1
``u_acc_bank4``           A_REN ``spare_pins3_and2_3`` ``net12252``                   ``_01866_``                    85.5   83.2
``u_acc_bank5``           A_WEN ``spare_pins7_and2_2`` ``net12254``                   ``net12255``                   83.6   81.1
``u_acc_bank5``           A_REN ``spare_pins7_and2_3`` ``net12254``                   ``_01867_``                    85.5   83.2
``u_acc_bank6``           A_WEN ``spare_pins3_and2_1`` ``net12256``                   ``net12258``                   82.7   80.1
``u_acc_bank6``           A_REN ``spare_pins3_and2_0`` ``net12256``                   ``_01868_``                    89.4   86.3
``u_acc_bank7``           A_WEN ``spare_pins7_and2_1`` ``net25550``                   ``net12260``                   82.7   80.1
``u_acc_bank7``           A_REN ``spare_pins7_and2_0`` ``net25550``                   ``net26028``                   89.4   86.3
``u_collect.g_buffer[0]`` A_WEN ``spare_pins8_and2_2`` ``net14313``                   ``_01911_``                    30.9   28.4
``u_collect.g_buffer[0]`` A_REN ``spare_pins8_and2_1`` ``net14313``                   ``net14118``                   36.6   33.6
``u_collect.g_buffer[1]`` A_WEN ``spare_pins8_and2_3`` ``net14503``                   ``net17489``                   28.2   25.7
``u_collect.g_buffer[1]`` A_REN ``spare_pins8_and2_0`` ``net14503``                   ``_02063_``                    31.6   28.6
``u_hist_bank0``          A_WEN ``spare_pins0_and2_2`` ``net25924``                   ``net12319``                   79.4   76.8
``u_hist_bank0``          A_REN ``spare_pins0_and2_1`` ``net25924``                   ``_01860_``                    85.1   82.0
``u_hist_bank1``          A_WEN ``spare_pins4_and2_2`` ``u_hist_bank1.request_valid`` ``net12379``                   79.4   76.8
``u_hist_bank1``          A_REN ``spare_pins4_and2_1`` ``u_hist_bank1.request_valid`` ``_01861_``                    85.1   82.0
``u_hist_bank2``          A_WEN ``spare_pins0_and2_3`` ``u_hist_bank2.request_valid`` ``u_hist_bank2.request_write`` 81.2   78.7
``u_hist_bank2``          A_REN ``spare_pins0_and2_0`` ``u_hist_bank2.request_valid`` ``_01859_``                    84.6   81.6
``u_hist_bank3``          A_WEN ``spare_pins4_and2_3`` ``u_hist_bank3.request_valid`` ``_01858_``                    81.2   78.7
``u_hist_bank3``          A_REN ``spare_pins4_and2_0`` ``u_hist_bank3.request_valid`` ``net20921``                   84.6   81.6
``u_hist_bank4``          A_WEN ``spare_pins1_and2_2`` ``net25236``                   ``net25481``                   79.4   76.8
``u_hist_bank4``          A_REN ``spare_pins1_and2_1`` ``net25236``                   ``net26020``                   85.1   82.0
``u_hist_bank5``          A_WEN ``spare_pins5_and2_2`` ``u_hist_bank5.request_valid`` ``net17487``                   79.4   76.8
``u_hist_bank5``          A_REN ``spare_pins5_and2_1`` ``u_hist_bank5.request_valid`` ``_01856_``                    85.1   82.0
``u_hist_bank6``          A_WEN ``spare_pins1_and2_3`` ``net25758``                   ``net17264``                   81.2   78.7
``u_hist_bank6``          A_REN ``spare_pins1_and2_0`` ``net25758``                   ``_01855_``                    84.6   81.6
``u_hist_bank7``          A_WEN ``spare_pins5_and2_3`` ``u_hist_bank7.request_valid`` ``net17385``                   81.2   78.7
``u_hist_bank7``          A_REN ``spare_pins5_and2_0`` ``u_hist_bank7.request_valid`` ``_01854_``                    84.6   81.6
========================= ===== ====================== ============================== ============================== ====== ========

Each gate lies 25.7 to 86.3 um from its macro's ``A_MEN`` pin, within
the 130 um of the Capelin-MUD specification, section 8.5, and 28.2 to
89.4 um from the pin that it drives. The two macros of a pair share the
cluster in the middle of their pin channel, so each of the eight
clusters of the SRAM field gave all four of its AND2 gates, and the
cluster beside the two IDFT buffers gave four as well. The routed length
of the new nets, from the pin table below, is 27.7 to 91.3 um.

6.2 Slack and slew
------------------

The SRAM control pin check of ``make checks`` timed the changed top with
sign-off's parasitics of the slow corner in mode ``func`` and passed::

    macro pins capelin func slow: 18 macros, 54 pins, A_MEN slack 2.456 slew 0.333 ns, A_WEN slack 2.375 slew 0.122 ns, A_REN slack 2.694 slew 0.112 ns, PASS

The slack and slew at every control pin are given below before the
change (release 1.2, capelin-27) and after it (release 1.2.1), in ns.
The limit of every pin is 0.5952 ns.

========================== ====== ======== ======== ======= =======
Macro                      Pin    Slack    Slack    Slew    Slew
                                  1.2      1.2.1    1.2     1.2.1
========================== ====== ======== ======== ======= =======
``u_acc_bank0``            A_MEN  5.736    5.688    0.129   0.162
``u_acc_bank0``            A_WEN  5.704    5.521    0.182   0.100
``u_acc_bank0``            A_REN  5.978    5.678    0.078   0.100
``u_acc_bank1``            A_MEN  5.279    5.123    0.109   0.209
``u_acc_bank1``            A_WEN  5.366    5.031    0.190   0.095
``u_acc_bank1``            A_REN  5.689    5.341    0.079   0.101
``u_acc_bank2``            A_MEN  5.488    5.401    0.126   0.185
``u_acc_bank2``            A_WEN  5.466    5.286    0.139   0.093
``u_acc_bank2``            A_REN  5.691    5.431    0.073   0.098
``u_acc_bank3``            A_MEN  5.125    4.937    0.173   0.333
``u_acc_bank3``            A_WEN  4.915    4.734    0.091   0.104
``u_acc_bank3``            A_REN  5.123    4.897    0.070   0.104
``u_acc_bank4``            A_MEN  5.606    5.563    0.199   0.227
``u_acc_bank4``            A_WEN  5.537    5.396    0.216   0.106
``u_acc_bank4``            A_REN  5.774    5.516    0.085   0.107
``u_acc_bank5``            A_MEN  5.768    5.682    0.138   0.197
``u_acc_bank5``            A_WEN  5.681    5.466    0.156   0.097
``u_acc_bank5``            A_REN  5.902    5.559    0.075   0.106
``u_acc_bank6``            A_MEN  5.694    5.724    0.150   0.134
``u_acc_bank6``            A_WEN  5.467    5.289    0.133   0.092
``u_acc_bank6``            A_REN  5.672    5.419    0.071   0.096
``u_acc_bank7``            A_MEN  5.439    5.265    0.081   0.217
``u_acc_bank7``            A_WEN  5.411    5.149    0.293   0.102
``u_acc_bank7``            A_REN  5.590    5.394    0.093   0.104
``u_collect.g_buffer[0]``  A_MEN  2.493    2.456    0.201   0.230
``u_collect.g_buffer[0]``  A_WEN  2.531    2.375    0.097   0.078
``u_collect.g_buffer[0]``  A_REN  2.960    2.694    0.309   0.087
``u_collect.g_buffer[1]``  A_MEN  2.926    2.819    0.181   0.267
``u_collect.g_buffer[1]``  A_WEN  2.707    2.587    0.170   0.078
``u_collect.g_buffer[1]``  A_REN  3.134    2.975    0.083   0.079
``u_hist_bank0``           A_MEN  6.099    5.913    0.071   0.214
``u_hist_bank0``           A_WEN  5.492    5.346    0.220   0.100
``u_hist_bank0``           A_REN  5.737    5.445    0.084   0.110
``u_hist_bank1``           A_MEN  6.012    5.875    0.150   0.252
``u_hist_bank1``           A_WEN  5.651    5.466    0.124   0.099
``u_hist_bank1``           A_REN  5.914    5.651    0.069   0.101
``u_hist_bank2``           A_MEN  6.137    6.024    0.188   0.277
``u_hist_bank2``           A_WEN  6.160    5.911    0.196   0.122
``u_hist_bank2``           A_REN  6.466    6.162    0.082   0.112
``u_hist_bank3``           A_MEN  6.075    5.947    0.140   0.230
``u_hist_bank3``           A_WEN  5.644    5.361    0.085   0.100
``u_hist_bank3``           A_REN  5.941    5.786    0.225   0.101
``u_hist_bank4``           A_MEN  5.488    5.317    0.096   0.206
``u_hist_bank4``           A_WEN  5.096    4.850    0.068   0.102
``u_hist_bank4``           A_REN  5.242    5.012    0.066   0.101
``u_hist_bank5``           A_MEN  6.265    6.110    0.158   0.276
``u_hist_bank5``           A_WEN  4.975    4.700    0.101   0.101
``u_hist_bank5``           A_REN  5.152    5.036    0.287   0.108
``u_hist_bank6``           A_MEN  5.873    5.833    0.049   0.080
``u_hist_bank6``           A_WEN  5.391    5.136    0.103   0.091
``u_hist_bank6``           A_REN  5.581    5.475    0.277   0.099
``u_hist_bank7``           A_MEN  6.243    6.200    0.221   0.258
``u_hist_bank7``           A_WEN  5.460    5.207    0.071   0.099
``u_hist_bank7``           A_REN  5.704    5.553    0.131   0.104
========================== ====== ======== ======== ======= =======

Every pin stays within its limit with 2.375 ns of setup slack or more.
The new gate costs each ``A_WEN`` and ``A_REN`` 0.106 to 0.348 ns of
slack, the most at ``A_REN`` of ``u_acc_bank1``. Their slews are now
0.078 to 0.122 ns, because each AND2 drives a wire of under 100 um. Each
``A_MEN`` net now also runs to the two gates, about 80 um away in the
SRAM field, so its slew rose at 17 of 18 macros, to 0.333 ns at most at
``u_acc_bank3``, whose ``A_MEN`` is driven by a ``sg13g2_buf_1``
(``load_slew12250``) over 214 um with 38 fF. The ``A_MEN`` pins lost up
to 0.188 ns of slack. The specification, section 8.5, derives from the
layout of release 1.1 a worst slew of 0.356 to 0.409 ns at ``A_MEN`` and
0.132 to 0.157 ns at ``A_WEN`` and ``A_REN`` for a gate 80 um away, and
at least 1.9 ns of setup slack. The measured figures, 0.333 and 0.122 ns
and 2.375 ns, lie within that derivation. In the SRAM field the least
slack is +4.700 ns, at ``A_WEN`` of ``u_hist_bank5``, against +4.915 ns
in release 1.2. ``make pin-distance`` was not run on this build.

7 Spare cells
=============

The spare report of the changed top counts the 36 used gates::

    spare report: capelin, 48 clusters, 840 free and 36 used spare cells, 204 tie cells

Every other spare of both levels is free, with the cell, place and nets
of release 1.2. The lane's report is that of capelin-27. The report of
the changed top has no ``spare pin`` lines, because the change's flow
runs it without a reach. Every AND2 of the nine clusters in the pin
channels is now used, while their other gates, buffers and diodes stay
free for a later change.

8 Open
======

* Sign-off's SRAM power reads a saving of 9.65 mW where the state table
  supports the estimated 0.70 mW (section 3.3). The chip's 83.12 mW
  therefore understates the power of release 1.2.1, which is inferred
  at about 92.06 mW.
* The slew at ``A_MEN`` of ``u_acc_bank3`` is 0.333 ns, within the
  limit of 0.595 ns and the derivation of the specification, section
  8.5, but over 0.3 ns, the slew that section keeps the AND2 outputs
  under. Its driver, a ``sg13g2_buf_1``, cannot be resized in a
  metal-only change.
* No AND2 is left free near the macros for a second change of the SRAM
  control pins.
* The top's registers spread 0.390 ns without derates, as in release 1.2,
  over the project's target of 0.3 ns.

Section 3 rests on the typical-only Liberty of the SRAMs, so its SRAM
figures are estimates, and its activity leaves out glitch power. Each
lane counts at the figure of lane 0, as in sign-off.

9 Pictures
==========

The layout of the top after the change, its spare clusters with the
nine whose AND2 gates the change used in red, and its clock nets are shown
below, as ``make top-layout-picture``, ``make LEVEL=capelin
spare-picture`` and ``make top-clock-picture`` drew them from this run's
final DEF and spare report.

.. image:: pictures/capelin-28_layout.png
   :alt: Top level after detailed routing, run capelin-28

.. image:: pictures/capelin-28_spares.png
   :alt: Spare clusters of the top, the nine used ones red, run capelin-28

.. image:: pictures/capelin-28_clock_tree.png
   :alt: Clock nets of the top level, run capelin-28

10 Release runs and hand-off
============================

The release runs ran on the build of the clean sign-off, in the same
checkout, as in run capelin-27, the lane's with 4 threads and the top's
with 6. Both passed::

    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 32 passed; not applicable: rebuilt, faults

The top's release run passed the frozen check against the rebuilt base
of release 1.2 as well. Both list the survivors of releases 1.1 and 1.2:
top mutants 2, 29 and 102 and lane mutants 6, 23, 97, 105 and 109; no
mutant of the changed wrappers survived. ``make handoff
HANDOFF_RUN=capelin-28`` gathered 52 files; it ran after the clean
sign-off and before the top's release run, which writes nothing that the
hand-off takes. Its ``BUILD.csv`` gives 8 threads for both levels, the
lane's being those of its base build.
