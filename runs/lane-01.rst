.. =====================================================================
.. lane-01.rst
.. First lane placement from the RTL
.. =====================================================================

=================================
lane-01: first lane placement
=================================

1 Run
=====

The lane RTL was synthesized and taken through floorplan, scan swap, power
grid, placement and chain stitching. Synthesis gave 22,249 cells, of which
4,978 are registers, and 411,643 um2. The floorplan step sized the core to
913.92 x 914.76 um from the netlist with scan cells in, for a start
utilization of 57.9% by its own count.

2 Finding
=========

The floorplan check measured 61.6% on the floorplan database, against the
target of 58%. The cell counts before and after the floorplan step show
the cause.

=============== ========== ========== =============
Cell            Synthesis  Floorplan  Area (um2)
=============== ========== ========== =============
sg13g2_tiehi    1          4,917      35,686
reset flip-flop 5,010      0          --
scan flip-flop  0          5,010      318,182
buffers         1,586      822        6,610
=============== ========== ========== =============

Every flip-flop of the kit has a reset pin, so each datapath register
without a reset has its ``RESET_B`` tied high. Synthesis shares one tie
cell, and the floorplan step then gives every tied pin its own, which adds
7% to the start area.

3 Fix
=====

The core sizing counts one tie cell for every pin that a tie cell drives,
besides the scan twin of every flip-flop. The next run started at 57.3%
measured, inside the 1% that the floorplan check allows.

Timing after placement was met. The worst setup path ran from the input
``hreq_ready`` to the enables of the request register.

=========== ========= ========= ============
Corner      Setup WNS Setup TNS Hold WNS
=========== ========= ========= ============
slow        +0.732 ns 0         +0.377 ns
fast        --        --        +0.125 ns
=========== ========= ========= ============
