.. =====================================================================
.. lane-06.rst
.. Lane sign-off with the planned power grid
.. =====================================================================

=============================================
lane-06: lane sign-off with the planned grid
=============================================

1 Run
=====

The lane was built again with the planned grid, 2 um Metal4 straps every
50.4 um for each supply, from the same netlist as lane-05 (17,028 cells
from synthesis, 4,044 registers). The die is 849.12 x 846.72 um and the
final design holds 20,222 placed cells on 410,780 um2. The lane was checked
by sign-off in the groups timing, layout, logic and decks.

2 Results
=========

All 21 checks that ran passed: size, structure, placement, antenna, grid,
crossings, parasitics, electrical, corners, slack, equiv, constrained,
exceptions, clocks, sdc, routing, rtl, power, ir, lvs and drc. The figures
are given below.

====================== ==========
Figure                 Value
====================== ==========
setup slack (slow)     +1.064 ns
hold slack             +0.112 ns
power (workload)       12.5 mW
worst static drop      0.038%
clock latency          1.163 ns
clock skew             0.089 ns
port skew              0.053 ns
global route overflow  2 tracks
router violations      0
====================== ==========

The worst setup paths run from a multiplier's product register into the
adder of the next stage, for example ``u_mult0.product[0]`` to
``u_gram.pair_sum[31]`` (+1.064 ns).

3 Not checked
=============

The function group (bench, gate simulation, coverage, mutants) and the
lock, design and project checks were left out of this run. The result is
therefore SIGNOFF PARTIAL, not a sign-off of the lane.
