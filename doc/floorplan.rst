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

The core is square and sized from the netlist that enters the floorplan,
at 53% starting utilization. SRAMs and lanes count at their full outline,
and every flip-flop counts at the size of the scan cell that replaces it
after the floorplan. The side is rounded up to whole sites (0.48 um) and
rows (3.78 um). The die adds a margin of 10.08 um on the west and east and
11.34 um on the south and north.

The core must also hold the lane row, which is four lanes with a plain
channel of 40 um between them and at either end. Where the area gives a
smaller side, the core grows to the row and the utilization falls short of
its target. This is the case at present, as the table below shows for
the present netlist of the top and the abstract of the lane flow's first
routed run. The outline will move until RTL freeze.

============================== =========== ==============================
Item                           Area (um2)  Note
============================== =========== ==============================
Standard cells, scan cells in     829,651  42,201 cells, 8,085 flip-flops
SRAM 512 x 64, 16 macros        2,401,638  784.48 x 191.34 each
SRAM 256 x 32, 2 macros            98,977  416.64 x 118.78 each
Lanes, 4 outlines               2,890,340  849.60 x 850.50 each
Total                           6,220,606
Core at 53%                    11,736,992  side 3,425.9
Lane row                                   3,598.4 wide
Core as built                  12,949,634  3,598.56 x 3,598.56, 48.0%
Die                                        3,618.72 x 3,621.24
============================== =========== ==============================

At 53% the lanes can be at most about 805 um wide. A lane of the same
area would then be about 900 um high, and the stack below would still fit
in the height of the core.

The height of the core is taken up, from the south, by the strip under the
lanes (41.58 um), the lane row (850.50 um), the lane channel, the SRAM
field (1,960.38 um) and the north band (50.58 um). The lane channel takes
whatever height the outline leaves, 695.52 um at present. The floorplan
stops with an error if it falls under 150 um.

3 Regions
=========

The die is divided into the regions below. The lane channel, the side
regions, the spine, the pin channels and the north band hold standard
cells. The plain channels hold only wires and have no rows.

============== ===================== ===================== ===========================
Region         x                     y                     Contents
============== ===================== ===================== ===========================
Lane row       39.84 to 3,558.72     41.58 to 892.08       four lanes
Under lanes    39.84 to 3,558.72     0 to 41.58            plain: clock, reset, scan
Lane channel   0 to 3,598.56         892.08 to 1,587.60    deal bus, crossbar lane side, collector
West side      0 to 864.96           892.08 to 3,598.56    ingress, distributor
SRAM field     864.96 to 2,733.76    1,587.60 to 3,547.98  16 SRAMs, bank registers
Spine          1,649.44 to 1,949.28  1,587.60 to 3,547.98  crossbar hub, accumulator access
East side      2,733.76 to 3,598.56  892.08 to 3,598.56    IDFT buffers and engine, combiner, egress
North band     0 to 3,598.56         3,547.98 to 3,598.56  port registers
============== ===================== ===================== ===========================

The spine is 299.84 um wide. At 190 um, global routing of the crossbar hub
on the first netlist overflowed by 19,499 tracks, and at 300 um by 9,824,
with the rest of the floorplan unchanged. The side regions gave up the
width.

4 Lane row
==========

The lanes are 849.60 um wide with plain channels of 40.32 um between them
and sit 41.58 um above the core's south edge. Odd lanes are mirrored about
the vertical axis, so that lanes 0 and 1, and lanes 2 and 3, face each
other across their channel. Every lane has its interface pins on its north
edge and its clock, reset and scan pins on its south edge. The lanes are
placed as given below.

========== ============ ===========
Instance   x            Orientation
========== ============ ===========
u_lane0       39.84     R0
u_lane1      929.76     MY
u_lane2    1,819.20     R0
u_lane3    2,709.12     MY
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
0      1,587.60   MX          u_hist_bank0      u_hist_bank1
1      1,878.66   R0          u_hist_bank2      u_hist_bank3
2      2,079.00   MX          u_hist_bank4      u_hist_bank5
3      2,370.06   R0          u_hist_bank6      u_hist_bank7
4      2,574.18   MX          u_acc_bank0       u_acc_bank1
5      2,865.24   R0          u_acc_bank2       u_acc_bank3
6      3,065.58   MX          u_acc_bank4       u_acc_bank5
7      3,356.64   R0          u_acc_bank6       u_acc_bank7
====== ========== =========== ================= =================

The west column spans x 864.96 to 1,649.44 and the east column x 1,949.28
to 2,733.76. Each pin channel is 99.72 um high and holds the request and
capture registers of its four banks. The pairs are 9.00 to 12.78 um apart,
which the keep-outs of section 7 fill.

Signals cross a pin channel east-west on Metal3 and Metal5, whose tracks
are 0.42 um apart. The channel has 237 tracks on each layer, 474 in all,
of which global routing plans with 332 after its 30% reserve. At the spine
end a channel carries about 280 wires for its two banks on that side. Over
a macro only Metal5 is free for signals, so every north-south bus runs in
the spine or a side region. The spine has 624 vertical tracks on each of
Metal2 and Metal4 (0.48 um apart).

The two IDFT buffers of 256 x 32 words sit on the east side, flush with
the core's east edge at x 3,181.92. They face each other across a channel
of 58.88 um (MX at y 1,682.10, R0 at y 1,859.76), level with the pin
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
takes 4 um in every 40 um of Metal5 over a macro. The static drop at the
top is limited to 2% of the supply, since the lane takes 1% of the
specification's 3%.

9 Status
========

The figures of sections 2 to 5 come from the present netlist of the top,
laid out to detailed routing with the abstract and timing views of the
lane flow's first routed run. The static drop of the grid was estimated
only with the layout tool's default activity and every top strap as a
source (0.49% on VDD), and the utilization misses its target of 53%, as
section 2 states.
