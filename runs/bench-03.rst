.. =====================================================================
.. bench-03.rst
.. Lane port bench and the reworked IDFT's survivors
.. =====================================================================

==================================================
bench-03: lane port bench and IDFT unit bench
==================================================

1 Lane
======

A mutant that inverted ``expect_beat == 2'd0`` in the logic of
``u_accept.dmrs_arriving`` (``rtl/lane_accept.sv``, line 119) survived the
top's testbench, because a late ``dmrs_busy`` shows at the top only
through the distributor's fence, which the traffic never tests at that
edge. The lane's own bench ``lane_port_tb`` drives the lane's ports with a
bank model of fixed five-cycle reads and checks ``dmrs_busy`` in every
cycle, as Equalizer lane, section 4.4, states it. Applied by hand to a
copy of the RTL, the mutant fails there at once::

    BENCH FAIL at cycle 6
    %Error: lane_port_tb.sv:92: ... steady: dmrs_busy is 0 after edge 6 with 1 DMRS subcarriers unwritten

The bench runs in the lane's sign-off as an extra bench. The lane's
whole run of capelin-12 lists three survivors, none of them this one.

============ ========================================================= ==========================================
Mutant       Change                                                    Why no output shows it
============ ========================================================= ==========================================
6            ``rtl/lane_ls.sv:265``, bit 3 of ``stored`` inverted      the 16 stores come on 16 cycles in a row, a
             after ``start``                                           fixed 5 cycles after start, so ``stored``
                                                                       still reaches 16 only at the last store
25           ``rtl/lane_ls.sv:250``, ``issuing`` stuck at 0 in         ``stored`` reaches 16 only 5 cycles after
             ``!issuing``                                              ``issuing`` falls
107          ``rtl/eq_lane.sv:158``, ``slot_valid[front_slot]``        a free slot has ``computed`` set or
             stuck at 1                                                ``fetched`` clear, so ``front_ready`` is 0
                                                                       without the term
============ ========================================================= ==========================================

These three were applied by hand to copies of the RTL, and the lane's
port traces matched the original cycle for cycle over 10 seeds. That is
evidence from simulation, not a proof. Draws of other seeds
(``--seed 2`` and ``--seed 3``) passed the bars, and a Gram saturation
constant that survived seed 3 at first is now caught by the full-scale
phase of the bench.

2 IDFT
======

The IDFT was reworked after capelin-12 (rtl/cap_idft.sv). Sign-off's
mutant check of the top drew nine mutants in it and caught eight. The
survivor is a register, ``op_run``, that loses its reset: the top's
testbench never resets the design in the middle of an IDFT job. The IDFT
unit bench now cuts every third job with a reset at a random cycle
(``+reset``), requires that no point, buffer access, release or
announcement follows, and runs the job again. The mutant fails that run
with 240 errors. Sign-off draws its mutants against the top's testbench
alone, so it will still list this survivor. ``make units`` runs the unit
bench in CI.

3 Not run
=========

The unit benches run on RTL only. The IDFT unit bench compares points
with ``!=``, so an unknown value in a point passes it.
