.. =====================================================================
.. power-03.rst
.. SRAM read and write pins held low while disabled
.. =====================================================================

=====================================================================
power-03: SRAM read and write pins held low while disabled
=====================================================================

1 Cause
=======

The SRAM wrappers of releases 1.0 to 1.2 drive ``A_WEN`` from the write
request and ``A_REN`` from its inverse, also while ``A_MEN`` is low. The
macro makes no access then, but its typical Liberty charges each clock
edge with ``A_MEN`` low and ``A_REN`` or ``A_WEN`` high. Run records
power-01 (section 6) and power-02 counted such edges in the workload and
estimated their cost at 0.70 mW. The enable duty run printed the counts
but had no rule on them.

2 Change
========

The enable duty run now counts, for each macro, the clock edges with
``A_MEN`` low and ``A_REN`` or ``A_WEN`` high, prints them per macro with
their total, and fails on any (Capelin-MUD checks, section 12). The
wrappers then drive the pins as release 1.2.1 will (Capelin-MUD
specification, section 6.3).

============ ================================ ================================
Pin          Releases 1.0 to 1.2              Release 1.2.1
============ ================================ ================================
``A_MEN``    ``enable``                       ``enable``
``A_WEN``    ``write``                        ``enable`` and ``write``
``A_REN``    not ``write``                    ``enable`` and not ``write``
============ ================================ ================================

Both runs below used the workload case with seed 1 and a period of
8.333 ns (``make power-duty``), first on the RTL of release 1.2, whose
wrappers are those of release 1.1, and then on the changed RTL. Each
model ran the 136,793 cycles of its RTL run.

3 Duty rule
===========

The rule failed on the wrappers of release 1.2 and passed on the changed
ones::

    enable duty: 2217850 macro-cycles with A_MEN low and A_REN or A_WEN high, 18 of 18 macros
    enable duty: FAIL: 18 faults in the clock gate and SRAM enables, first capelin_tb.dut.u_acc_bank0.u_sram.u_macro has A_REN or A_WEN high in 128873 cycles with A_MEN low

    enable duty: 0 macro-cycles with A_MEN low and A_REN or A_WEN high, 0 of 18 macros
    enable duty: 186 groups, gates and SRAMs counted in build/power-new/model.log, no gate open in every cycle, no SRAM enabled without an access, no SRAM with A_REN or A_WEN high while disabled, none open or enabled longer than in the baseline, PASS

The per-macro counts are given below. Macros of one row had the same
counts.

========================== ====== ========= ========== ========== ========= =========
SRAM                       Macros A_MEN low A_WEN high A_REN high Either    Either
                                  each      each, 1.2  each, 1.2  high, 1.2 high,
                                                                            1.2.1
========================== ====== ========= ========== ========== ========= =========
``u_acc_bank0`` to 5            6   128,873          0    128,873   128,873         0
``u_acc_bank6`` and 7           2   129,353         24    129,329   129,353         0
``u_collect.g_buffer[*]``       2    81,497     65,945     15,552    81,497         0
``u_hist_bank0`` to 7           8   127,865          0    127,864   127,864         0
Total, macro-cycles            18 2,217,858    131,938  2,085,912 2,217,850         0
========================== ====== ========= ========== ========== ========= =========

The total of 2,217,850 equals the sum of the two disabled columns of run
record power-02, section 6, because the old wrappers never drive both pins
high at once. In each history bank one cycle with ``A_MEN`` low has
neither pin high: it is the first clock edge of the run, where the write
request, which has no reset, is still unknown, and an unknown pin counts
as low. The writes, reads and enabled cycles of every macro did not
change, and neither did any count of a register group or clock gate. The
committed duty baseline holds only enabled cycles, so no row of it moved,
and a baseline written from the run after the change equals it.

4 Estimated saving
==================

The estimate takes the method of run record power-01, section 6. The
typical Liberty of the macros (1.20 V, 25 C) charges a clock edge with
``A_MEN`` low 0.3537 pJ in a 512x64 macro and 0.3024 pJ in a 256x32 macro
while ``A_REN`` alone is high, and 0.5537 and 0.5036 pJ while ``A_WEN``
alone is high. The energy over the counts of section 3 is spread over
the 136,794 cycles of 8.333 ns of sign-off's workload run. The figures
are given below, and they rest on the typical-only SRAM model.

========================== =========== ============= ======
SRAM                       Release 1.2 Release 1.2.1 Saving
                           mW          mW            mW
========================== =========== ============= ======
``u_acc_bank*``                  0.320         0.000  0.320
``u_collect.g_buffer[*]``        0.067         0.000  0.067
``u_hist_bank*``                 0.317         0.000  0.317
Total                            0.704         0.000  0.704
========================== =========== ============= ======

The saving is an estimated 0.70 mW, as in run records power-01 and
power-02. The pins ``A_WEN`` and ``A_REN`` now toggle with the enable
rather than with the write request. The Liberty charges at most
0.0066 pJ of internal power for a toggle of either pin, which stays under
0.03 mW over all 36 pins even at one toggle a cycle, and its change was
not counted. Neither were the new gates and their wires.

5 Reading of the state table
============================

The figure of 0.70 mW counts each clock edge in the state that the pins
were in at that edge. A power tool that weighs each line of the clock
pin's table by the product of the separate duties of ``A_MEN``, ``A_WEN``
and ``A_REN`` gives a different figure. That product is close to the real
share only while ``A_WEN`` and ``A_REN`` are nearly independent of
``A_MEN``, as they were before the change, when they followed the write
request alone. After the change they are high only in enabled cycles, and
the product gives most accesses the energy of a disabled or idle edge.
Both readings of the clock pin are given below, from the counts of section
3, beside the SRAM power of sign-off's run capelin-22 (run record
power-02, section 3), which also holds the power of the other pins.

========================== ========= ========= ========= ========= ==========
SRAM                       Per edge  Per edge  Product   Product   capelin-22
                           1.2       1.2.1     1.2       1.2.1     sign-off
                           mW        mW        mW        mW        mW
========================== ========= ========= ========= ========= ==========
``u_acc_bank*``                4.365     4.044     4.061     0.252       4.19
``u_collect.g_buffer[*]``      2.951     2.884     2.635     1.105       2.83
``u_hist_bank*``               4.713     4.396     4.622     0.308       5.27
Total                         12.028    11.324    11.318     1.665      12.29
========================== ========= ========= ========= ========= ==========

The clock pin alone, read per edge, gives the accumulator banks and the
collector's buffers more than sign-off's figure for all their pins, while
the product reading stays under it in every row. Sign-off's figure of
capelin-22 is therefore closer to the product reading. If the power of
the layout of release 1.2.1 is read the same way, its SRAMs will show
about 9.7 mW less than release 1.2, of which only the 0.70 mW of section
4 is a saving that the state table supports. This was not run: it is an
inference from the release 1.1 figures, and the power of a layout of
release 1.2.1 must be compared with the per-edge figure, not taken as
measured.

6 Function checks
=================

The checks below ran on the changed RTL. Sign-off's run was
``signoff run signoff/capelin.toml --only lock,design,bench,coverage,mutants``
with 4 threads. The lock check had nothing to compare in this checkout
and stood as not applicable. The other checks printed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 270 s
    figures: bench_mre_per_s=13.496 bench_cycles=1.3679e+05

The results are given below.

================================== =================================================
Check                              Result on the changed RTL
================================== =================================================
top-level testbench, 11 runs       14 of 14 items, workload 136,794 cycles at
                                   13.496 M/s
cycle count bench, 11 runs         every run ended in its count of release 1.0,
                                   the workload in 136,794 cycles
coverage                           lines 99.461% (2,029 of 2,040), branches
                                   99.205% (873 of 880), as in run record
                                   bench-06
mutants                            all 29 of 30 caught, control 20 of 20
unit testbenches (``make units``)  82 of 82 runs passed, the top's gating bench
                                   with 0 of 717,105 cycles differing from
                                   release 1.0 over its 12 cases
``make throughput``                13.496 M/s, limiting unit idft (busy 92.2%)
``make latency``                   worst uncontended read 5 cycles, worst
                                   contended 5, 32 of 32 lane and bank pairs
``make check-xprop-rtl``           404 cycles at each level and test mode, no
                                   unknown control output
``make power-duty``                PASS, 0 macro-cycles
================================== =================================================

The logs of ``make throughput`` and ``make latency`` are byte for byte
those of the RTL of release 1.2. The testbench and the locked files were
not changed.

7 Mutants
=========

The draw of the top has one mutant in the wrappers, number 22, which
holds ``enable`` at 1 in ``enable & read`` of the first collector buffer,
and so gives back the ``A_REN`` of release 1.2. Sign-off set it aside
by its rule on a RAM's idle pins and drew mutant 30 (``u_idft.other_i``,
caught) in its place::

    note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

In the draw on the RTL of release 1.1, number 22 was an inverted bit of
``u_hist_bank3.request_wdata``, which is number 23 here, and the draw
also held the inverted ``read`` of the second collector buffer (caught),
which is not drawn here. Every other mutant is the same change. The survivors by the
design's own bench alone are 2 and 29 of the full draw (93.3%) and 102 of
the control draw (95.0%), as for release 1.1. Mutants 2 and 102 are
caught by the extra benches, and 29 changes no output. No new survivor
sits in the wrappers.

Mutant 22 cannot change an output, because the macro makes no access
while ``A_MEN`` is low. The duty rule catches it. With the same change
made by hand in the 256x32 wrapper, which both buffers share, the duty
run failed::

    enable duty: FAIL: 2 faults in the clock gate and SRAM enables, first capelin_tb.dut.u_collect.g_buffer[0].u_sram.u_macro has A_REN or A_WEN high in 15552 cycles with A_MEN low

The same change on the write side of the 512x64 wrapper
(``write_enable = write``) failed only in accumulator banks 6 and 7,
24 macro-cycles each, since the workload requests a write to a disabled
macro nowhere else.

8 Synthesis
===========

Synthesis of the top (``make LEVEL=capelin synth``, 4 threads) on the
changed RTL gave 27,714 cells against 27,686 on the RTL of release 1.2.
The drivers of the control pins are given below.

========================== ====== ================== ================== ==================
SRAM                       Macros ``A_MEN``          ``A_WEN``          ``A_REN``
========================== ====== ================== ================== ==================
``u_hist_bank*``, 1.2           8 register           register           ``sg13g2_inv_1``
``u_hist_bank*``, 1.2.1         8 register           ``sg13g2_and2_1``  ``sg13g2_nor2b_1``
``u_acc_bank*``, 1.2            8 register           register           ``sg13g2_inv_1``
``u_acc_bank*``, 1.2.1          8 register           ``sg13g2_and2_1``  ``sg13g2_nor2b_1``
``u_collect``, 1.2              2 ``sg13g2_a21o_1``  ``sg13g2_inv_1``   ``sg13g2_nor2_1``
``u_collect``, 1.2.1            2 ``sg13g2_inv_1``   ``sg13g2_a21oi_1`` ``sg13g2_and3_1``
========================== ====== ================== ================== ==================

In ``u_hist_bank0`` the AND2 takes ``request_write`` and
``request_valid``, and the NOR2B takes ``request_write`` on its plain
input and ``request_valid`` on its inverted one, which is ``request_valid``
and not ``request_write``. The 16 banks therefore get the planned AND on
``A_WEN`` and an AND with one inverted input on ``A_REN``. In the
collector the AND is merged into the logic of the buffer enable. The
metal-only change builds the same function with a spare AND2 behind the
present driver of each pin, so its netlist differs from a resynthesis and
matches it only by equivalence. The lane was read as a black box through
the views of a layout of release 1.1, since its RTL is unchanged.

9 Not run and weaknesses
========================

* No layout, timing, power or equivalence check was run on the change.
  The new gate on each control pin adds delay to the SRAM input paths
  that the specification budgets in section 11.3, and they were not
  timed.
* The saving of section 4 rests on the typical-only SRAM model and is an
  estimate. The pin toggles and the new gates were not counted.
* Section 5 is an inference from the figures of capelin-22. How the power
  of a layout reads the state table was not checked.
* A mutant that drives ``A_WEN`` from the write request alone in one
  history bank, or in one of accumulator banks 0 to 5, raises no count of
  the duty rule, because the workload never requests a write to those
  macros while they are disabled. Sign-off sets such mutants aside, so
  nothing would catch them.
* The lock check compared nothing in this checkout. The locked files
  were not changed.
* The cycle counts hold for sign-off's two-state simulation. The duty and
  rate runs count 136,793 cycles, as in run records power-01 and bench-06.
* The mutant draw was compared with that of another sign-off run on the
  RTL of release 1.1, not with capelin-22's own list.
