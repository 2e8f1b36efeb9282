.. =====================================================================
.. gating-01.rst
.. Layouts of the gated netlists of release 1.1
.. =====================================================================

=====================================================================
gating-01: layouts of the gated netlists
=====================================================================

1 Change
========

Release 1.1 clocks every register group of eight or more bits that loads
on one enable through a clock gate (Capelin-MUD specification, section
3.4), for the reasons of run record power-01. The lane went from 42 to 66
gates and the top from 17 to 92. The layouts below were built with the
flow at the commit named in each row, with eight or six threads, and
judged by the flow's final report, the final global route and the clock
report on the flow's own extraction. Rows marked sign-off also ran
sign-off's timing and power checks alone (``--only``).

2 Lane
======

The gated lane lost the enable multiplexers in front of 959 register
bits, and its sub-trees behind the new gates are balanced against the
ungated registers by the tree builder. The lane layouts are given below.

=============================== ======== ======== ====== ======= ========
Layout                          Cells    Setup    Hold   Power   Gated
                                                  fast   (mW)    arrival
=============================== ======== ======== ====== ======= ========
release 1.0 (capelin-21)        20,338   +0.323   0.097  14.84   1.248
gated RTL, margins of 1.0       18,335   +0.166   0.093  10.13   1.536
gated RTL, margins of margin-01 18,569   +0.233   0.090  10.32   1.536
=============================== ======== ======== ====== ======= ========

Cells are placed cells without fill and taps, setup and hold the flow's
final figures in ns, power sign-off's workload figure and the last column
the mean clock arrival of the gated registers at the slow corner in ns.
The arrivals of this table come from the clock report on the flow's own
extraction. With it the ungated registers arrive 0.05 ns earlier on
average in the gated lane, as they did in 1.0, and the lane's mean
arrival moved from 1.231 to 1.53 ns, because each gate adds a stage, so
the top feeds the lanes about 0.3 ns earlier. With sign-off's parasitics
the release layout gives 1.478 ns for the gated and 1.448 ns for the
ungated registers and a mean of 1.474 ns (run record capelin-22, section
3). The lane port budgets count from that mean, so they are unchanged. Sign-off's timing on the last row passed with setup +0.184 ns
and hold +0.089 ns.

3 Congestion of the top's hub
=============================

The gated top has about 8,000 fewer cells. At the placement density of
1.0 (0.35) its crossbar hub packed closer, and global routing failed to
converge there. The layouts tried are given below, with the overflow of
the first global route in tracks and of the final route after the
repairs in gcell edges.

=============================================== ======== ====== ======== ======
Layout                                          First    Final  Setup    Cells
=============================================== ======== ====== ======== ======
gated RTL, density 0.35                         38,065   94     +0.679   42,893
the same with the repair margins of 1.0         38,332   101    +0.338   42,672
density 0.30                                    23,079   1      +0.620   43,795
density 0.27                                    22,393   0      +0.515   44,365
density 0.30, rail stacks thinned over the      21,688   0      +0.678   43,861
SRAM field
=============================================== ======== ====== ======== ======

The repair margins of run record margin-01 were not the cause, since the
margins of 1.0 left the same overflow. All 94 edges of the first layout
lay in the square from 1,200 to 1,400 um in both axes, at the east end of
the pin channel between history banks 0 and 2, on the nets of the
crossbar's lane entries and of the banks' requests. At a density of 0.30
one edge was left, on a TopMetal1 strap column at that channel's mouth,
where each rail's via stack takes tracks on the horizontal layers as it
did in the lane channel (run record route-01, section 5). The field of
the 512x64 banks now drops every second rail stack as that channel does
(6,089 of 12,183), and the final global route has no edge over capacity.
A density of 0.27 also cleared it but cost 0.16 ns of setup.

4 Register skew of the top
==========================

The top's registers spread 0.339 ns without derates at the slow corner
in release 1.0, over the tree builder's bound of 0.3 ns (signoff/pending,
row ``top_register_skew``). The gated tree was built afresh, and two more
changes were tried on it, each judged by the clock report on the flow's
extraction of the final layout.

=============================================== ========= ====== ========
Layout                                          Skew      Final  Setup
                                                (ns)      edges
=============================================== ========= ====== ========
density 0.30, stacks thinned (section 3)        0.361     0      +0.678
the same, tree bound 0.2 ns                     0.322     0      +0.703
the same as the first, SRAM branch drivers      0.256     1      +0.669
sized to their arrival before the edit
the same, with the SRAM ties and deal           0.325     0      +0.652
repeaters of sections 5 and 6
the same, tree bound 0.2 ns                     0.250     0      +0.650
the same, with the fixes of sections 7 and 8    0.274     0      +0.615
=============================================== ========= ====== ========

The SRAM clock edit of 1.0 gave each branch driver that takes SRAM
buffers the strongest cell of its kind. On the gated tree that moved the
registers below those branches from 3.010 to 3.117 ns before the edit to
2.946 to 3.137 ns after it. The edit now picks, for each such driver, the
size whose output arrives nearest its arrival before the edit, among the
sizes with a slew under 0.15 ns (``flow/capelin/sram_clock.tcl``). Under
a bound of 0.3 ns the tree builder reported 301.6 ps of skew and 103.5 ps
more for routing, and under 0.2 ns 129.3 ps and 105.5 ps. The last row is
the layout of the release commit, whose routed skew sign-off's parasitics
read as 0.302 ns (run record capelin-22), 2 ps over the bound.

5 SRAM tie cells of the top
===========================

The floorplan shared the top's SRAM tie cells eight to a cell, and the
repair after placement gave every tied pin a cell of its own again, 3,532
in all. The ties are now shared by place just before that repair and held
through it (``flow/capelin/sram_ties.tcl``), which gives 462 tie cells
for the 3,532 tied pins.

6 Deal bus repeaters
====================

The deal bus from the distributor to the four lanes now gets planned
repeaters (``sg13g2_buf_4``) every 250 um along the lane channel before
repair, as the wire delay of Lane port budgets, section 3, assumes
(``flow/capelin/deal_repeaters.tcl``). The layout of the release commit
(run capelin-22) holds 1,462 of them on 76 nets, whose longest path is
4,461 um.

7 Lane output budgets at the top
================================

A layout of commit ``7ecc93a`` passed sign-off's timing at the top, but
the pin-by-pin check of flat timing failed four lane outputs in mode
``func`` at the slow corner::

    u_lane3/res_tag[9] setup 0.087 ns over
    u_lane0/res_tag[13] setup 0.087 ns over
    u_lane0/res_tag[9] setup 0.066 ns over
    u_lane0/res_tag[10] setup 0.054 ns over

Flat timing itself left those paths +1.0 ns, because the lane drives
``res_tag`` straight from its result register and leaves about 1 ns of
its 2.08 ns share unused, so the top's repair saw nothing to do while the
top used 6.087 ns of its 6.0 ns budget. The lane means now arrive 0.1 to
0.3 ns later against the top's registers than in capelin-21, and the
hub spread at the lower density. The handshake outputs and result tags
that feed the top's logic before any register (Lane port budgets,
section 4) are now repaired against the top's share. In the repair after
the clock tree their 422 capture registers take 1.0 ns more setup
uncertainty. The next layout passed the check with the top's worst share
0.495 ns inside its budget.

8 Gate simulation from random starts
====================================

The clean run of that commit failed the lane's gate simulation, whose
testbench runs the top's RTL around the lane's netlists. Of its 22 runs,
20 failed from the second of the three random start states, with a wrong
result deep in the workload, for example::

    fail synth/test=workload: fails from seed2: BENCH FAIL
    cycle 62427: block 0 (output line 0) expected data 18e8ebe9191ae817 ...
        got data 17edebef191fe71d ...

The RTL failed the same way from that start. Swapping units for their
release 1.0 versions one at a time found the distributor, and within it
the beat count, which the gating had moved onto the deal bus gate. The
count is a state bit, and it is back on the ungated clock as in release
1.0, while the deal gate keeps the 72 bits of ``sub_data`` and
``sub_tag``. The RTL then passed every case from two random starts and
the workload from nine.

The cause lies in how the simulation applies the asynchronous reset. The
synchronized reset ``rst_sync_n`` is a register output, and a random
start can set it to 0. The testbench then pulls ``rst_n`` low, the
synchronizer stays at 0, and ``rst_sync_n`` never falls. A register
with an asynchronous reset takes it in the simulation only on that
falling edge or on a clock edge while the reset is low. The ungated
registers see clock edges during reset and clear. A register behind a
gate that stays closed through reset keeps its start value until its
first load. The deal gate opens only to deal, so a beat count that
started at 1 dealt every later subcarrier with its beats out of step.
The circuit applies the reset by level, through the closed gate, so this
is a fault of the simulation alone and not of the design.

A copy of commit ``b4468b0`` with the count on the deal gate again, as at
commit ``b4c280c``'s parent, and a print of the count when the reset
ends, ran the ``cut`` case with seed 9 from the three random starts of
sign-off's gate simulation. The results are given below.

=========== =========================== =================== ==========
Start       Falling edge of             Beat count when the Result
            ``rst_sync_n``              reset ends
=========== =========================== =================== ==========
seed 1      none                        0                   BENCH PASS
seed 2      none                        1                   BENCH FAIL
seed 3      at time 0                   0                   BENCH PASS
=========== =========================== =================== ==========

The failing run stopped at the first wrong block::

    cycle 23206: block 3 (output line 216) expected data 0f0b0cf2f3f1f4f2
        ... got data 0e0c0cf2f3f3f3f3

The other gated registers with an asynchronous reset keep their start
values in the same way. Every case passes from all the start states of
sign-off's gate simulation, so no case reads one of them before its
first load. The beat count stays on the ungated clock. Its two bits would save
little behind the gate, and a gate opened during reset to give the
simulation its clock edges would add logic for the simulation's sake.

9 Result
========

The layout of the release commit (run capelin-22, commit ``2c4f6c4``),
by the flow's final report and the clock report, is given below against
release 1.0.

=================================== ============== ==============
Figure                              capelin-21     capelin-22
=================================== ============== ==============
placed cells, sign-off's count      52,764         42,997
setup, slow, flow                   +0.658 ns      +0.615 ns
hold, fast, flow                    +0.105 ns      +0.095 ns
final global route, edges over      0              0
register skew without derates       0.339 ns       0.302 ns
gated registers, mean arrival       2.684 ns       2.697 ns
ungated registers, mean arrival     2.688 ns       2.707 ns
=================================== ============== ==============

Sign-off's figures of that run are in run record capelin-22.
