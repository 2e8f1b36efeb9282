.. =====================================================================
.. runs.rst
.. Run table of both levels
.. =====================================================================

================
Capelin-MUD runs
================

1 Run table
===========

Each row is one run of the flow. Setup is the worst slack at the slow
corner and hold the worst at either corner, in ns, with estimated wires up
to global route and extracted parasitics after routing. Overflow is the
global route's count of tracks short, and DRC the router's violations.
Area is the standard-cell area in um2. From capelin-21 on it leaves out
the antenna diodes, which sign-off's cell area counts (889,323 um2 for
capelin-21 and 823,885 um2 for capelin-22, in their run records). A run
that decided something has a record of its own.

=========== ======= ======== ======== ====== ====== ======== ===== ======== ===========
Run         Level   Stage    Setup    TNS    Hold   Overflow DRC   Area     Record
=========== ======= ======== ======== ====== ====== ======== ===== ======== ===========
lane-01     eq_lane placed   +0.732   0      +0.125 --       --    499,659  lane-01
lane-02     eq_lane final    +0.670   0      +0.078 --       0     542,682  lane-02
lane-03     eq_lane final    +0.258   0      +0.090 1        0     468,620  lane-03
lane-04     eq_lane final    +0.872   0      +0.117 3        0     411,676  lane-04
lane-05a    eq_lane final    +1.032   0      +0.111 2        0     410,766  lane-05
lane-05b    eq_lane final    +0.639   0      +0.092 --       0     408,198  lane-05
lane-05c    eq_lane final    +0.545   0      +0.093 1        0     411,165  lane-05
lane-06     eq_lane final    +1.064   0      +0.112 2        0     410,780  lane-06
capelin-01a capelin grt      -0.128   -0.128 +0.081 19,499   --    706,021  capelin-01
capelin-01b capelin grt      +0.126   0      +0.070 10,305   --    711,831  capelin-01
capelin-02a capelin routed   -0.020   -0.020 +0.050 10,159   1     732,818  capelin-02
capelin-02b capelin routed   +0.169   0      +0.045 14,822   0     726,967  capelin-02
capelin-03  capelin routed   +0.090   0      0.000  10,327   0     973,912  capelin-03
lane-07     eq_lane final    +0.507   0      +0.093 3        0     408,079  lane-07
capelin-05a capelin grt      +0.161   0      +0.100 17,265   --    --       capelin-05
capelin-05b capelin grt      -0.016   -0.016 +0.100 9,626    --    --       capelin-05
capelin-05c capelin grt      +0.273   0      +0.100 1,947    --    --       capelin-05
capelin-05d capelin grt      -0.005   -0.005 +0.100 956      --    --       capelin-05
capelin-05e capelin grt      +0.007   0      +0.100 311      --    --       capelin-05
capelin-05f capelin grt      +0.236   0      +0.100 103      --    --       capelin-05
capelin-05g capelin grt      +0.172   0      +0.101 32       --    --       capelin-05
capelin-05h capelin grt      +0.118   0      +0.102 7        --    --       capelin-05
capelin-05i capelin grt      -0.008   -0.008 +0.100 4        --    --       capelin-05
capelin-06a capelin routed   -0.122   --     met    4        0     951,362  capelin-06
capelin-06b capelin routed   -0.026   -0.026 +0.037 3        0     952,812  capelin-06
capelin-06c capelin routed   -0.067   -0.153 +0.092 11       0     970,713  capelin-06
capelin-07  capelin routed   -0.026   -0.026 +0.095 --       --    955,104  capelin-07
capelin-08  capelin routed   -0.036   -0.041 +0.092 --       --    971,161  capelin-07
capelin-09  capelin routed   -0.007   -0.007 +0.095 --       --    965,658  capelin-07
capelin-10  capelin routed   -0.055   -0.055 +0.096 --       --    967,783  capelin-07
capelin-11  capelin routed   +0.158   0      +0.096 4        0     967,975  capelin-07
capelin-12  capelin signoff  +0.158   0      +0.096 4        0     967,975  capelin-12
capelin-13  capelin signoff  +0.216   0      +0.097 137      0     856,351  capelin-13
capelin-14  capelin signoff  +0.216   0      +0.097 137      0     856,351  capelin-14
capelin-15  capelin release  +0.216   0      +0.097 137      0     856,351  capelin-15
capelin-16  capelin signoff  +0.216   0      +0.097 137      0     856,351  capelin-16
capelin-17  capelin signoff  +0.216   0      +0.097 137      0     856,351  capelin-17
route-01    capelin grt      +0.289   0      --     2        --    --       route-01
capelin-18  capelin signoff  +0.202   0      +0.089 2        0     876,448  capelin-18
capelin-19  capelin release  +0.194   0      +0.092 2        0     867,940  capelin-19
capelin-20  capelin signoff  +0.570   0      +0.092 3        0     879,042  capelin-20
capelin-21  capelin release  +0.552   0      +0.111 0        0     882,078  capelin-21
margin-01a  eq_lane final    +0.268   0      +0.099 7        0     414,032  margin-01
margin-01b  capelin final    +0.403   0      +0.079 0        0     860,296  margin-01
gating-01a  eq_lane final    +0.233   0      +0.090 --       --    394,761  gating-01
gating-01b  capelin final    +0.679   0      +0.074 94       --    804,251  gating-01
gating-01c  capelin final    +0.620   0      +0.089 1        --    823,482  gating-01
gating-01d  capelin final    +0.678   0      +0.098 0        --    819,784  gating-01
gating-01e  capelin final    +0.650   0      +0.094 0        --    816,123  gating-01
gating-01f  eq_lane final    +0.166   0      +0.093 --       --    --       gating-01
gating-01g  capelin final    +0.338   0      --     101      --    --       gating-01
gating-01h  capelin final    +0.515   0      --     0        --    --       gating-01
gating-01i  capelin final    +0.703   0      --     0        --    --       gating-01
gating-01j  capelin final    +0.669   0      --     1        --    --       gating-01
gating-01k  capelin final    +0.652   0      --     0        --    --       gating-01
gating-01l  capelin signoff  --       --     --     --       --    --       gating-01
capelin-22  capelin release  +0.526   0      +0.082 0        0     816,738  capelin-22
capelin-23  capelin signoff  +0.526   0      +0.082 0        0     816,738  capelin-23
bench-05    capelin rtl      --       --     --     --       --    --       bench-05
bench-06    capelin rtl      --       --     --     --       --    --       bench-06
base-01     capelin final    +0.615   0      +0.095 --       --    816,738  base-01
capelin-24  capelin signoff  +0.535   0      +0.104 1        --    828,878  capelin-24
capelin-25  capelin signoff  +0.302   0      +0.094 1        0     828,923  capelin-25
capelin-26  capelin signoff  +0.302   0      +0.094 --       0     828,923  capelin-26
capelin-27  capelin release  +0.423   0      +0.092 0        0     827,423  capelin-27
capelin-28  capelin release  +0.423   0      +0.092 --       0     827,423  capelin-28
capelin-29  capelin signoff  +0.575   0      +0.084 0        0     828,096  capelin-29
capelin-30  capelin release  +0.575   0      +0.084 0        0     828,299  capelin-30
capelin-31  capelin release  +0.575   0      +0.084 0        0     828,326  capelin-31
=========== ======= ======== ======== ====== ====== ======== ===== ======== ===========

The lane RTL changed between these runs, so their cell counts differ.
Setup and hold of lane-03, lane-04, lane-05c and lane-06 are sign-off
figures, and the other lane rows the flow's own. The three lane-05 runs
share one netlist and differ only in the Metal4 straps of the grid. The
capelin-01 runs used an abstract of the lane at its planned size and
assumed timing, so their slacks are estimates. The capelin-05 runs share
one top netlist. Run capelin-05a had the lane before tie sharing (a die
of 816.00 x 884.52 um) and a core of 3,463.20 x 3,390.66 um, and the
others the lane of lane-07 and the outline of capelin-04. They differ in
the widths of the spine and the pin channels, the global route reserve
and the placement density. Their hold is the flow's, with
a margin of 0.1 ns, at either corner. Setup and hold of the capelin-06
runs are sign-off figures, and the TNS of capelin-06a was not read.
The runs capelin-07 to capelin-12 share the netlist of capelin-06, and
capelin-13 has the reworked IDFT. The setup and hold of capelin-07 to 13
are sign-off figures. The overflow and router figures of capelin-07 to
capelin-10 were not kept. The row route-01 is the kept layout of that
record at global route, with the flow's setup slack after its repairs,
and the record lists the layouts tried before it. Capelin-18 to
capelin-21 give sign-off figures, and the overflow of the final global
route after the repairs. Capelin-20 has the SRAM clock fix of its record,
and capelin-21 the thinned rail stacks of run record route-01, section 6,
and is the run of release 1.0. The margin-01 rows have the repair margins
measured against sign-off, with the setup and hold of sign-off's timing
check alone. The gating-01 rows are layouts of the gated netlists of
release 1.1 with the flow's own timing: the lane, the top at a placement
density of 0.35 and of 0.30, with the rail stacks thinned over the SRAM
field, and with the SRAM ties, the deal bus repeaters and the tighter tree
bound. Row gating-01e is the layout of commit ``7ecc93a`` that failed the
pin-by-pin lane budgets. Rows gating-01f to gating-01k are the other
layouts of that record's tables: the lane with the repair margins of
1.0, the top at a density of 0.35 with the margins of 1.0 and at 0.27,
with the tree bound of 0.2 ns alone, with the SRAM branch drivers sized
to their arrival, and with the ties and repeaters under the bound of
0.3 ns. Their cell area was not read. Row gating-01l is the clean run of
commit ``7ecc93a``, which was stopped once the lane's gate simulation had
failed, so it has no figures. The overflow of the gating-01 rows is the
count of gcell edges over capacity after the final global route. Capelin-22 gives sign-off figures and is the run of
release 1.1. Capelin-23 repeats its build at a later commit.

Row base-01 gives the flow's own figures of release 1.1 rebuilt by ``make
eco-base`` at 8, 4 and 1 threads, which came out byte for byte the same
as capelin-22. Capelin-24 to capelin-28 are the runs of releases 1.2 and
1.2.1. Capelin-24 gives the flow's own figures, since its top sign-off
was stopped after its capacitance failure; capelin-25 to capelin-28 give
sign-off figures. Capelin-26 and capelin-28 are metal-only changes on the
routed tops of capelin-25 and capelin-27, whose global route they keep
but for the changed nets, so they have no overflow of their own and the
area of their base. Capelin-27 is the run of release 1.2 and capelin-28
that of release 1.2.1. Capelin-29, the first candidate of release 1.2.2,
builds both levels from the RTL again and gives sign-off figures.
Capelin-30 is the run of release 1.2.2, whose top adds fourteen delay
cells after the routed repair to the layout of capelin-29.
Capelin-31 is the run of release 1.2.3, whose top also takes four clock
inverters one size up after the routed repair.

The rows bench-05 and bench-06 are runs of sign-off's function checks on
the RTL of release 1.1 with a new case and a new extra bench, so they have
no timing or layout figures. Run
records bench-01 to bench-04 describe such runs of their time and have no
rows. Run record synth-01 compares synthesis settings of the top on the
frozen RTL, with no layout, and has no row here. Run records power-01,
power-02, drc-01 and margin-02 analyse the builds of capelin-21 and
capelin-22, run record pins-01 that of capelin-22, and margin-03 that of
capelin-27; none has a row of its own. Run record power-03 is a duty run
and function check of the SRAM wrappers of release 1.2.1 on RTL, with no
layout.
