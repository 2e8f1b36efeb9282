.. =====================================================================
.. budgets.rst
.. Port budgets of the equalizer lane
.. =====================================================================

=========================
Lane port budgets
=========================

1 Budgets
=========

Every lane port is registered inside the lane, and at the top level it
meets a register in the lane channel or in the crossbar hub. One set of
budgets serves all four lane placements, so one lane view and one lane
constraint set hold wherever the lane is placed. The budgets below are the
lane's own sign-off limits. Port delays count from the mean clock arrival
at the lane's registers, and each applies to every signal port of the lane.

========== ====== ============= ============= ==========================
Mode       Period Input max     Output max    Minimum
========== ====== ============= ============= ==========================
func       8.333  4.0 ns        4.0 ns        0.1 ns input, 0 ns output
shift      40.0   60% (24 ns)   60% (24 ns)   0.1 ns input, 0 ns output
========== ====== ============= ============= ==========================

Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF, because the
top level buffers every lane net at the lane edge. The clock uncertainty
(0.25 ns for setup and 0.05 ns for hold) and the 5% derates are those of the
top level.

2 Distance to the top-level registers
=====================================

The top-level floorplan (Capelin-MUD specification, section 8) places the
lanes in one row along the south edge, R0, MY, R0, MY from the west. The
crossbar hub sits in the spine at the middle of the core, just north of the
lane row. Because the outer lanes are mirror images about the spine, a pin
at a given offset from the lane's west edge lies exactly as far from the
hub in lane 0 (R0) as in lane 3 (MY). The inner lanes are nearer in every
case. The worst placement is therefore the outer lane, and its worst pin is
the one nearest the outer edge of the core.

The worst Manhattan distance from a lane pin to its top-level register is
given below for the planned lane outline, for the largest outline that
the RTL has reached so far, and for the present one, which is narrower
so that the lane row fits the top's outline at 53%. The budgets are
derived for 2.2 mm, which covers all four.

================================ ============= =============================
Case                             Lane outline  Worst pin to register
================================ ============= =============================
planned                          690 x 765 um  1.44 mm along x + 0.10 mm
largest measured                 976 x 975 um  about 2.0 mm + 0.2 mm
earlier measured                 850 x 851 um  about 1.8 mm + 0.2 mm
present                          806 x 843 um  about 1.7 mm + 0.3 mm
================================ ============= =============================

The deal bus starts in the distributor on the west side, so its drivers
must be repeated in the lane channel to stay within the same distance.

3 Wire delay
============

A repeated wire was timed at the slow corner with the flow's wire values
and a late derate of 5%, with ``sg13g2_buf_4`` every 250 um. It takes
0.235 ns per 250 um stage, or 0.94 ns per mm. The results are given below.

=========== ==============
Distance    Delay at slow
=========== ==============
1.5 mm      1.41 ns
2.2 mm      1.94 ns
=========== ==============

4 Derivation
============

An input budget is the time that the top level takes from its register's
clock to the lane pin. It must hold the register's clock-to-output delay,
the repeated wire and the difference between the top's clock arrival and
the lane's mean arrival. An output budget is the time left to the top level
after the lane pin, which holds the wire, the setup time of the top-level
register and the same clock difference. The lane keeps the rest of the
period less the setup uncertainty. The shares for the worst distance of
2.2 mm are given below, in nanoseconds at the slow corner.

=================================== ========== ==========
Item                                Input      Output
=================================== ========== ==========
top register clock to output        0.45       --
repeated wire, 2.2 mm               1.94       1.94
top register setup                  --         0.15
clock difference, top to lane mean  0.30       0.30
top level total                     2.69       2.39
budget                              4.00       4.00
top level margin                    1.31       1.61
lane share (8.333 - 4.0 - 0.25)     4.08       4.08
=================================== ========== ==========

The lane share covers the input buffer, the wire from the pin to the
capture register and, on the handshake inputs, the enable tree of the
registers that the ready signal holds. At the first placement of the lane
the worst such path (``hreq_ready`` to the enables of the request register)
met timing with 0.73 ns to spare. The 4.0 ns split leaves both sides more
than 1.3 ns, so a repeater register at the top level, which the crossbar
latency allows for, is not needed at the planned distance.

The minimum input delay of 0.1 ns asks the top level to deliver no change
before 0.1 ns after the lane's mean clock arrival at the fast corner, which
a top register's clock-to-output delay gives by itself once the trees are
balanced. The minimum output delay of 0 ns gives the top level the lane
register's own clock-to-output delay for its hold.

5 Scan shift
============

In shift mode the lane's scan input of the first lane chain of every top
chain is driven straight from the top-level scan input, whose budget is
50% of the 40 ns period. The lane input budget of 60% gives the top level
4 ns for the wire, which the 1.94 ns of a 2.2 mm run fits. A lane's scan
output that feeds the next chain of the same lane is given by the lane at
40% of the period (16 ns), which leaves 8 ns for the top-level wire to the
lane input at 24 ns. The lane itself then has 16 ns from each scan input to
its first flip-flop.

6 Proof in the four placements
==============================

The budgets hold in all four lane placements (R0, MY, R0, MY) when the
design is timed flat, with the top's netlist and parasitics and each
lane's netlist and parasitics read at its instance path (Capelin-MUD
checks, section 4). The worst paths across the lane pins of each placement
in run capelin-13 are given below, in mode ``func``.

========= ============= ============= =============
Instance  Setup, slow   Hold, slow    Hold, fast
========= ============= ============= =============
u_lane0   0.424 ns      0.663 ns      0.191 ns
u_lane1   0.424 ns      0.546 ns      0.238 ns
u_lane2   0.653 ns      0.526 ns      0.241 ns
u_lane3   0.445 ns      0.674 ns      0.245 ns
========= ============= ============= =============

The worst setup path across the pins is ``scan_en`` to the test enable of a
lane clock gate in every placement. Paths that end at the lane's own
registers have the same slack in every placement, to 1 ps: 0.507 ns of
setup at the slow corner and 0.093 ns of hold at the fast one, which are
the lane's own sign-off figures.
