.. =====================================================================
.. budgets.rst
.. Port budgets of the equalizer lane
.. =====================================================================

=========================
Lane port budgets
=========================

1 Budgets
=========

Every lane port is registered inside the lane. One set of budgets serves
all four lane placements, so one lane view and one lane constraint set
hold wherever the lane is placed. The budgets below are the lane's own
sign-off limits. Port delays count from the mean clock arrival at the
lane's registers, and each applies to every signal port of the lane.

========== ====== ============= ============= ==========================
Mode       Period Input max     Output max    Minimum
========== ====== ============= ============= ==========================
func       8.333  6.0 ns        6.0 ns        0.1 ns input, 0 ns output
shift      40.0   60% (24 ns)   60% (24 ns)   0.1 ns input, 0 ns output
========== ====== ============= ============= ==========================

The first split of 4.0 ns each way followed the derivation of section 4.
The pin-by-pin check of section 6 then showed the top level using up to
5.72 ns before the lane's deal inputs and up to 6.43 ns after its
handshake outputs, while the lane's own paths behind those pins took at
most about 2 ns. Section 4 gives the causes. The split was therefore moved
to 6.0 ns each way, which leaves the lane 2.08 ns at every port.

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
budget as moved (section 1)         6.00       6.00
lane share (8.333 - 6.0 - 0.25)     2.08       2.08
=================================== ========== ==========

The table holds for a lane pin that meets a repeated wire and a
register at the top level. Two cases in the design do not. The deal bus
runs from the distributor on the west side to every lane, up to 4.5 mm
to the far pins of ``u_lane3``. Repair's repeaters on it switched with
slews near 1 ns and took up to 5.72 ns (run capelin-16). Since release 1.1
it has planned ``sg13g2_buf_4`` repeaters every 250 um, as section 3
assumes (Capelin-MUD floorplan, section 10). The worst slew on the bus
is 0.185 ns at the slow corner, and the top uses up to 5.247 ns before the
deal pins of ``u_lane3`` (run capelin-22). The lane outputs
of the handshakes (``res_valid``, ``res_tag``, ``sub_ready``,
``dmrs_busy`` and ``hreq_valid``) feed the selection logic of the
collector, the distributor and the crossbar before any register, up to 21
cells deep, so the top level needed up to 6.43 ns after them (run
capelin-16). The budgets of section 1 therefore give the top level 6.0 ns
on both sides. The lane keeps 2.08 ns, which its own port paths meet.

The lane share covers the input buffer, the wire from the pin to the
capture register and, on the handshake inputs, the enable tree of the
registers that the ready signal holds. At the first placement of the lane
the worst such path (``hreq_ready`` to the enables of the request register)
met timing with 0.73 ns to spare.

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

6.1 Method
----------

The design is timed flat, with the top's netlist and parasitics and each
lane's netlist and parasitics read at its instance path (Capelin-MUD
checks, section 4). In the same session every signal pin of ``u_lane0`` to
``u_lane3`` is held to the budgets of section 1, in modes ``func`` and
``shift``, for setup at the slow corner and for hold at the slow and fast
corners. The budgets are read from ``constraints/eq_lane.sdc`` in the mode
of the run, which is the file that the lane's sign-off and timing views
read.

Every share counts from the instance's own mean clock arrival M, the mean
over the instance's register clock pins of the time midway between the
early and late arrival, in the corner and mode of the run. A positive
margin means that the pin is inside its budget. The top's share of each
pin and the rule that it must meet are given below, where A is an arrival
at the pin, R a required time at the pin, T the period and U the clock
uncertainty of the check.

============ ======= ============================== ==========================
Pin          Check   Top's share                    Rule
============ ======= ============================== ==========================
input        setup   latest A minus M               at most the input max
input        hold    earliest A minus M             at least the input min
output       setup   T minus setup U plus M minus   at most the output max
                     earliest setup R
output       hold    M plus hold U minus latest     at least the output min
                     hold R
============ ======= ============================== ==========================

An input share is the time that the top takes after the launching edge's
mean arrival in the lane, as the lane's input delay states it. An output
share is stated as the lane's output delay states it, so the setup share
is the top's path after the pin plus the capturing register's setup time
less the lead of that register's clock over M, and the hold share is the
negative of the hold time that the top asks for after M.

A hierarchical pin carries no time of its own, so an input is read at the
lane's input buffer on its net and an output at the lane's output buffer.
The whole net between the two levels is therefore charged to the top,
which is conservative for setup. For hold it leaves out the part of the
driving cell's delay that depends on the load, and the wire inside the
lane, both of which the lane counts after its port (5.5 ps at the fast
corner in the lane's own report). Where the top joins a lane's scan output
to a scan input of the same lane, the output's share runs on to the lane's
register and is counted again on the input side.

Some pins and arrivals are not compared, and the log lists them. The
clock input has no budget. In mode ``shift`` both levels hold ``scan_en`` at 1,
and the run fails if the top times a pin that the lane's constraints hold.
Arrivals without a clock reach ``rst_n`` in mode ``shift``, through the
reset bypass, which the top bounds by its own maximum delay. The clocked
arrival of ``rst_n`` from the reset synchronizer is compared.

6.2 Results
-----------

The budgets hold in the present layout. In run capelin-31 (release 1.2.3)
every signal pin of the four placements is inside its budgets, in both
modes and at both corners (run record capelin-31, section 1). The
tightest pins are ``u_lane3/res_tag[8]``, whose top-level share is
5.396 ns against the output budget of 6.0 ns, and ``u_lane0/scan_in[2]``,
0.047 ns inside its hold budget at the fast corner. Lane 0's request
outputs keep their hold budget with a delay cell each after the top's
routed repair, without which eight of them were up to 0.034 ns short at
the slow corner (run record capelin-29). The worst pin of each
placement, mode, corner and check is given below, in nanoseconds, with
the inputs and outputs of each instance taken together.

====== ====== ===== ======== =================== ======= ======= ========
Mode   Corner Check Instance Worst pin           Top     Budget  Margin
====== ====== ===== ======== =================== ======= ======= ========
func   slow   setup u_lane0  ``res_data[20]``    5.341   6.000   0.659
func   slow   setup u_lane1  ``sub_ready``       4.691   6.000   1.309
func   slow   setup u_lane2  ``dmrs_busy``       5.089   6.000   0.911
func   slow   setup u_lane3  ``res_tag[8]``      5.396   6.000   0.604
func   slow   hold  u_lane0  ``hreq_wdata[49]``  0.093   0.000   0.093
func   slow   hold  u_lane1  ``hreq_addr[11]``   0.179   0.000   0.179
func   slow   hold  u_lane2  ``res_data[16]``    0.238   0.000   0.238
func   slow   hold  u_lane3  ``hreq_wdata[35]``  0.174   0.000   0.174
func   fast   hold  u_lane0  ``scan_in[2]``      0.147   0.100   0.047
func   fast   hold  u_lane1  ``hreq_addr[11]``   0.109   0.000   0.109
func   fast   hold  u_lane2  ``res_data[16]``    0.076   0.000   0.076
func   fast   hold  u_lane3  ``hreq_wdata[35]``  0.064   0.000   0.064
shift  slow   setup u_lane0  ``scan_in[0]``      20.915  24.000  3.085
shift  slow   setup u_lane1  ``scan_in[2]``      21.172  24.000  2.828
shift  slow   setup u_lane2  ``scan_in[2]``      21.677  24.000  2.323
shift  slow   setup u_lane3  ``scan_in[2]``      20.852  24.000  3.148
====== ====== ===== ======== =================== ======= ======= ========

In run capelin-22 (release 1.1) the tightest pins were
``u_lane0/res_tag[10]`` and ``u_lane3/res_tag[10]`` at 5.505 ns against
6.0 ns, and ``u_lane3/scan_in[0]``, 0.017 ns inside its hold budget at
the fast corner.

In run capelin-21 (release 1.0) the tightest pins were ``u_lane0/scan_en``
at 5.578 ns against 6.0 ns and ``u_lane0/hreq_wdata[55]``, 0.070 ns
inside its hold budget at the fast corner. The gated layout first left
``u_lane3/res_tag[9]`` 0.087 ns over its output budget, and the top's
repair now holds the result tags and handshake outputs to the top's share
(run record gating-01, section 7).

In run capelin-20, the layout before the power grid change and the clock
branch sizing of run record capelin-21, the tightest pins were
``u_lane0/res_tag[10]`` at 5.959 ns against 6.0 ns and
``u_lane2/hreq_wdata[19]``, 0.041 ns inside its hold budget at the fast
corner.

The hold figures of mode ``shift`` equal those of mode ``func``. An input's
hold share is its earliest arrival after the mean clock arrival, held to
the input minimum of 0.1 ns, and an output's is held to the output
minimum of 0 ns.

Run capelin-19 had 38 pins over their budgets in mode ``func``, up to
0.399 ns over in setup at ``u_lane0/res_tag[8]`` and 0.289 ns in hold at
``u_lane0/hreq_wdata[12]``. Its top-level registers were clocked up to
0.5 ns late behind an overloaded tree branch, which the fix of run record
capelin-20 removed; the budgets themselves were not changed.

Before the budgets were moved, run capelin-16 had 137 pins over their
setup budgets of 4.0 ns, up to 2.431 ns over at ``u_lane0/res_tag[12]``,
with every hold budget met. Its figures follow.

In capelin-16 the mean clock arrival of the instances was 2.292 to
2.510 ns at the slow corner and 1.023 to 1.113 ns at the fast one, with
``u_lane3`` the earliest. Its pins over budget in mode ``func`` are
counted below by group.

========================================== ======= ======= ======= =======
Pins                                       u_lane0 u_lane1 u_lane2 u_lane3
========================================== ======= ======= ======= =======
``sub_data``, ``sub_tag``                  0       5       6       54
``res_data``                               16      0       0       0
``res_tag``                                8       8       8       8
``res_valid``, ``sub_ready``,              4       2       2       4
``dmrs_busy``, ``hreq_valid``
``scan_en``, ``scan_in``                   3       3       3       3
total                                      31      18      19      69
========================================== ======= ======= ======= =======

Three causes stood behind these pins. The deal bus reaches ``u_lane3``,
the lane farthest from the distributor, through weak repeaters whose slews
approach 1 ns, and takes up to 5.7 ns against the 4.0 ns of section 4. The
result tags and the handshake outputs do not meet a register at the top,
as section 1 assumes, but feed the control logic of the collector, the
distributor and the crossbar (``res_tag[12]`` of ``u_lane0`` passes 21
cells before ``u_collect.buffer_received[0][6]``). In mode ``func`` the
top's own input delay of 3.3 ns on ``scan_en`` and ``scan_in`` counts from
a clock arrival 0.2 to 0.4 ns after the lanes' means, which leaves less
than the wire needs within 4.0 ns.
