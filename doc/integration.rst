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
session for each corner. After ``make signoff``, ``make handoff`` gathers
the views below into ``build/handoff/``, with a list of their checksums.

========= ============================================ =====
View      Files                                        Level
========= ============================================ =====
GDS       ``capelin.gds`` (lanes and SRAMs merged),    both
          ``eq_lane.gds``
DEF       ``capelin.def``                              top
Netlist   ``capelin.v``, ``eq_lane.v``, as sign-off    both
          wrote them from each layout
SPEF      one file for each of the slow, typical and   both
          fast corners, from sign-off's extraction
LEF       ``capelin.lef``, ``eq_lane.lef``             both
Liberty   ``_slow``, ``_typ`` and ``_fast`` views      both
SDC       ``capelin_func.sdc``, ``capelin_shift.sdc``, both
          ``eq_lane.sdc``
Pin order ``pin_order.txt`` of each level              both
Reports   flat timing, IR drop of each rail, the       both
          sign-off reports
========= ============================================ =====

The timing views are written without the driving cell of the
constraints, so that the chip level counts its own drivers once.

The GDS carries no metal or active fill. The kit's density rules were
therefore not run on it, and the chip's fill must meet them over the
receiver too. The kit's main and extra DRC rules pass on the GDS as
handed off.

8 Sign-off status
=================

The lane is signed off, and the top has passed every check of sign-off
but the goal ``bench_hist_latency``, which sign-off's testbench cannot
measure and the project's latency run covers. A release run of both
levels ends in SIGNOFF FAIL at the top for that goal alone, since a
release allows no open item. The flat timing of both
levels together passes in both modes at every corner. The figures and
their runs are kept in the run records and in the README.
