.. =====================================================================
.. lane-04.rst
.. Lane sign-off of timing, layout, logic and decks
.. =====================================================================

================================================
lane-04: lane sign-off without power and drop
================================================

1 Run
=====

With buffers at the scan ports the lane was built again to GDS and checked
by sign-off in the groups timing, layout, logic and decks. Synthesis gave
17,053 cells with 4,044 registers. The die is 849.60 x 850.50 um, and the
final design holds 20,407 cells on 411,676 um2.

2 Results
=========

Nineteen checks passed, among them slack, clocks, electrical, routing,
equiv, rtl, drc and lvs. The sign-off figures are given below.

====================== ==========
Figure                 Value
====================== ==========
setup slack (slow)     +0.872 ns
hold slack             +0.117 ns
global route overflow  3 tracks
router violations      0
====================== ==========

The worst setup paths all run from a multiplier's product register into
an adder of the next stage, about 50 cells deep, for example
``u_mult1.product[0]`` to ``u_ls.pair_sum[32]`` (+0.872 ns) and
``u_recip.u_mult.product[1]`` to ``u_recip.det_sum[32]`` (+0.924 ns).

3 Failures
==========

Power and drop failed, because the workload of the top-level testbench
stops on its watchdog with no output beat::

    %Error: capelin_tb.sv:185: Assertion failed in capelin_tb.fail:
    cycle 497100: watchdog expired at input line 1344, output line 0

The lane's drop is therefore not signed off. The flow's own estimate of it
led to the grid change of lane-05.
