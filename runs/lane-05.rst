.. =====================================================================
.. lane-05.rst
.. Lane power grid strap pitch against static drop
.. =====================================================================

===========================================
lane-05: strap pitch of the lane grid
===========================================

1 Finding
=========

The flow's final report estimates the static drop of each supply at the
slow corner, with the tool's default switching activity (65 mW) and every
Metal5 pin node taken as a source. With 2 um Metal4 straps every 50.4 um
for each supply, the worst drop was over the lane's limit of 1% on VSS.
The voltage map put the worst node in the middle of a rail between two
straps of its net, in the densest multiplier region, and the drop along
each rail repeated with the strap pitch. The drop therefore sits in the
Metal1 rails, not in the straps or the vias.

2 Runs
======

The same netlist was laid out with three Metal4 strap patterns. The Metal5
straps stayed as they were.

================================ ======== ======== ======== ==========
Metal4 straps for each supply    Metal4   VDD drop VSS drop Setup WNS
================================ ======== ======== ======== ==========
2.0 um every 50.4 um             8%       0.86%    1.12%    +1.032 ns
2.0 um every 25.2 um             16%      0.39%    0.50%    +0.639 ns
1.0 um every 25.2 um             8%       0.45%    0.53%    +0.503 ns
================================ ======== ======== ======== ==========

All three routed with no violation. The setup figures differ by the
placement of each run, not by a trend.

3 Sign-off
==========

The 1.0 um pattern (lane-05c) was then checked by sign-off in the groups
timing, layout, logic and decks, with the workload of the top-level
testbench now running on the final netlist. All 21 checks that ran passed.
The workload gives the lane 12.7 mW, a fifth of the flow's default
estimate, and sign-off's worst drop was 0.42 mV, or 0.035%, with the supply
fed over the Metal5 pins.

=================== ==========
Figure              Value
=================== ==========
power               12.7 mW
worst static drop   0.035%
setup slack (slow)  +0.545 ns
hold slack          +0.093 ns
clock skew          0.123 ns
port skew           0.070 ns
=================== ==========

4 Decision
==========

The flow's estimate overstated the drop about fivefold through its default
switching activity, and the sign-off drop leaves the planned grid ample
margin. The grid therefore stays as planned, with 2 um straps every 50.4 um
for each supply. Run lane-06 checks that grid by sign-off.
