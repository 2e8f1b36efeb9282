.. =====================================================================
.. lane-07.rst
.. Narrower lane with shared tie cells
.. =====================================================================

=============================================
lane-07: narrower lane with shared tie cells
=============================================

1 Cause
=======

Four lanes of 849.12 um with their channels needed a row of 3,598.4 um,
wider than the top's core at 53%, so the top had been widened to the row
and fell to 48.0% (capelin-03). The lane was also sized with one tie cell
for every register without reset, 3,955 cells or 7% of its start area,
which placement then removed again::

    [INFO RSZ-0042] Inserted 3955 tie sg13g2_tiehi instances.
    [INFO RSZ-9910] Removed 3409 tie cells whose loads a neighbour serves.

2 Fix
=====

The flow now shares each tie cell among eight loads right after the
floorplan, grouped by instance and pin name, and the floorplan counts the
tie cells that way. The lane core width is held at 796.80 um, and the
height takes the rest of the area at 58%. The same netlist as lane-06
(17,094 cells from synthesis, 4,044 registers) was laid out to the end.

===================== ================== ==================
Figure                lane-06            lane-07
===================== ================== ==================
start area (um2)      408,420            384,328
core (um)             839.52 x 839.16    796.80 x 835.38
die (um)              849.12 x 846.72    806.40 x 842.94
start utilization     58.0%              57.7%
final cell area (um2) 410,780            408,079
placed cells          20,222             20,287
setup slack (slow)    +1.064 ns          +0.507 ns
hold slack            +0.112 ns          +0.093 ns
global route overflow 2                  3
router violations     0                  0
worst static drop     0.038%             0.055%
power (workload)      12.5 mW            12.5 mW
===================== ================== ==================

Slack and drop are sign-off's figures. The tie cells that placement used
to remove no longer enter the start area, so the final area is the same
and the final utilization rises from 58.3% to 61.3%.

3 First sign-off
================

The whole sign-off run, the function group included, gave SIGNOFF FAIL
with 26 checks passed. Two failed::

    FAIL  gatesim      0 of 6 items passed
        fail synth/test=workload: fails from seed1, seed2, ones:
        %Error: cap_xbar.sv:218: Assertion failed in capelin_tb.dut.u_xbar.unnamedblk16
    error run: runs/signoff.csv has no row for eq_lane: run once with --record

The gate simulation runs the lane's netlists inside the top's RTL. The
crossbar's immediate assertion that each lane has at most one bank
returning to it was evaluated at time 0, before reset, while the lane's
registers still held their random or all-ones start values. The crossbar
RTL has since clocked that check and made it wait for reset. The row for
the record was written afterwards by a run with ``--record`` of the
groups that give the main figures.

4 Second run
============

The whole lane run was repeated on the present RTL, with the same layout
and the recorded figures, and gave SIGNOFF PASS with 28 checks passed::

    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults

Flat timing across both levels was not run.
