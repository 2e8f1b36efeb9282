.. =====================================================================
.. capelin-16.rst
.. Recorded run of both levels with the new resets case
.. =====================================================================

============================================
capelin-16: both levels with the resets case
============================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was run in a fresh
clone of commit ``6c830bc``, the first whole run since the testbench's
``resets`` case gained two resets inside IDFT jobs (run record bench-04).
Both levels were rebuilt from RTL. The final DEF, the final netlist and
the timing views of each level are byte for byte those of capelin-13 to
capelin-15, so the layouts did not change. The run took 70 minutes.

The lane is signed off, and the top stands open on its one tool item::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    PASS  gatesim      22 of 22 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 1757 s
            note: survivor 2 (all): rtl/cap_dist.sv:150: ...
            note: survivor 29 (all): rtl/cap_combine.sv:149: ...
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN capelin (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    checks: 27 passed, 0 failed

2 Findings
==========

The new ``resets`` case passed on the top's RTL, on its synthesized
netlist and on its final netlist, from the three random starts and the
start from all ones of sign-off's gate-level runs. Its mutant result of
bench-04 holds in a whole run: the top catches 20 of 20 mutants in control
logic and 28 of 30 over all modules, and mutant 109 no longer survives.

Each corner's timing view of the lane is written in a session of its own.
The clock-to-output arcs of the three views stay apart, as listed below,
so the fast view does not carry the slow corner's delays.

=========== ====================
View        Clock to output (ns)
=========== ====================
fast        0.620 to 1.520
typical     0.924 to 2.265
slow        1.454 to 3.478
=========== ====================

The figures of both levels are listed below. They equal those of
capelin-13, apart from the top's mutant figure.

================================ ============ ============
Figure                           eq_lane      capelin
================================ ============ ============
setup, slow (ns)                 +0.507       +0.216
hold, worst corner (ns)          +0.093       +0.097
static IR drop                   0.055%       0.088%
synthesized cells                17,094       35,977
placed cells                     20,287       50,037
power, workload (mW)             12.55        115.62
line and branch coverage         99.0%, 99.0% 99.4%, 99.2%
mutants caught, all              28 of 30     28 of 30
mutants caught, control          19 of 20     20 of 20
flat timing, func (ns)           --           setup +0.235, hold +0.058
history read, RTL and netlists   --           5 cycles, bound 6
own checks                       --           27 of 27
================================ ============ ============

``make handoff`` then gathered 34 files from the run, and ``make
LEVEL=capelin floorplan-check`` on the run's build held the top to its
floorplan and scan targets::

    start utilization 52.91%, target 53%
    floorplan targets: 0 misses
    pins checked: 294
    placed targets: 0 misses

3 Clock skew without derates
============================

The clock report gave a skew of 0.549 ns among the top's registers at the
slow corner, above the tree builder's bound of 0.3 ns, while sign-off's
clock figure was 0.271 ns. The report puts the early derate on the
earliest register and the late one on the latest, so its figure bounds
the spread under 5% OCV. With commit ``0142f7d`` the report also reads the
registers without derates. ``make check-clocks`` of that commit on this
run's build gave the figures below, and the top's matches sign-off's::

    clock report capelin func slow: ... skew 0.549 ns, ... clk registers skew without derates 0.271 ns, ... PASS
    clock report eq_lane func slow: ... skew 0.254 ns, clk registers skew without derates 0.132 ns, ... PASS

========= ============== ============== ==============
Level     With derates   Without, slow  Without, fast
========= ============== ============== ==============
eq_lane   0.254 ns       0.132 ns       0.058 ns
capelin   0.549 ns       0.271 ns       0.115 ns
========= ============== ============== ==============

Both trees therefore meet their bound, and the item left the open list.

4 Placed cells
==============

The final DEF of each level was counted by kind of cell, with fill, decap
and tap cells and the macros left out. Cells that the layout added are
known by their instance names. The layout adds a third to the top's
synthesized cells and a fifth to the lane's, as listed below.

================================ ========== ==========
Kind                             eq_lane    capelin
================================ ========== ==========
cells of the synthesized netlist 16,022     33,536
slew, load and timing repair     2,771      9,123
tie cells                        495        4,418
clock tree                       690        1,544
hold repair                      --         1,029
port buffers                     307        242
antenna diodes                   2          145
total                            20,287     50,037
================================ ========== ==========

Repair of the long wires of a 3.4 mm die brings the largest share. Of the
top's 4,418 tie cells, 3,532 hold the SRAMs' test, mask and delay inputs
at one pin each. The floorplan had shared them in groups of eight, and
repair during placement gave each SRAM pin a tie cell of its own again.
The other 886 hold the reset pins of 6,836 registers without a reset
high, most of them eight to a cell, as the floorplan shared them.

5 Not run
=========

The kit's extra DRC rules were left out of the top's sign-off, as in every
run of this size, and were run alone on the same layout in capelin-15. The
density rules were not run, because the block carries no fill.
