.. =====================================================================
.. capelin-07.rst
.. Setup closure of the routed top
.. =====================================================================

=======================================
capelin-07 to 11: setup at the top
=======================================

1 Cause
=======

The layout of record of capelin-06 missed setup at sign-off by 0.026 ns
on one IDFT accumulator path, while the flow read the same path 0.11 ns
better. Five runs from the same netlist traced the gap to three causes,
and each run below added one fix. Every run was judged by sign-off's
slack, electrical and clocks groups on the routed layout.

The first cause is extraction. Sign-off extracts the slow corner at 1.12
times the rules' nominal capacitance, so long wires driven by small cells
read slower than in the flow. In capelin-07 the failing path began with
two ``sg13g2_inv_1`` cells driving 122 fF and 96 fF::

     5  122.5324  0.7699  0.5973  3.9134 ^ _54017_/Y (sg13g2_inv_1)
     4   95.7281  0.6278  0.8787  4.7920 v rebuffer23080/Y (sg13g2_inv_1)

The second is the clock tree. Without a bound on skew, the tree builder
spent 1.35 ns of it on timing. In capelin-08 a ``sg13g2_buf_1`` inside the
tree drove 131 fF, so the multiplier registers behind it were clocked
1.19 ns after the product registers that they feed, and sign-off read
that branch later still.

The third is the port budget. The budgets count from the mean clock
arrival at the registers, which the flow took from a register chosen at
clock tree time, while sign-off takes its own mean on the extracted
layout. In capelin-10 the reference register arrived at 2.47 ns in the
flow and at 2.93 ns in sign-off, so ``scan_en`` into ``u_lane1`` lost
0.46 ns between the two readings.

2 Fixes
=======

The runs and their fixes are listed below. Setup and hold are sign-off's
worst slacks at the slow and fast corners.

======= ========================================================= ========= ======= ============================================
Run     Change                                                    Setup     Hold    Worst path or fault
======= ========================================================= ========= ======= ============================================
06b     (reference)                                               -0.026    +0.037  ``u_idft.product[0][22]`` to ``acc[0][33]``
07      flow aims at sign-off, repair after detailed routing      -0.026    +0.095  same path
        with a 0.05 ns setup margin
08      repairs keep 0.15 ns, routed repair 0.2 ns                -0.036    +0.092  ``u_idft.mult_x[2][8]`` to ``product[2][30]``,
                                                                                    and one load of 334.7 fF over 300 fF
09      tree skew bounded to 0.3 ns                               -0.007    +0.095  ``u_idft.size[2]`` to ``mult_x[1][15]``, and
                                                                                    a tree branch with fanout 11 over 8
10      SRAM clock pins only on branches with room, repairs       -0.055    +0.096  ``scan_en`` to ``u_lane1/scan_en``
        keep 0.25 ns, routed repair 0.3 ns
11      routed repair 0.45 ns, reports read parasitics before     +0.158    +0.096  met
        the constraints, lane views written the same way
======= ========================================================= ========= ======= ============================================

The fanout fault of capelin-09 came from the SRAM clock script, which
hung all eight accumulator banks on one branch of the tree. It now walks
further up the tree until a branch has room under the fanout limit of 8.
The leads of the SRAM clocks in capelin-11 range from 0.41 to 1.42 ns.

The routed repair of capelin-11 kept its rounds with these figures, read
on the flow's own extraction::

    [INFO RCX-0911] Round 1 kept: setup slack 0.445, total 0.000, hold slack 0.097, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 0.536, total 0.000, hold slack 0.097, pins at or over limits 0.

Sign-off then read +0.158 ns, which is the gap of about 0.4 ns that the
margin allows for. The cell area grew from 952,812 um2 in capelin-06b to
967,975 um2 (57,596 cells), global routing ended with an overflow of 4
tracks and the router with no violation.

3 Not run
=========

Only the slack, electrical and clocks groups of sign-off were run on
capelin-07 to capelin-11. The whole run of the layout of capelin-11, from
a clean checkout, is recorded in capelin-12. The overflow and router
figures of capelin-07 to capelin-10 were not kept.
