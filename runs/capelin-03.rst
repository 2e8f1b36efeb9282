.. =====================================================================
.. capelin-03.rst
.. Present top netlist to detailed route
.. =====================================================================

=========================================
capelin-03: present top to detailed route
=========================================

1 Run
=====

The present RTL of the top, with the combiner complete, was synthesized
(42,223 cells, 8,085 registers) and taken to detailed route by the
project's make targets, with the lane flow's first routed abstract. The
core stayed at the width of the lane row::

    Warning: the lane row needs 3598.4 um, more than the 3425.9 um side at the target utilization
    Outline: cells 829651 um2, macros 5390955 um2, core 3598.56 x 3598.56 um, utilization 48.0%

The chains were stitched with 1,010 or 1,011 top registers each, and the
router left no violation::

    [INFO DRT-0199]   Number of violations = 0.

2 Results
=========

The figures at each stage are given below. Setup is at the slow corner
and hold at either corner, in ns. Up to global route the wires are
estimated, and the routed figures come from extracted parasitics.

============== ========= ========= ========= ========== ===========
Stage          Setup     TNS       Hold      Overflow   Cell area
============== ========= ========= ========= ========== ===========
placed         -6.598    -1,311.5  -0.717    --         936,684
clock tree     -0.158    -0.4      +0.094    --         955,966
global route   +0.166    0         +0.100    10,327     973,912
routed         +0.090    0         0.000     --         973,912
============== ========= ========= ========= ========== ===========

The placed figures have ideal clocks and no timing repair. Their worst
paths are the reset tree, still a chain of slew buffers from
``u_reset_sync.stage_second`` (-6.60 ns at
``u_dist.u_config.symbol3_done[7]``, recovery), and the collector, from
``u_collect.queue_read[0]`` to ``u_collect.buffer_has_record[1]`` (-3.03
ns), which is 31 cells deep with three unbuffered long wires. Both met
after the repair at the clock tree. The worst routed path is in the IDFT,
from ``u_idft.wp0_ka[0]`` to ``u_idft.mult_x[3][15]`` (+0.09 ns).

The named stages of the routed layout are given below.

=================================================== ==========
Stage                                               Slack (ns)
=================================================== ==========
lane ingress register to bank request register      +1.05
bank request register to SRAM inputs                +5.28
SRAM read to history capture register               +0.33
capture register to return register                 +3.14
return register to lane input                       +3.42
SRAM read to accumulator capture register           +0.52
SRAM read to IDFT buffer capture register           +1.51
SRAM input hold, fast corner                        +0.03
=================================================== ==========

3 Failed or not checked
=======================

One load fault is left after routing (``fanout15191/X``, 0.37 pF against
0.30 pF). The floorplan check misses the utilization target (48.0%
against 53%). The check of placed targets stops at the first scan head,
because the top's chains start on a lane pin, which it does not yet read,
and the stage check fails on ``rst_n``, which is bounded by its own
maximum delay and has no input delay. Sign-off timing and drop were not
run. The layout tool's own analysis of the routed grid, fed over every top
strap with its default activity (86 mW), gave a worst static drop of
0.49% on VDD and 0.44% on VSS, which is an estimate only.
