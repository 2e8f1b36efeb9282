.. =====================================================================
.. route-01.rst
.. Global route overflow of the top at the channel mouths
.. =====================================================================

=========================================================
route-01: global route overflow of the top
=========================================================

1 Observation
=============

From run capelin-13 to capelin-17 the top left global routing with 137
tracks over the capacity that it plans with, on 136 gcell edges, which the
detailed router then cleared. The first layout of the fixed netlist of run
record rate-01 left 327 tracks on 233 edges. Every edge over capacity had
free tracks, so the overflow lay in the 10% reserve that global routing
keeps for the detailed router. The tightest area of capelin-17 was 118% of
what detailed routing can fill.

2 Where it was
==============

The congestion report of capelin-17 was summed over squares of 100 um,
given below by their south-west corner in the top's coordinates. Nearly
all of it lay at the east end of the pin channel between history rows 0
and 1, where the channel's buses turn into the spine, and in the spine
level with that channel.

================================ ========================= ========== ==========
Square (um)                      Place                     capelin-17 capelin-19
================================ ========================= ========== ==========
1,400 to 1,500, 1,200 to 1,300   channel mouth, row 0      39         0
1,400 to 1,500, 1,300 to 1,400   channel mouth, row 1      37         0
1,400 to 1,500, 1,400 to 1,500   bank 2's edge             2          0
1,500 to 1,600, 1,200 to 1,300   spine                     22         0
1,500 to 1,600, 1,400 to 1,500   spine                     1          0
1,600 to 1,700, 1,200 to 1,300   spine, crossbar hub       32         0
1,700 to 1,800, 1,200 to 1,300   spine, crossbar hub       1          0
1,800 to 1,900, 1,300 to 1,400   spine                     3          0
2,000 to 2,200, 900 to 1,100     lane channel under the    0          2
                                 east column
total                                                      137        2
================================ ========================= ========== ==========

The nets at the mouth were the read data of banks 0 and 2
(``u_hist_bank0.rsp_data``, ``u_hist_bank2.rsp_data``), the crossbar's
write data (``u_xbar.ingress_wdata``) and the unnamed nets of the banks'
request selection. The placer had put part of that selection and the
banks' registers in the last 100 um of the channel, so their own wires
joined the buses at the busiest gcells of the die. In the spine, the
vertical capacity of the gcells beside each TopMetal1 strap was 10 to 14
tracks against 26 elsewhere, because the rails' via stacks to the straps
were 4 um wide on every layer from Metal2 to Metal5.

3 Fixes
=======

Each fix below was judged at global route, in the order tried and on the
netlists of the time, with the overflow after the repairs of the global
route stage.

================================================= =========
Layout                                            Overflow
================================================= =========
fixed netlist, no change                          327
soft blockage over the last 60 um of every pin    44
channel at the spine
the same, 120 um                                  30
density limit of 50% over the lower spine         failed
spine of 600 um, 100 um mouths                    9
spine of 600 um, 100 um mouths, rail stacks two   2
cuts wide
the same, and a cell-free band 60 um into the     9
spine
the same, spine of 660 um                         24
the same, north band of 30 um                     5
================================================= =========

The density limit over the lower spine pushed the crossbar's cells into
the pin channels and failed global routing with real overflow, so it was
dropped. The layout keeps the soft blockages over the mouths, the spine of
600 um and the rail stacks of two cuts. The soft blockage leaves room for
repair buffers. The narrower stacks gave Metal2 and Metal4 about a tenth
more tracks (1,453,174 against 1,323,265 on Metal2). The top's static
IR drop rose from 0.088% in capelin-17 to 0.125% in capelin-19, within
its share of 2%. After the repairs the whole top
is now routed globally once more, so that detailed routing follows a plan
of the repaired netlist, and that route is the one reported. A hundred
passes of that route in place of thirty changed nothing.

4 Effect
========

The figures of capelin-17 and of capelin-19, which has these fixes, the
lane budgets of Lane port budgets, section 1, and the routed repair of
run record capelin-18, section 2, are given below. Capelin-19's map in
section 2 is that of the final global route.

=========================================== ============== ==============
Figure                                      capelin-17     capelin-19
=========================================== ============== ==============
overflow, first global route                137 tracks     3 tracks
overflow, after the repairs                 149 tracks     2 tracks
tightest area                               118%           117%
wire length, first global route             7,546,734 um   7,396,680 um
repair buffers at global route              344 + 48       318 + 485
flow setup slack after global route repair  +0.281 ns      +0.449 ns
flow setup slack, final                     +0.368 ns      +0.508 ns
sign-off setup slack                        +0.216 ns      +0.194 ns
detailed route violations                   0              0
=========================================== ============== ==============

The tracks left move between layouts of nearly the same netlist. In
capelin-18 two lay in the spine level with the first history pin
channel, where the read buses of the eight history banks meet the
crossbar's selection for the four lanes, and in capelin-19 two lie in the
lane channel under the east column's south-west corner, where the
crossbar's lane side turns east towards lanes 2 and 3 and the collector.
The different attempts of section 3 (the mouths, the wider spine with
narrower stacks, and the final route) did not remove them, and the
detailed router cleared them. Sections 5 and 6 find their cause in the
rails' via stacks and remove them.

5 The lane channel in capelin-20
================================

The layout of run capelin-20 (commit ``47bdad3``), whose clock tree is
fixed as that run's record says, left the final global route with 3
tracks over capacity on 3 gcell edges, all in the lane channel just east
of the spine: at x = 2,088.0 and 2,116.8 um, y = 957.6 to 1,029.6 um.
Both x positions are TopMetal1 strap columns (2,095 and 2,125 um), where
each rail's via stack takes a track of Metal3 and two of Metal5 in every
gcell, the Metal5 pad of the top via being 0.62 um tall. Those edges offer
26 to 28 tracks against about 30 elsewhere in the channel.

The global route's guides on Metal3 and Metal5 were counted where they
cross vertical lines through the channel's 22 gcell rows (y = 896 to
1,051 um). The flow peaks just east of the spine::

    x (um)    1,497.6  1,800.0  1,994.4  2,044.8  2,095.2  2,124.0  2,160.0  2,296.8  2,498.4  2,793.6
    tracks        271      279      458      550      554      559      520      420      345      262

At x = 2,124 um the 21 rows above the lowest carry 23 to 28 tracks each,
so the whole line is at its capacity and no detour exists within the
channel. The 515 nets that cross it were traced, through buffers and
logic, back to the registers or lane pins that drive them and on to the
registers or lane pins that they reach. 259 carry history requests and
responses between the crossbar hub in the spine and lanes 2 and 3, 73 the
results of lanes 2 and 3 to the collector, about 80 the collector's own
lane selection, which the placer puts in the channel between the lanes,
and 70 the deal bus from the distributor on the west side to lanes 2 and
3. ``u_lane3/res_data[0]``, for instance, reaches
``u_collect.hold_data[0]`` at x = 1,993 um through a repair buffer at
x = 2,912 um. Placing the collector's selection east of the line would
swap the results of lanes 2 and 3 for those of lanes 0 to 2 on the
crossing, so no placement of it lowers the flow. The channel's height of
155 um is what the frozen outline leaves (Capelin-MUD floorplan, section
2); the attempt of section 3 that gave the channel 20 um more, with a
north band of 30 um, still left 5 tracks. The tracks lost to the rails' via
stacks at the strap columns were what remained to win.

6 Rail stacks in the channel
============================

Commit ``237bc9a`` leaves out every second rail via stack in the channel
between the lane row and the lowest SRAMs (Capelin-MUD floorplan, section
8): each rail keeps the stack at every second strap of its net, and
neighbouring rails take turns. Run capelin-21 laid out the netlists of
capelin-20 with this grid and with the SRAM clock fix of its own record.
The congestion map, summed over squares of 100 um as in section 2, and the
figures of the global route stage were:

================================ ========================= ========== ==========
Square (um)                      Place                     capelin-20 capelin-21
================================ ========================= ========== ==========
2,000 to 2,100, 1,000 to 1,100   lane channel, by spine    1          0
2,100 to 2,200, 900 to 1,000     lane channel, by spine    2          0
total                                                      3          0
================================ ========================= ========== ==========

=========================================== ============== ==============
Figure                                      capelin-20     capelin-21
=========================================== ============== ==============
overflow, first global route                3 tracks       0 tracks
overflow, final global route                3 tracks       0 tracks
tightest area, final global route           116%           115%
wire length, final global route             7,450,325 um   7,460,182 um
repair buffers at global route, design      288            298
rules
cells resized for setup at global route     819            1,498
hold buffers at global route                23             362
flow setup slack after global route repair  +0.843 ns      +0.618 ns
flow setup slack, final                     +0.700 ns      +0.658 ns
sign-off setup slack                        +0.570 ns      +0.552 ns
flow static IR drop estimate, VDD           0.34%          0.37%
sign-off static IR drop                     0.159%         0.117%
detailed route violations                   0              0
=========================================== ============== ==============

Detailed routing therefore starts from a global route with no overflow.
The rails of the channel lost half their stacks, and the static drop stays
far inside the top's share of 2%. The placement and the clock tree were
built anew on the changed grid, and the hold repair at global route found
116 endpoints short of its margin of 0.1 ns (94 in capelin-20), most of
them scan and SRAM data inputs, which took 362 buffers.

7 Not run
=========

The IR drop and the sign-off figures of each step in section 3 were not
taken, only those of the layout kept. The congestion of the layouts with a
wider spine was read at global route only.
