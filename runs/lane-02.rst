.. =====================================================================
.. lane-02.rst
.. First lane run to GDS and hand-off views
.. =====================================================================

=========================================
lane-02: first lane run to GDS
=========================================

1 Run
=====

The lane went from synthesis to GDS, and its LEF abstract and its slow,
typical and fast timing views were written. With the tie cells counted the
core came to 965.76 x 967.68 um at a measured start utilization of 57.3%.
The router left no violation.

=========== ========== =========== ==========
Stage       Setup WNS  Hold WNS    Cells
=========== ========== =========== ==========
placed      +0.616 ns  +0.155 ns   27,572
final       +0.670 ns  +0.078 ns   28,706
=========== ========== =========== ==========

Both figures are at the slow corner for setup and the fast one for hold,
with estimated wires. The flow's final report gave +0.64 ns with extracted
parasitics.

2 Findings
==========

The layout picture showed the 301 interface pins packed into the middle
third of the north edge by the pin placer's grouping. They are now spread
evenly along the edge in the committed order, and the scan pins sit on the
south edge beside the strip of their chain.

The sign-off power and drop checks stopped because the top-level testbench
that runs the lane needs the models of both SRAMs::

    %Error-MODMISSING: rtl/cap_sram_256x32.sv:21:3: Cannot find file
    containing module: 'RM_IHPSG13_1P_256x32_c2_bm_bist'

Both SRAMs are now listed as macros in the lane's sign-off configuration.
