.. =====================================================================
.. synth-01.rst
.. Top cell count against synthesis settings
.. =====================================================================

===============================================
synth-01: top cell count and synthesis settings
===============================================

1 Cause
=======

The frozen top synthesizes to 35,999 cells, 33,624 of them logic cells,
against 16,000 in the plan and a ceiling of 32,000 in the top's sign-off
limits. Sign-off's size check passes, because its bar is 1.5 times the
limit. The trials below ask whether any synthesis setting brings the count
under the ceiling without a change to the frozen RTL. Each trial
synthesized the RTL of commit ``6c830bc`` with the constraints of the
functional mode and the lane's slow view, exactly as ``make top`` does, and
changed one setting.

2 Trials
========

The table gives the cells, the logic cells, the registers and the setup
margin that synthesis estimates for the layout. The logic cells are the
cells less the 22 macros, buffers, delay cells and ties, which is how
sign-off's size check counts them against the ceiling (33,624 on the flow's
netlist in run capelin-16).

============================================ ======== ====== ========= ==========
Setting                                      Cells    Logic  Registers Margin
============================================ ======== ====== ========= ==========
flow setting, medium effort                  35,999   33,624 7,405     +0.15 ns
high effort                                  35,430   33,058 7,405     +0.07 ns
high effort, area as the goal                35,443   33,064 7,405     +0.02 ns
medium effort, inferred clock gates          36,031   33,545 7,405     +0.05 ns
medium effort, hierarchy kept                36,747          7,405     +0.03 ns
medium effort, registers may merge           35,495   33,135 7,375
high effort, registers may merge             34,780   32,546 7,375
============================================ ======== ====== ========= ==========

The logic count of the trial with the hierarchy kept was not taken, since
its netlist lists each unit apart. The two trials where registers may merge
(section 5) were run later on the same RTL, and their margins were not
read.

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

No setting reaches the ceiling. The best trial of section 2 is still 1,058
logic cells over it (33,058 at high effort), and the count follows the RTL's 7,405 registers and the multiplexers
that select their data. The flow keeps medium effort without inferred
gates, which gives the widest timing margin. The count stays an open item
of the top. An earlier RTL change, the reworked IDFT of run capelin-13,
took 6,261 cells out.

4 Not run
=========

None of the trial netlists was placed or routed. The clock gate trial was
not carried to scan, because inferred gates would need their test enable
wired to ``scan_en`` by the scan script, and it gave no saving.

5 Registers that may merge
==========================

The flow tells synthesis to keep every RTL register with its own flip-flop
and polarity, so that sign-off's register checks and the scan chains see
the RTL's names. Two more trials left that policy out, at medium and at
high effort, with every other setting as in section 2. Synthesis then
merged 19 registers with their twins (the combiner's valid and shift bits,
the distributor's restart bits and some IDFT operand bits) and dropped 11
more unread bits, 30 in all. At high effort that gave 32,546 logic cells,
546 over the ceiling, and at medium effort 33,135. The saving is under 2%,
and it would cost the register names that the checks and the scan chains
follow, so the flow keeps the policy. With the four attempts of this record
and of run capelin-13, the ceiling stays missed, and the miss stands in
the pending list with its figure.
