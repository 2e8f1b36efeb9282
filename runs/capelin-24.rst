.. =====================================================================
.. capelin-24.rst
.. First candidate of release 1.2
.. =====================================================================

=====================================================================
capelin-24: the first candidate of release 1.2
=====================================================================

1 Run
=====

Commit ``c82c71e`` adds the spare cell clusters of the Capelin-MUD
specification, section 8.4, to both levels, moves the top's scan
stitching behind them after the global placement with the pins, and sets
the top's repair margins to 0.66 ns of setup and 0.10 ns of hold (run
record margin-02). ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
ran in a clean checkout. The lane passed::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The top failed sign-off's capacitance limit at two SRAM read pins in both
modes::

    FAIL  electrical   17 of 19 items passed, 206 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_acc_bank3.u_sram.u_macro/A_DOUT[44] 65.17 fF (at most 64), u_acc_bank5.u_sram.u_macro/A_DOUT[62] 65.06 fF (at most 64)

The flow's nominal extraction read the net of ``A_DOUT[44]`` at 59.3 fF,
under the limit, and sign-off extracts the slow corner at 1.12 times the
nominal capacitance. The net ran 340 um from the pin to a repair buffer.
Every other check of the top that had ended passed; the run was stopped
during the top's DRC and routing checks once the fault was known, so
those and the project's own checks have no result. Commit ``2447063``
(run capelin-25) buffers every SRAM output that the routed repair finds
loaded past 88% of 64 fF.

2 Layout
========

The flow's own figures of the layout are given below.

======== ========== ========== ========== ======== ==================
Level    Setup (ns) Hold, slow Hold, fast Cells    Spares
======== ========== ========== ========== ======== ==================
eq_lane  +0.293     +0.214     +0.110     19,612   365, with 85 ties
capelin  +0.535     +0.224     +0.104     43,843   876, with 204 ties
======== ========== ========== ========== ======== ==================

The cell counts are those of the flow's area line, without fill, taps and
antenna diodes.
