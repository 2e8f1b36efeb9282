.. =====================================================================
.. capelin-06.rst
.. Routed top with its sign-off run
.. =====================================================================

=========================================
capelin-06: routed top and its sign-off
=========================================

1 Runs
======

The layout of capelin-05i was taken to the end (capelin-06a), with the
lane of lane-07 in its abstract, timing views and GDS. The router left no
violation and no antenna fault. The final GDS holds the lanes' and the
SRAMs' own layouts, which KLayout shows in the top's GDS::

    eq_lane instances 4 child cells 56
    RM_IHPSG13_1P_512x64_c2_bm_bist instances 16 child cells 15
    RM_IHPSG13_1P_256x32_c2_bm_bist instances 2 child cells 17

The floorplan and stage checks passed on it: start utilization 52.90%,
294 pins in order, eight chains of 1,010 or 1,011 top registers, every
macro legal and both supplies connected.

A first sign-off run stopped on the structure check: the net of each
lane's chain end still bore the name of the port ``scan_out[c]`` that the
stitch had taken from it, so a netlist written from the DEF joined two
drivers on it. The stitch now renames that net (``scan_head_c``).

2 Sign-off
==========

The whole sign-off run on capelin-06a found two faults besides those of
the lane level (section 3)::

    FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_hist_bank4.u_sram.u_macro/A_DOUT[45] 71.61 fF (at most 64)
    FAIL  slack        47 of 48 items passed
        fail setup/func/slow_1p08V_125C: -0.12239 ns (at least 0),
        u_idft.pp_first$_DFF_P_/Q to u_idft.acc[2][32]$_DFFE_PP_/D; 14 of 26141 endpoints miss

The load is one SRAM read pin that drives its capture register across
the pin channel. The setup misses are IDFT accumulator paths, which the
flow had at -0.009 ns with its own wire estimates. Run capelin-06b has
load repair aim 20% under every limit (CAP_MARGIN), and capelin-06c also
had setup repair aim 0.15 ns past zero (SETUP_SLACK_MARGIN). Both were
checked by sign-off in the groups slack and electrical only.

============================= ============ ============ ============
Figure                        06a          06b          06c
============================= ============ ============ ============
setup, flow (ns)              -0.009       +0.082       +0.167
setup, sign-off (ns)          -0.122       -0.026       -0.067
endpoints that miss setup     14           1            3
hold, sign-off (ns)           met          +0.037       +0.092
loads over limit              1            0            0
global route overflow         4            3            11
router violations             0            0            0
cell area (um2)               951,362      952,812      970,713
============================= ============ ============ ============

The setup margin moved the miss to another IDFT path, a multiplier
register to its product (``u_idft.mult_x[2][8]`` to
``u_idft.product[2][30]``, -0.067 ns), and added 18,000 um2, so it was
dropped. The layout of record is capelin-06b, whose only miss is
``u_idft.product[0][22]`` to ``u_idft.acc[0][33]`` at -0.026 ns. These
IDFT stages are single RTL stages of a multiply and an accumulate, and
the flow times them 0.1 to 0.2 ns better than sign-off's extraction.
The SRAM clock lead in capelin-06b is 0.73 to 1.15 ns.

3 Not passed or not run
=======================

The whole run of capelin-06a was stopped after 65 minutes in the kit's
extra DRC rules, which the layout had superseded. Before that it passed
lock, design, size, structure, crossings, bench, coverage, equiv,
placement, antenna, grid, parasitics, corners, constrained, exceptions,
clocks, sdc, rtl and power, and one of the extra DRC decks found no
marker. Its lvs check stopped on the lane::

    ERROR lvs  12 of 13 items passed
        error inside/eq_lane: nothing shows that this macro is clean: give its
        SPICE as netlist, or give its gds and sign that off first

The lane's own run had passed drc and lvs on that GDS but failed gatesim
on the RTL of that time, so no passing lane run existed. The lane has
passed since (lane-07, second run). The checks routing, ir, drc, gatesim,
levels, goals and record of the top were not reached. A whole run of
capelin-06b with the lane's passing run was started, and its verdict is
not part of this record. The global route of capelin-06b still
overflows by 3 tracks, and the top has no row in the record of figures.
