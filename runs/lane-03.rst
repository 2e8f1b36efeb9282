.. =====================================================================
.. lane-03.rst
.. First routed lane and its sign-off checks
.. =====================================================================

=======================================
lane-03: first routed lane
=======================================

1 Run
=====

The lane went through the whole flow to GDS and its timing and layout
sign-off checks were run (``--only timing,layout``). Synthesis gave 18,462
cells with 4,736 registers. The die is 904.80 x 903.42 um. The router left
no violation, and the global route overflowed by one track on one edge.

2 Results
=========

The sign-off figures and the flow's own figures are given below.

=============================== =================== ===================
Figure                          Flow report         Sign-off
=============================== =================== ===================
setup WNS, slow                 +0.276 ns           +0.258 ns
hold WNS                        +0.086 ns (fast)    +0.090 ns
cells, area                     22,555, 468,621 um2 468,620 um2
router violations               0                   0 (routing passed)
=============================== =================== ===================

Placement, grid, antenna, parasitics, corners, slack (42 items),
exceptions, clocks, constrained, sdc and routing passed.

3 Failures
==========

The electrical check failed on one item::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
    scan_in[0], scan_in[1], scan_in[2], scan_in[3]

The RTL joins each scan input to its scan output until the chains exist.
Timing-driven placement removes that buffer, so the two ports share a net
and the port buffering leaves both alone. The stitching then tied the first
flip-flop of each chain straight to its port. The stitch now puts a buffer
of its own behind every scan input and before every scan output, where the
flow has none.

The power and drop checks did not run, because the workload of the
top-level testbench stops on its watchdog with no output beat on the final
netlist. These checks are therefore unchecked for the lane.
