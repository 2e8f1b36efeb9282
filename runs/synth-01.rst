.. =====================================================================
.. synth-01.rst
.. Top cell count against synthesis settings
.. =====================================================================

===============================================
synth-01: top cell count and synthesis settings
===============================================

1 Cause
=======

The frozen top synthesizes to 35,999 cells, against 16,000 in the plan and
a ceiling of 32,000 in the top's sign-off limits. Sign-off's size check
passes, because its bar is 1.5 times the limit. The trials below ask
whether any synthesis setting brings the count under the ceiling without a
change to the frozen RTL. Each trial synthesized the RTL of commit
``6c830bc`` with the constraints of the functional mode and the lane's slow
view, exactly as ``make top`` does, and changed one setting.

2 Trials
========

The table gives the cells, the registers and the setup margin that
synthesis estimates for the layout.

============================================ ======== ========= ==========
Setting                                      Cells    Registers Margin
============================================ ======== ========= ==========
flow setting, medium effort                  35,999   7,405     +0.15 ns
high effort                                  35,430   7,405     +0.07 ns
high effort, area as the goal                35,443   7,405     +0.02 ns
medium effort, inferred clock gates          36,031   7,405     +0.05 ns
medium effort, hierarchy kept                36,747   7,405     +0.03 ns
============================================ ======== ========= ==========

Higher effort saves 1.6% of the cells and most of the timing margin. The
clock gate trial let synthesis replace enable multiplexers with the kit's
scan clock gate where at least four register bits share an enable. It found
only 32 such bits. Another 196 bits stand in smaller sets, and 1,076 have
enables that arrive too late in the cycle to gate. Most of the enabled
registers of the top are loaded under a condition that also selects their
data, so their multiplexers stay with or without a gate.

The trial with the hierarchy kept gives the count of each unit, listed
below. The IDFT holds a third of the top, and the crossbar and the
combiner another third.

=========================================== ========
Unit                                        Cells
=========================================== ========
IDFT (``cap_idft``)                         12,008
history crossbar (``cap_xbar``)             6,116
combiner (``cap_combine``)                  5,384
ingress and its skid buffers                3,564
distributor and its configuration           2,539
accumulator banks, 8                        2,468
collector (``cap_collect``)                 2,324
history banks, 8                            1,112
egress (``cap_egress``)                     596
SRAM wrappers, 18                           568
top level, reset synchronizer, clock gates  68
=========================================== ========

3 Result
========

No setting reaches the ceiling. The best trial is still 3,430 cells over
it, and the count follows the RTL's 7,405 registers and the multiplexers
that select their data. The flow keeps medium effort without inferred
gates, which gives the widest timing margin. The count stays an open item
of the top. An earlier RTL change, the reworked IDFT of run capelin-13,
took 6,261 cells out.

4 Not run
=========

None of the trial netlists was placed or routed. The clock gate trial was
not carried to scan, because inferred gates would need their test enable
wired to ``scan_en`` by the scan script, and it gave no saving.
