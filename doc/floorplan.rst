.. =====================================================================
.. floorplan.rst
.. Floorplan, pins and power grid of the top level
.. =====================================================================

=========================
Top-level floorplan
=========================

1 Design
========

The top level ``capelin`` is laid out along its data flow, which runs in a
U. Samples enter on the west half of the north edge and run down the west
side to the distributor. The four lanes sit in a row along the south edge,
with the lane channel above them for the deal bus, the lane side of the
crossbar and the collector. The SRAM field fills the middle of the die in
two columns of eight macros, with the crossbar hub in the spine between
the columns. Results climb the east side through the IDFT buffers and the
combiner and leave on the east half of the north edge. Clock, reset and
scan enter on the south edge.

Every macro is found by its master name and instance name, so the layout
scripts hold no list of instances. The outline, the macro places, the
rows, the pins and the power grid are each built by a script of their own.
All coordinates below are in um from the south-west corner of the core.

2 Outline
=========

2.1 Lane
--------

The lane core is sized from the netlist that enters its floorplan, at 58%
starting utilization. Every flip-flop counts at the size of the scan cell
that replaces it after the floorplan, and a tie cell counts once for every
eight tied pins, because the flow shares each tie among eight loads of one
register or macro bus before placement. The width is held at 796.80 um so
that the top's lane row fits, and the height is the rest of the area,
rounded up to whole rows of 3.78 um. The die adds 4.80 um on the west and
east and 3.78 um on the south and north.

The lane outline was derived from the lane netlist of commit
``620f572``, as given below, and frozen at RTL freeze. Section 11 gives
the starting utilization of each release in that outline.

====================== ================ ==================================
Item                   Value            Note
====================== ================ ==================================
Cells, scan cells in   384,328          um2, with 495 shared tie cells
Core at 58%            662,635          um2
Core width             796.80           1,660 sites
Core height            835.38           221 rows, start utilization 57.7%
Die                    806.40 x 842.94  aspect 1.045
====================== ================ ==================================

Sharing the tie cells took 3,460 of them out of the start area, about 6%
of it. Placement removed the same cells before, so the final lane area
is unchanged.

2.2 Top
-------

The top core is sized from the netlist that enters the floorplan, at 53%
starting utilization, with the same rules for scan and tie cells. SRAMs
and lanes count at their full outline. The core must also hold the lane
row, which is four lanes with a plain channel between them and at either
end. The channel is rounded down to whole sites, so 39.84 um against the
specification's 40 um. Where the row is wider than the square side, the
core takes the row's width and a height that keeps 53%.

The outline is derived below for the frozen top netlist and the lane of
section 2.1.

============================== =========== ==============================
Item                           Area (um2)  Note
============================== =========== ==============================
Standard cells, scan cells in     743,625  7,405 flip-flops
SRAM 512 x 64, 16 macros        2,401,639  784.48 x 191.34 each
SRAM 256 x 32, 2 macros            98,977  416.64 x 118.78 each
Lanes, 4 outlines               2,718,988  806.40 x 842.94 each
Total                           5,963,229
Core at 53%                    11,251,375  square side 3,354.3
Lane row                                   4 x 806.40 + 5 x 39.84 = 3,424.80
Core as built                  11,262,797  3,424.80 x 3,288.60, 52.9%
Die                            11,407,227  3,444.96 x 3,311.28
============================== =========== ==============================

The core is 1.041 times as wide as it is high. The die adds a margin of
10.08 um on the west and east and 11.34 um on the south and north.

The height of the core is taken up, from the south, by the strip under the
lanes (41.58 um), the lane row (842.94 um), the lane channel, the SRAM
field (2,198.52 um) and the north band (50.58 um). The lane channel takes
whatever height the outline leaves, 154.98 um in the frozen outline. The
floorplan stops with an error if it falls under 150 um.

3 Regions
=========

The die is divided into the regions below. The lane channel, the side
regions, the spine, the pin channels and the north band hold standard
cells. The plain channels hold only wires and have no rows.

============== ===================== ===================== ===========================
Region         x                     y                     Contents
============== ===================== ===================== ===========================
Lane row       39.84 to 3,384.96     41.58 to 884.52       four lanes
Under lanes    39.84 to 3,384.96     0 to 41.58            plain: clock, reset, scan
Lane channel   0 to 3,424.80         884.52 to 1,039.50    deal bus, crossbar lane side, collector
West side      0 to 627.84           884.52 to 3,288.60    ingress, distributor
SRAM field     627.84 to 2,797.12    1,039.50 to 3,238.02  16 SRAMs, bank registers
Spine          1,412.32 to 2,012.64  1,039.50 to 3,238.02  crossbar hub, accumulator access
East side      2,797.12 to 3,424.80  884.52 to 3,288.60    IDFT buffers and engine, combiner, egress
North band     0 to 3,424.80         3,238.02 to 3,288.60  port registers
============== ===================== ===================== ===========================

4 Lane row
==========

The lanes are 806.40 um wide with plain channels of 39.84 um between them
and at either end, and sit 41.58 um above the core's south edge. The row
starts on a site, and the lane width and the channel are whole sites, so
every channel comes out at exactly 39.84 um. Odd lanes are mirrored about
the vertical axis, so that lanes 0 and 1, and lanes 2 and 3, face each
other across their channel. Every lane has its interface pins on its north
edge and its clock, reset and scan pins on its south edge. The lanes are
placed as given below.

========== ============ ===========
Instance   x            Orientation
========== ============ ===========
u_lane0       39.84     R0
u_lane1      886.08     MY
u_lane2    1,732.32     R0
u_lane3    2,578.56     MY
========== ============ ===========

5 SRAM field
============

The 16 macros of 512 x 64 words stand in eight rows of two. Rows face each
other in pairs across a pin channel: the lower row of a pair is flipped
about the horizontal axis (MX), so that its pins, which the macro brings
out on one long edge only, face the channel, and the upper row is
unflipped (R0). The history banks fill the two lower pairs and the
accumulator banks the two upper ones. Bank b of a group of four stands in
the west column for even b and in the east column for odd b, in the lower
row of its pair for b mod 4 below 2. The rows are placed as given below.

====== ========== =========== ================= =================
Row    y          Orientation West column        East column
====== ========== =========== ================= =================
0      1,039.50   MX          u_hist_bank0      u_hist_bank1
1      1,391.04   R0          u_hist_bank2      u_hist_bank3
2      1,591.38   MX          u_hist_bank4      u_hist_bank5
3      1,942.92   R0          u_hist_bank6      u_hist_bank7
4      2,143.26   MX          u_acc_bank0       u_acc_bank1
5      2,494.80   R0          u_acc_bank2       u_acc_bank3
6      2,695.14   MX          u_acc_bank4       u_acc_bank5
7      3,046.68   R0          u_acc_bank6       u_acc_bank7
====== ========== =========== ================= =================

The west column spans x 627.84 to 1,412.32 and the east column x 2,012.64
to 2,797.12. Each pin channel is 160.20 um high and holds the request and
capture registers of its four banks. The pairs are 9.00 um apart, which
the keep-outs of section 7 fill.

Every bus between the lane side of the crossbar and the history banks
runs north-south in the spine on Metal2 and Metal4, because Metal5 is the
only signal layer over a macro and runs east-west. Each bank's buses then
turn into its pin channel on Metal3 and Metal5. The spine and the pin
channels were widened until the global route fitted, as the table below
shows for the netlist of run record capelin-05. Overflow is the global
route's count of tracks over the capacity that it plans with.

============ ============= ============ ============= ==========
Spine (um)   Pin channel   Reserve      Placement     Overflow
             (um)                       density
============ ============= ============ ============= ==========
420          100           30%          0.45             9,626
420          100           15%          0.45             1,947
420          140           10%          0.45               311
480          140           10%          0.35                32
540          160           10%          0.35                 4
============ ============= ============ ============= ==========

At the spine end a history pin channel carries about 440 wires for its
two banks on one side, more than the 280 of the plan, because part of each
bank's request selection is placed in the channel with its register. A
channel of 160.20 um has 381 tracks on each of Metal3 and Metal5, 686 of
which global routing plans with after its reserve of 10%. The spine has
1,250 vertical tracks on each of Metal2 and Metal4 (0.48 um apart).

The last 100 um of every pin channel at the spine, its mouth, is kept free
of cells by a soft placement blockage, which repair buffers may still use.
Every bus of the channel turns into the spine there, and cells placed in
the mouth added their own wires to the busiest gcells of the die. The
first layout of the fixed netlist overflowed by 327 tracks, nearly all at
the mouth of the channel between history rows 0 and 1. The rails' via
stacks to the TopMetal1 straps are two cuts wide, because at the full
4 um of a strap they took about half of the vertical tracks of a gcell on
Metal2 and Metal4 beside every strap. The tracks that remained over
capacity lay on strap columns in the channel above the lane row, where
every rail now keeps every second stack (section 8). The steps on the
fixed netlist are given below, with the overflow of the global route
that detailed routing follows (run record route-01).

============ ============ ============ ==========
Spine (um)   Mouth kept   Rail stacks  Overflow
             free (um)    (cuts wide)
============ ============ ============ ==========
540          0            full                327
540          60           full                 44
600          100          full                  9
600          100          2                     1
600          100          2, halved in          0
                          the channel
============ ============ ============ ==========

The gated netlist of release 1.1 has about 8,000 fewer cells at the top,
and at the density of 0.35 its hub packed closer and left 94 gcell edges
over capacity after the final global route. It is placed at a density of
0.30, and the rail stacks are halved over the field of the 512x64 banks
as in the lane channel, which leaves none (run record gating-01).

The reserve that global routing holds back for the detailed router is
30% during placement and 10% at global routing, because the top's wires
are mostly long straight runs in the channels and the spine with few pin
accesses. A placement density of 0.30 spreads the crossbar hub over the
spine instead of packing it beside history pair 0.

The two IDFT buffers of 256 x 32 words sit on the east side, flush with
the core's east edge at x 3,008.16. They face each other across a channel
of 58.88 um (MX at y 1,160.46, R0 at y 1,338.12), level with the pin
channel of history rows 0 and 1.

6 Pins
======

Every pin is on Metal2 at the die edge, and the order of every pin is
kept in the hand-off pin order, which the flow reads. The pins fall into
the groups below. Each group is centred on its place, and its pins are
four Metal2 tracks (1.92 um) apart on the north edge and eight (3.84 um)
on the south.

============ ====== ===== =====================================================
Group        Edge   Pins  Centre
============ ====== ===== =====================================================
Input        north  198   over the west side, in the front end's order
Output       north  76    over the east side, in the decoder's order
Clock        south  4     between lanes 1 and 2: clk, rst_n, test_mode, scan_en
Lane n scan  south  4     under lane n's own scan pins: scan_in and scan_out
                          of chains 2n and 2n + 1
============ ====== ===== =====================================================

The input stream comes first on the north edge (``in_valid``, ``in_ready``,
``in_kind``, ``in_first``, ``in_last``, ``in_data`` from bit 0), then the
output stream (``out_valid``, ``out_ready``, ``out_data``, ``out_user``,
``out_scale``, ``out_first``, ``out_last``), every bus from bit 0 west to
east.

7 Keep-outs and rows
====================

Every macro has a keep-out of 5 um on each side, as an instance halo and
as a hard placement blockage, and the rows stop 5 um short of it. The
pin channels' mouths of section 5 carry soft blockages. The
band of the lane row, from the core's south edge to the lanes' north
edge, has no rows at all. Its strip under the lanes and its channels
beside and between them carry only wires, and no rail is left there
without a strap above.

8 Power grid
============

The grid joins the standard-cell rails, the SRAMs and the lanes to straps
on the two top metals, which are the supply pins of the top. Its layers
are listed below.

========== ========== ======== ========= ===============================
Layer      Direction  Width    Pitch     Function
========== ========== ======== ========= ===============================
Metal1     horizontal 0.44     3.78      rails of the standard-cell rows
Metal5     horizontal 2.0      40        over each SRAM, across its Metal4
                                         supply pins VDD!, VDDARRAY!, VSS!
TopMetal1  vertical   4.0      60        over the whole core, joined to
                                         the rails, the SRAM straps and the
                                         lanes' Metal5 supply pins
TopMetal2  horizontal 4.0      60        over the whole core
========== ========== ======== ========= ===============================

Both SRAM supplies (VDD! and VDDARRAY!) run from VDD. The Metal5 straps
start 6 um above the macro's lower edge, so that in either orientation
one VDD strap crosses the short VDD! pin of the periphery. A strap pair
takes 4 um in every 40 um of Metal5 over a macro.

Each rail joins a TopMetal1 strap of its net through a via stack two cuts
wide on every layer between them, which takes a track of Metal3 and two of
Metal5. In the channel between the lane row and the lowest SRAMs, whose
buses run east-west across every strap column, each rail keeps the stack
at every second strap of its net only, and neighbouring rails of a net
take turns, so each rail still meets a strap every 120 um there. A rail
piece with fewer than three stacks keeps them all. The static drop at the
top is limited to 2% of the supply, since the lane takes 1% of the
specification's 3%.

9 SRAM clocks
=============

The SRAM read binds the history read, and the SRAM inputs need up to 1.05
ns of hold. Every SRAM clock pin is therefore taken from the clock tree
about 1 ns ahead of the registers that capture its read. After the tree is
built, the flow moves each SRAM clock pin from its leaf up the tree to the
first branch that arrives at least 0.15 ns before the target and drives
fewer than 8 pins, and gives it a buffer of its own beside the branch's
driver. The second condition keeps the tree within the cells' fanout limit
of 8, which neighbouring banks broke when they all took one branch. The
buffer stands at the branch, so that the wire to the macro hangs on the
buffer and not on the branch: with the buffer beside the macro, six SRAMs
on one branch loaded it with 0.56 pF and made every register below it 0.5
ns late (run record capelin-20). The tree builder sized each branch's
driver for the loads that it had, and seven SRAM buffers on a one-fold
buffer gave a slew of 0.46 ns (run record capelin-21). Each driver that
takes SRAM buffers is therefore resized to the buffer or inverter whose
output arrives nearest its arrival before the move, among the sizes with
a slew under 0.15 ns, so the registers below it keep the insertion that
the tree builder balanced (run record gating-01). The target is the mean late arrival of the capture registers
at the slow corner less 1.0 ns. The stage prints the lead as built and the
range of the registers' clock arrival before and after the move, and the
run records give them.

10 Deal bus and SRAM ties
=========================

Every net of the deal bus (``sub_data``, ``sub_tag`` and each lane's
``sub_valid``, 76 nets) gets an ``sg13g2_buf_4`` beside its distributor
register, which also takes the register's other loads, and one every
250 um along its path, as the wire delay of Lane port budgets, section 3,
assumes. The path runs straight down from the register to a trunk row in
the lowest twelve rows of the lane channel, then east and west along it,
and each lane pin hangs on the trunk segment above it. The repeaters are
placed before the first repair and held through it. Repair had left the
bus with slews near 1 ns at the slow corner, and the planned repeaters
keep them under 0.2 ns (``flow/capelin/deal_repeaters.tcl``).

The 3,532 tied SRAM inputs (test, mask and delay pins) are shared eight
to a tie cell, by macro and polarity and in their order along the pin
edge, just before the first repair, and the 462 ties and their nets are
held. Repair would otherwise give every tied pin a cell of its own. No
group spans more than 94 um (``flow/capelin/sram_ties.tcl``).

11 Status
=========

The figures of sections 2 to 5 come from the frozen netlists of release
1.0, laid out to detailed routing in run capelin-21. The outline is held
as fixed core sizes in the flow of each level, at 52.93% starting
utilization at the top and 57.36% in the lane, and every plain channel
between lanes is 39.84 um. The gated netlists of release 1.1 fill the
same outlines to 52.33% and 54.93%.
