.. =====================================================================
.. capelin-04.rst
.. Outline at 53% and the SRAM clock lead
.. =====================================================================

==============================================
capelin-04: outline at 53% and SRAM clock lead
==============================================

1 Outline
=========

In capelin-03 the lane row set a square core of 3,598.56 um and the start
utilization fell to 48.0%. The plain channels between lanes were 40.32 um,
because each lane's place was rounded to the site grid on its own and
40 um is not a whole number of 0.48 um sites.

The lane was narrowed to a die of 806.40 um (lane-07), the channel is now
rounded down to 83 sites (39.84 um), and the lanes are placed from one
site-aligned start in steps of whole sites. Where the row is wider than
the square side at 53%, the core takes the row's width and a height that
keeps 53%. The floorplan now reports::

    Lane row of 3424.80 um sets the core width (square side 3381.2 um)
    Outline: cells 839741 um2, macros 5219603 um2, core 3424.80 x 3341.52 um,
             aspect 1.025, utilization 52.9%

============================ ==================== ====================
Figure                       capelin-03           capelin-04
============================ ==================== ====================
lane die (um)                849.60 x 850.50      806.40 x 842.94
core (um)                    3,598.56 x 3,598.56  3,424.80 x 3,341.52
start utilization            48.0%                52.9%
channel between lanes (um)   40.32                39.84
============================ ==================== ====================

The floorplan check reads 52.90% against its target of 53% and passes, as
do its pin, macro, layer and scan targets.

2 SRAM clock lead
=================

The tree builder balanced every SRAM clock pin against its own registers,
so the SRAMs were clocked only about 0.1 ns ahead of the registers that
capture their reads. After the tree is built, the flow now moves each
SRAM clock pin up the tree to the first branch that arrives at least
0.15 ns before the capture registers' mean late arrival less 1.0 ns, and
gives it a buffer of its own. The lead as built, at the slow corner with
estimated wires, was 0.76 to 1.19 ns, 1.02 ns on average over the 18
SRAMs::

    sram clock: u_hist_bank0.u_sram.u_macro              lead 0.954 ns
    sram clock: u_hist_bank4.u_sram.u_macro              lead 0.803 ns
    sram clock: u_acc_bank5.u_sram.u_macro               lead 0.757 ns

The lead moves the SRAM clock along the tree's own levels, so it comes in
steps of one level (0.1 to 0.2 ns). With a hold margin of 0.1 ns in the
flow, hold repair still padded some SRAM data inputs, most of them on the
accumulator banks. The routed layout meets hold at both corners (capelin-06).

3 Not checked
=============

The lead was measured with the flow's wire estimates after the tree, not
with extracted parasitics. No path was timed from a bank register to the
SRAM and back in a separate report.
