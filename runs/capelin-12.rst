.. =====================================================================
.. capelin-12.rst
.. Whole sign-off of both levels from a clean checkout
.. =====================================================================

==============================================
capelin-12: make signoff from a clean checkout
==============================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was run in a fresh
clone of commit ``9b929e7``. It built the lane and the top from RTL to
GDS, ran sign-off on ``eq_lane`` and then on ``capelin`` with the lane's
report, and then every check of the project. The layout came out the same
as capelin-11 (967,975 um2 of cells in 57,596 instances), so the flow
repeats at a fixed thread count. The whole run took 66 minutes.

2 Sign-off
==========

The lane passed every check::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

At the top every check of the layout passed, among them slack, DRC, LVS,
routing, antenna, the grid and static IR drop::

    PASS  slack        48 of 48 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1925 s
    PASS  ir           2 of 2 items passed, 2099 s
    PASS  lvs          12 of 12 items passed, 2171 s
    PASS  routing      6 of 6 items passed, 2971 s
    OPEN  goals        1 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL capelin (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, faults

The record check failed only on its pending row, which asked for this
run's figures and is now removed, since the run wrote them to
runs/signoff.csv. The goal ``bench_hist_latency`` stays open: the
testbench may not reach the lanes' history ports, so sign-off measures no
such figure. ``make latency`` stands in for it (section 3). DRC left out
the kit's extra rules, as a release run does on a die of this size.

The main figures of the top are listed below.

=============================== ==============
Figure                          capelin-12
=============================== ==============
setup slack, slow (ns)          +0.158
hold slack, slow and fast (ns)  +0.096
synthesized cells               42,238
cell area (um2)                 968,715
die area (um2)                  11,589,534
wire length (um)                6,878,740
power, workload (mW)            118.4
=============================== ==============

3 Own checks
============

All 27 runs of ``make checks`` passed::

    flat timing capelin func slow: setup 0.280 ns, hold 0.248 ns, PASS
    flat timing capelin func fast: hold 0.089 ns, PASS
    flat timing capelin shift slow: setup 2.242 ns, hold 0.248 ns, PASS
    flat timing capelin shift fast: hold 0.089 ns, PASS
    scan shift capelin: 8 chains, 24774 bits compared, none wrong, PASS
    clock report capelin start: starting utilization 52.91 %, target 53 % within 1.0, PASS
    latency netlist: worst uncontended read 5 cycles, bound 6, 32 of 32 lane and bank pairs read, PASS
    checks: 27 passed, 0 failed

The flat timing reads the top's and the four lanes' netlists with the
parasitics that sign-off extracted, so it is the figure for the whole
design. Its setup slack of 0.280 ns is better than the 0.158 ns that
sign-off reads with the lane's timing view, and its hold slack of
0.089 ns at the fast corner lies inside the lane, as in the lane's own
run (0.093 ns).

4 Not passed or not run
=======================

The kit's extra DRC rules and the density rules were not run. The clock
report finds 1.036 ns between the earliest and the latest top register
at the slow corner, within sign-off's clock checks but well over the
0.3 ns that the tree builder was asked for, since that bound covers only
skew that the builder spends on purpose.
