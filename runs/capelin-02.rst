.. =====================================================================
.. capelin-02.rst
.. Top with the lane's routed abstract
.. =====================================================================

=========================================
capelin-02: top with the lane's abstract
=========================================

1 Runs
======

The top (30,191 cells, 5,934 registers) was laid out with the LEF and the
slow and fast timing views of the lane flow's first routed run. The lane
is 849.60 x 850.50 um. Four lanes with their plain channels need a row of
3,598.4 um, more than the 3,363.5 um side that 53% gives, so the floorplan
widened the core to the row::

    Warning: the lane row needs 3598.4 um, more than the 3363.5 um side at the target utilization
    Outline: cells 604984 um2, macros 5390955 um2, core 3598.56 x 3598.56 um, utilization 46.3%

Run capelin-02a went to detailed route (setup -0.020 ns and hold +0.050 ns
with extracted parasitics). The router's check found one spacing fault
between two TopMetal1 straps of VDD at the east end of the lane row::

    violation type: Metal Spacing
        srcs: net:VDD
        bbox = (3580.7800, 53.5500) - (3581.3400, 54.7800) on Layer TopMetal1

Rows were left in the 40 um strips beside the outer lanes, and a strap
that the grid added for their rails met a cut strap corner to corner. The
whole band of the lane row has no rows since then, and run capelin-02b
took the same netlist to detailed route with no violation left::

    [INFO DRT-0199]   Number of violations = 0.

The scan chains were stitched with 741 or 742 top registers each. The
floorplan and scan targets passed except for the utilization (46.79% at
the floorplan, target 53%).

2 Results
=========

The figures of capelin-02b at each stage are given below. Setup is at the
slow corner and hold at either corner, in ns. Up to global route the
wires are estimated, and the routed figures come from extracted
parasitics.

============== ========= ======== ========= ========== ===========
Stage          Setup     TNS      Hold      Overflow   Cell area
============== ========= ======== ========= ========== ===========
placed         -2.056    -183.6   -0.707    --         690,354
clock tree     -0.379    -1.0     +0.068    --         713,954
global route   -0.175    -0.2     +0.021    14,822     726,967
routed         +0.169    0        +0.045    --         726,967
============== ========= ======== ========= ========== ===========

The flow repairs timing only after the clock tree, so the placed figures
have ideal clocks and no repair. The worst placed path is the reset tree,
from the ``test_mode`` input through the synchronizer's bypass to every
reset pin. After the tree the scan enable and reset inputs of the lanes
were worst (``u_lane0/scan_en``, ``u_lane0/rst_n``), and the slowest path
of the RTL runs from ``u_idft.second_group[1]`` to ``u_idft.mult_x[1][15]``,
33 cells of operand selection and a carry chain in one stage (-0.62 ns
after the tree in capelin-02a).

The history read stages of the routed layout are given below.

=================================================== ==========
Stage                                               Slack (ns)
=================================================== ==========
lane ingress register to bank request register      +0.99
bank request register to SRAM inputs                +5.48
SRAM read to capture register                       +0.29
capture register to return register                 +2.99
return register to lane input                       +3.37
=================================================== ==========

The SRAM read binds: its clock to output is 6.80 ns at the slow corner,
and the tree clocks the macro only about 0.1 ns ahead of its capture
register. The worst routed path is ``scan_en`` to ``u_lane3/scan_en``
(+0.169 ns) and the worst hold is at the SRAM inputs (``A_DIN``, +0.05 ns
at the fast corner).

3 Failed or not checked
=======================

The routed layout has two slew faults (2.59 ns against 2.51 ns, at
``u_hist_bank2.request_wdata[2]`` and ``[8]``) and one load fault
(``u_hist_bank1.rsp_data[31]``, 0.31 pF against 0.30 pF), which no repair
after routing has met. The flow's stage check fails on ``rst_n``, which
has no input delay because it is bounded by its own maximum delay. The
static drop of the grid, sign-off timing and the accumulator read, which
has no path until the combiner RTL is complete, were not checked.
