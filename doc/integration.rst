.. =====================================================================
.. integration.rst
.. Integration notes for the Capelin-MUD hard macro
.. =====================================================================

=============================
Capelin-MUD integration notes
=============================

1 Design
========

Capelin-MUD is delivered as one hard macro, ``capelin``, that sits between
the front-end FFT and the decoder of the baseband and runs on their clock.
It takes the 192-bit sample stream on its north edge and gives the 64-bit
soft-symbol stream on the same edge, east of the input. Clock, reset and
scan enter on the south edge. The ports and formats are specified in the
Capelin-MUD interface, and the design in the Capelin-MUD specification.

2 Front end
===========

2.1 Stream order
----------------

The front end must send each subframe in the order DMRS symbol 3, DMRS
symbol 10, then the twelve data symbols in time order, as the interface
specifies in section 2.1. Because symbol 10 leaves the FFT after data
symbols 0 to 2 and 4 to 9, the front end must hold those nine symbols until
symbol 10 has been sent. The receiver's output therefore starts about one
subframe later than with an FFT that streams in time order.

The markers must be set as follows:

- ``in_first`` on the first beat of every subframe and on the first beat of
  every configuration packet,
- ``in_last`` on the last beat of every symbol and of every packet,
- ``in_kind`` on every beat, with configuration packets only between
  symbols.

A packet must be sent before the first beat of the subframe from which it is
to apply. A narrowband keeps its allocation for one block only, so a packet
for it must be sent during each block that is to be followed by another. A
beat must stay on the port unchanged until ``in_ready`` takes it, and the
front end must accept that ``in_ready`` is low for as long as the decoder
holds ``out_ready`` low.

After any reset of the receiver the front end should restart at a subframe
or packet boundary, because beats before the first ``in_first`` are dropped.

2.2 Scaling of channel gains
----------------------------

The reference values of both users must be unit modulus at the full scale
of their 16-bit fields, so that the least-squares terms and the channel
history take the scale of the received values. The front end must scale its
output to the range of channel gains and received values that Equalizer
lane, section 1, states. Gains above that range saturate the Gram matrix,
and gains below it lose precision in the inverse. The noise level of a
configuration packet is given in the scale of the Gram matrix.

3 Decoder
=========

A block leaves after its last repetition as user 0's part and then user 1's,
each framed by ``out_first`` and ``out_last``, as the interface specifies in
section 3. ``out_user`` and ``out_scale`` are valid on every beat. A narrowband
symbol that was received incompletely, or without a channel estimate, is
sent as zero soft symbols, which the decoder should treat as an erasure.

The decoder may hold ``out_ready`` low at any time. The backpressure stalls
the receiver and in the end the front end, so the decoder must drain blocks
at least at the average output rate. On a full carrier with R = 1 that is
576 x 12 x 2 / 4 = 3,456 beats per subframe of 120,000 cycles, in bursts of
up to 2 x 12 x 72 / 4 = 432 beats for one block.

A reset cuts the output, and the part that was leaving ends without
``out_last``. The decoder must drop a part that has no ``out_last`` when the
next ``out_first`` arrives.

4 Clock, reset and scan
=======================

The receiver has one clock, ``clk``, which it shares with the front end and
the decoder. It runs at 120 MHz in functional mode and at 25 MHz in scan
shift. The port budgets of the receiver, given in the Capelin-MUD
specification, section 11.2, count from the mean arrival of ``clk`` at the
receiver's port registers. The chip's clock tree must therefore deliver
``clk`` to the macro's pin balanced with the registers of the front end and
the decoder.

``rst_n`` is active low and may come straight from the chip's reset. The
receiver synchronizes its release inside, so no outside synchronizer is
needed. Its minimum length is given in the interface, section 6.2.

The reset acts by level, also on the registers behind a closed clock
gate. An event-driven simulation applies an asynchronous reset only on
its falling edge or on a clock edge while it is low. Where a simulation
starts the receiver's reset synchronizer at 0, as a two-state random
start can, the internal reset never falls, and registers behind a gate
that stays closed through reset keep their start values until their
first load. The receiver reads none of them before that load, so its
outputs are unaffected, but a comparison of register values after reset
will differ. A start with ``rst_n`` high for two clock edges, or with
unknown values, gives the falling edge.

The scan ports are connected as listed below.

============= ===== ========================================================
Port          Width Connection
============= ===== ========================================================
``scan_en``   1     1 while the chains shift, also the clock gates' test
                    enable
``test_mode`` 1     1 in scan test, which bypasses the reset synchronizer
``scan_in``   8     chain inputs from the tester
``scan_out``  8     chain outputs to the tester
============= ===== ========================================================

Every register of both levels is on one of the eight chains. In scan shift
``scan_en`` and ``test_mode`` are held at 1, and the tester drives ``rst_n``
directly.

5 Power
=======

The receiver has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its grid
ends on straps of TopMetal1 and TopMetal2 over the whole core, which are the
macro's supply pins, and the chip's grid must join them on TopMetal2. The
receiver's static IR drop limit of 3% per rail covers the drop inside the
macro, from those straps to the cells. The chip's drop up to the straps is
outside it. The grid is described in Top-level floorplan, section 8.

6 Pins
======

Every signal pin is on Metal2 at the die edge. The pin order is kept in
``flow/capelin/pin_order.txt``, which the layout reads. On the north edge
the input stream's pins come first from the west, ``in_ready`` among them,
in the front end's order, and the output stream's pins follow in the
decoder's order, ``out_ready`` among them. Clock, reset, ``test_mode`` and
``scan_en`` sit on the south edge between lanes 1 and 2, and each lane's
scan inputs and outputs sit below that lane. The front end and the decoder
must place their pins in the same order to keep the wide buses straight.
The groups and their places are given in Top-level floorplan, section 6.

7 Hand-off views
================

``make top`` runs the layout of both levels to the final database and
writes the abstract and the timing views of each level from it, one
session for each corner. After ``make signoff``, ``make handoff
HANDOFF_RUN=NAME`` gathers the views into ``build/handoff/`` (or the folder
that ``HANDOFF_DIR`` names), writes the constraints of each mode, checks
the views and lists every file in ``MANIFEST.csv``. The target fails on a
missing file, on a failed check, when ``HANDOFF_RUN`` is not set, and when
the thread count of either layout is unknown or the two levels were laid
out at different counts (section 7.5).

7.1 Files
---------

The files of the hand-off are listed below, where LEVEL stands for
``capelin`` or ``eq_lane``.

========== ===================================== ===========================
View       Files                                 Use
========== ===================================== ===========================
GDS        ``capelin.gds`` (lanes and SRAMs      chip assembly
           merged), ``eq_lane.gds``
DEF        ``LEVEL.def``                         chip floorplan, base of a
                                                 metal-only change
Netlist    ``LEVEL.v``, as sign-off wrote it     timing with the SPEF, gate
           from each layout, antenna diodes      simulation
           included
SPEF       ``LEVEL_slow_1p08V_125C.spef``,       timing of the netlist
           ``LEVEL_typ_1p20V_25C.spef``,
           ``LEVEL_fast_1p32V_m40C.spef``
LEF        ``LEVEL.lef``                         chip floorplan and routing
Liberty    ``LEVEL_slow.lib``,                   chip timing with the block
           ``LEVEL_typ.lib``,                    as one cell
           ``LEVEL_fast.lib``
SDC        ``LEVEL_func.sdc``,                   timing of the netlist with
           ``LEVEL_shift.sdc``                   its SPEF
Budgets    ``LEVEL_func_budgets.txt``,           port budgets and clock
           ``LEVEL_shift_budgets.txt``           arrival
Pin order  ``pin_order.txt``                     chip floorplan, section 6
Reports    ``reports/``: flat timing of each     review
           mode and corner, IR drop of each
           rail, the sign-off reports, the logs
           of the hand-off checks
Build      ``BUILD.csv``                         rebuild of the layouts
                                                 (section 7.5)
Manifest   ``MANIFEST.csv``                      file list with checksums
========== ===================================== ===========================

Each row of the manifest gives a file's path, its size in bytes, its
SHA-256 checksum, the run named by ``HANDOFF_RUN`` and the commit of the
checkout that ran the target. ``+modified`` follows the commit when
tracked files differed from it. The checksums can be verified in the
hand-off folder with the command below::

    tail -n +2 MANIFEST.csv | awk -F, '{print $3 "  " $1}' | sha256sum -c

The LEF abstracts block every routing layer that the level uses over the
whole outline. The lane has its signal pins on Metal4 and its supply pins
on Metal5. The top has its signal pins on Metal2 and its supply pins on
TopMetal1 and TopMetal2. The GDS carries no metal or active fill.

7.2 Constraints
---------------

The constraints in ``constraints/`` serve the flow and sign-off, and are
not handed off. The lane's file takes its mode from the environment, and
both levels take the mean clock arrival from a procedure of the sign-off
installation. For the hand-off, the timer reads the working file of each
mode on the hand-off netlist with its SPEF at all three corners, with the
clock propagated, and writes the constraints as it holds them. The written
files hold plain SDC commands alone and need no environment variable and
no other file.

Every figure in the written files is resolved. The port delays count from
the clock at one reference pin, the register clock pin whose arrival is
nearest the mean at every corner. A single number could not stand for the
mean, because it moves with the corner (at the top 2.57 ns at slow and
1.11 ns at fast in capelin-22). The budget file of each level and mode
gives the reference pin, the mean arrival and the pin's own arrival at
each corner, and the budgets of every port group. The driving cell
(``sg13g2_buf_4`` of the slow library) and the load of 20 fF are kept, as
sign-off times them. The clock is propagated, so the files apply to the
routed netlist and not to a new layout. The reasons for the case analysis
and for the bound on ``rst_n`` are given in the working files.

The modes of the written files are summarized below.

===================== ======== ==================== ========================
SDC                   Period   Case analysis        Port delays
===================== ======== ==================== ========================
``capelin_func.sdc``  8.333 ns ``test_mode`` = 0    inputs 3.3 ns, outputs
                                                    4.2 ns, minimum 0,
                                                    ``rst_n`` bounded to
                                                    8.333 ns
``capelin_shift.sdc`` 40 ns    ``scan_en`` = 1,     20 ns, minimum 0,
                               ``test_mode`` = 1    ``rst_n`` bounded to
                                                    8.333 ns
``eq_lane_func.sdc``  8.333 ns none                 6.0 ns, minimum 0.1 ns
                                                    at inputs and 0 at
                                                    outputs
``eq_lane_shift.sdc`` 40 ns    ``scan_en`` = 1      24 ns, minimums as in
                                                    func
===================== ======== ==================== ========================

7.3 Corners and models
----------------------

Each view assumes the kit's models of the corner below, and the SPEF
capacitance unit in pF. The SRAMs have Liberty views of their own at all
three corners, and their fast view is characterized at -55 C where the
cells' is at -40 C, as the kit provides them.

====== =================== =================== ==================== ======
Corner Cells               SRAMs               Lane                 SPEF C
====== =================== =================== ==================== ======
slow   ``slow_1p08V_125C`` ``slow_1p08V_125C`` ``eq_lane_slow.lib`` 1.12
typ    ``typ_1p20V_25C``   ``typ_1p20V_25C``   ``eq_lane_typ.lib``  1.00
fast   ``fast_1p32V_m40C`` ``fast_1p32V_m55C`` ``eq_lane_fast.lib`` 0.88
====== =================== =================== ==================== ======

The three SPEF files of a level come from one extraction with the kit's
rules. They differ only in the capacitance unit of their header, so the
slow and fast corners scale every capacitance by 1.12 and 0.88 and keep
the resistance.

The Liberty views of the lane are timing abstracts of its routed layout,
each written in a session of its own corner. They leave out the driving
cell of the constraints, so that the level above counts its own drivers
once. The lane's own tree latency is inside the arcs, and the source
latency is left to the top. The top's views are written in the same way
from the top with the lanes by their Liberty, so they rest on the lane's
abstract.

Figures that rest on an abstract or on the typical corner alone are
estimates. They are listed below, with the figures of capelin-22, beside
the figure that measures the same thing without the abstract, where one
exists.

========================== ========================== =====================
Estimate                   Rests on                   Measured counterpart
========================== ========================== =====================
Setup and hold of the top  the lane's Liberty         flat timing of both
in sign-off and in the     abstract                   netlists in
read check                                            ``reports/``
Arcs of the top's Liberty  the lane's Liberty         none
views                      abstract
Power, 93.5 mW at the top  the typical corner, each   none
and 10.32 mW for each lane lane as the total of its
                           own run
Static IR drop, 0.030% in  the typical power above    none
the lane and 0.209% at the
top
========================== ========================== =====================

In scan shift the case analysis on ``scan_en`` stops at the lane's pins,
because the lane's abstract cannot carry it inside, and the timer warns of
it when it times the top. The top's shift figures are therefore estimates
too, and the flat timing of shift covers the lanes.

7.4 Checks on the hand-off
--------------------------

``make handoff`` runs the checks below on the files of the hand-off
folder. Each writes its log into ``reports/``.

=========== ================================= ============================
Check       What it shows                     Fails on
=========== ================================= ============================
GDS         ``capelin.gds`` has the one top   another top cell, a count
            cell ``capelin``, each block is   that differs from the
            placed as often as ``capelin.v``  netlist, a layer on which a
            instantiates it (4 lanes, 16 and  block differs, an empty cell
            2 SRAMs), and each block, taken   placed in the top
            flat, equals its own GDS on every
            layer (``eq_lane.gds`` and the
            kit's SRAMs)
SDC written the timer reads the working file  a missing file, no clock, a
            of the mode and writes it         port delay or bound that the
            resolved, with the budget file    script does not understand
Read        a fresh session loads only the    any warning or error of the
            hand-off netlist, its SPEF, the   read, with its line, a
            lane's Liberty and the kit's, and missing file, a read that
            reads each written SDC            stops early, no clock
=========== ================================= ============================

The read check also prints the worst setup and hold slack over the three
corners, for comparison with sign-off. In capelin-22 these equaled
sign-off's figures within 1 ps at both levels and in both modes (run
record capelin-22, section 9; the
top's are estimates, section 7.3). The check was seen to fail on a written
file with a line that names a port which does not exist, and reported it
at that line. The read check runs in the timer of the flow, and the same
script passed in the open OpenSTA on the lane's functional file and the
top's shift file.

Cells of the same name in several merged files become one cell in the
top's GDS, which then holds the shapes of each copy. This is the case for
the kit's cells inside the lane's GDS and for the sub-cells that both SRAM
types share, and is harmless. The GDS check compares the merged geometry
of each layer, so a shape that other shapes cover, and text labels, are
not compared.

The hand-off itself gets no DRC or LVS run, because sign-off ran both on
the same GDS (section 8). Sign-off's DRC and LVS of the top take the SRAMs
as the kit's black boxes, and the lane as checked in its own sign-off. The
kit's density rules were not run, because the GDS carries no fill, and the
chip's fill must meet them over the receiver too. The kit's extra DRC
rules are left out of the top's sign-off on a die of this size. They pass
on the lane's GDS in its own sign-off, and passed alone on the top's GDS
of both releases (run record drc-01).

7.5 Layout thread count
-----------------------

The layout repeats exactly at a fixed thread count (run capelin-23 rebuilt
capelin-22 byte for byte at 8 threads). Release 1.1 also came out the same
at 4 and at 1 thread (run record base-01), but the flow does not promise
this for another commit, so a routed database is rebuilt at the thread
count of its release build. The hand-off therefore holds the DEF of both
levels and ``BUILD.csv``, which gives each level's layout thread count and
the commit of the checkout that gathered the hand-off. The final stage
writes the count into the level's build folder. A call that rebuilds no
stage keeps the count, and one that rebuilds only some stages at another
count records ``mixed``, on which the hand-off fails.

7.6 Metal-only changes
----------------------

From release 1.2 both levels carry spare cells in their base layers
(Capelin-MUD specification, section 8.4): 48 clusters at the top and 20
in each lane, each of four AND2, two each of NAND2, NOR2 and inverter,
one each of OR2, MUX2, XOR2, AOI21 and OAI21, a ``sg13g2_buf_8`` and two
antenna diodes, with every input tied low by the cluster's own tie cells
and every output open; one cluster in four also holds a scan flip-flop on
the clock, the scan enable, a chain and a reset. The hand-off lists every
spare in ``capelin/capelin_spares.tsv`` and ``eq_lane/eq_lane_spares.tsv``:
cluster, instance, cell, place, state (free, used or tie) and the net on
each pin. A gate is free while its inputs are on its cluster's ties and its
output is open. The clusters are drawn in ``doc/capelin_spares.png``. In
releases 1.2.2 and 1.2.3 every spare is free, and each SRAM has two
free AND2 gates within the 130 um of its ``A_MEN`` pin inside which a
control pin keeps its slew (specification, section 8.5).

Release 1.2.1 was made this way on the routed top of release 1.2. Its
stage ``flow/eco/sram_enable.tcl`` finds its nets and free spares by
query, cuts the ties, connects the pins, removes the wires of the nets
whose pins changed, routes them again incrementally and then in detail,
and mends an antenna of the change with a free diode of the same cluster.
It used the 36 AND2 gates of the nine pin-channel clusters, and no cell was
added, removed, moved or resized. The base was rebuilt from commit
``48fcadd`` at 8 threads and compared with the release build by the
SHA-256 sums of its DEF and netlists in ``flow/eco/base.sha256``, the
commit and thread count standing in ``flow/eco/base.mk``. These files run
with the Makefile of commit ``47960f2`` (``make eco-base``, then ``make
top``). From release 1.2.2 on, both levels are built from the RTL, and
the build and CI read nothing in ``flow/eco/``.

The checks that prove such a change are sign-off's, on the changed top:
the frozen check against the rebuilt base's DEF, keeping ports,
placement, base layers, pins, pin order, outline and the clock tree's
cells and sinks; equivalence against the netlist resynthesised from the
changed RTL; gate simulation from random starts; timing, slew and
antennas, signed off again because wires can move; and, of the project's
own, the stricter antenna reading of the GDS, the latency runs on the
changed netlist, the SRAM control pin check and the enable duty run.

8 Sign-off status
=================

Both levels are signed off in release 1.2.3 and in the releases before
it. ``make signoff`` in a clean checkout of commit ``ddecce7`` (release
1.2.3, run capelin-31) laid both levels out from the RTL and gave SIGNOFF
PASS for ``eq_lane`` and for ``capelin``, with every one of the project's
own checks passing, and the release runs passed at both levels. Release
1.2.2 (commit ``ea74766``, run capelin-30) has the same lane and the same
top but for four clock inverters of the routed top. Release 1.2.1
(commit ``47960f2``, run capelin-28) was signed off on its metal-only
change with the frozen check against release 1.2, and release 1.2
(commit ``48fcadd``, run capelin-27), release 1.1 (commit ``2c4f6c4``,
run capelin-22) and release 1.0 (commit ``6ca1a8d``, run capelin-21)
from their own RTL. The release runs of each are given in its run
record. In release 1.2.3 the lane's registers are clocked 1.28 ns after
its clock pin at the slow corner (1.35 ns in release 1.2), which its
Liberty views carry, and the top clocks each lane pin one buffer later
to keep the lane port budgets. After the top's routed repair, four
inverters of two gated clock branches are one size up, which brings the
top's register skew to 0.366 ns without derates at the slow corner, and
fourteen request outputs of lane 0 keep their hold budget with a delay
cell each. The flat timing of both levels together has positive setup
slack at the slow corner and positive hold slack at the slow and fast
corners in both modes, and every lane pin keeps its budgets in all four
placements (Lane port budgets, section 6). Flat timing was not run at
the typical corner. The open items stand in the README, the pending
list holds the top's register clock skew against the target of 0.3 ns,
and the figures and their runs are in the run records.
