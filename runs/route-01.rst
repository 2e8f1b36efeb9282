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
narrower stacks, and the final route) did not remove them, so the
overflow stands in the pending list with its figure. The detailed router
clears it.

5 Not run
=========

The IR drop and the sign-off figures of each step in section 3 were not
taken, only those of the layout kept. The congestion of the layouts with a
wider spine was read at global route only.
