.. =====================================================================
.. design_review.rst
.. Faults found in the Capelin-MUD plan
.. =====================================================================

==========================
Capelin-MUD design review
==========================

1 Scope
=======

The plan of Capelin-MUD was reviewed before design work by reviewers who had
no part in it and who had only the requirements and the plan. Each fault
below was shown with a concrete failing case, and the plan was then fixed.
The first review looked for faults in ordinary operation, in limits and mode
changes, and in the budgets, and found R1 to R9. R1 and R2 were found
twice, independently. A second review of the fixed plan found S1 to S3.

2 Faults and fixes
==================

The table below gives each fault with its severity, its fix and the
testbench run (``+test=NAME``) or layout run that covers it. A result is
entered only from a run record.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 18 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - One DMRS symbol cannot separate the pair, since z2 = conj(c) z1 for
       unit-modulus references. After a restart symbol 3 wrote a rank-1
       channel matrix, and the fold left a/(2-a) of the other user's
       channel in steady state (1/3 at k = 1).
     - Symbol 3 holds its terms in history words 4 to 6. Symbol 10 forms
       the pair mean, which is the least-squares estimate, and only the
       pair mean is folded.
     - ``users``: two users with distinct channels against the model at
       every k, including the subframes after restarts
     - ``users`` passed in sign-off run ``capelin-16`` on RTL, the
       synthesized netlist and the final netlist.
   * - R2
     - high
     - A new user pair on the same PRBs folded into the old pair's history.
       At k = 4, 88% of the old channel remained after one subframe, and
       the results were flagged valid.
     - A change of either user restarts the narrowband's history, as a
       change of allocation does.
     - ``users``: users changed and swapped without a change of PRBs, with
       the invalid flags and first valid results checked
     - ``users`` passed in sign-off run ``capelin-16`` on RTL, the
       synthesized netlist and the final netlist.
   * - R3
     - medium
     - Results flagged invalid after reset, computed from random history,
       were accumulated as repetition 1. They reached the decoder unmarked
       and could set the block exponent.
     - An invalid narrowband symbol adds zero (an erasure), and the first
       repetition writes the accumulator instead of adding.
     - ``reset`` and ``resets``: resets over stale SRAM contents, then the
       first block's soft symbols and scale
     - ``reset`` and ``resets`` passed in sign-off run ``capelin-16`` on
       RTL, the synthesized netlist and the final netlist.
   * - R4
     - high
     - A configuration packet inside a block of 4 repetitions changed the
       PRBs and R. The combiner then mixed two pairs in one bank or never
       found the last repetition.
     - Allocation, users and repetition count apply at the narrowband's
       next block boundary, noise level and weight at the next subframe.
       Block parameters travel with the block.
     - ``config``: a packet in every subframe of a block of 4 repetitions,
       and 0 PRBs set in mid-block
     - ``config`` passed in sign-off run ``capelin-16`` on RTL, the
       synthesized netlist and the final netlist.
   * - R5
     - high
     - A reset in mid-symbol lost the subframe framing, because the stream
       had no subframe marker, and the decoder joined a cut block to the
       next one.
     - ``in_first`` marks the first beat of a subframe, and after reset
       the ingress drops beats until one. ``out_first`` marks the first
       beat of a block.
     - ``reset`` and ``resets``: resets of the minimum length at random
       beats in mid-traffic, with the framing checked at both ports
     - ``reset`` and ``resets`` passed in sign-off run ``capelin-16`` on
       RTL, the synthesized netlist and the final netlist.
   * - R6
     - high
     - A narrowband symbol with fewer results than its allocation (a cut
       symbol, or first PRB 3 with 6 PRBs) held an IDFT buffer for ever,
       and two such symbols hung the design.
     - The distributor passes the dealt count to the collector, which
       completes the narrowband symbol at that count and sends it on as
       an erasure. An allocation past PRB 5 is rejected.
     - ``cut``: cut symbols, a cut subframe and a rejected allocation,
       after which traffic resumes
     - ``cut`` passed in sign-off run ``capelin-16`` on RTL, the
       synthesized netlist and the final netlist.
   * - R7
     - high
     - Metal1 rails and Metal5 straps both run east-west, so about 86 of
       the lane's 101 rail pairs had no path to its supply pins.
     - Vertical Metal4 straps at about 50 um pitch join the rails to the
       Metal5 pins, at about 8% of the Metal4 tracks.
     - grid and IR drop checks of the lane's sign-off run, records
       ``runs/lane-03`` and ``runs/lane-05``
     - Grid passed. The static drop of the lane is 0.055% against its
       share of 1%, with 2 um Metal4 straps every 50.4 um (``lane-05``,
       sign-off run ``capelin-16``).
   * - R8
     - high
     - A pin channel of 70 um gave about 220 to 250 usable east-west
       tracks at the spine end, against 280 wires for its two banks.
     - Pin channels of about 100 um, Metal5 drops onto the macros' Metal4
       pin band, and logic moved to the side regions to keep the outline.
     - global and detailed route of the top, records
       ``runs/capelin-01`` to ``runs/capelin-06``
     - About 440 wires, not 280, leave the channel of history pair 0.
       Pin channels of 160 um and a 540 um spine took the global route
       overflow from 17,265 tracks to 3 (capelin-05), and the router left
       no violation (capelin-06b).
   * - R9
     - medium
     - One full-width deal port per lane sent about 910 wires through the
       lane channel between lanes 0 and 1.
     - One shared 64-bit deal bus with a valid and ready per lane, a
       subcarrier in three or four beats, and 64-bit result ports.
     - global and detailed route of the top, record
       ``runs/capelin-03``
     - The router left no violation, and sign-off's routing check
       passed in run ``capelin-16``.
   * - S1
     - high
     - A new user pair lost nine of its twelve data symbols in the first
       repetition, because its first pair mean existed only after
       symbol 10.
     - The front end sends DMRS symbols 3 and 10 ahead of the subframe's
       data symbols, so each data symbol is equalized with its own
       subframe's pair mean. The fence still orders history writes
       before reads.
     - ``users``: every data symbol of the first repetition after a user
       change is valid
     - ``users`` passed in sign-off run ``capelin-16`` on RTL, the
       synthesized netlist and the final netlist.
   * - S2
     - high
     - A configuration packet sent after reset and before the first
       subframe was dropped, because the ingress dropped beats until
       ``in_first``, which marked only subframes.
     - ``in_first`` also marks the first beat of a configuration packet.
       After reset a packet is accepted from such a beat and applies at
       subframe 0, because an idle narrowband takes a new allocation at
       the next subframe.
     - ``config``: a packet right after reset, before the first subframe
     - ``config`` passed in sign-off run ``capelin-16`` on RTL, the
       synthesized netlist and the final netlist.
   * - S3
     - medium
     - The plan did not state whether an allocation ends or repeats after
       its last repetition.
     - An allocation ends after its last repetition unless a packet
       received during the block renews it. An idle narrowband takes a
       new allocation at the next subframe, as a restart.
     - ``repeat`` and ``workload``: back-to-back blocks with and without
       renewal
     - ``repeat`` and ``workload`` passed in sign-off run ``capelin-16`` on
       RTL, the synthesized netlist and the final netlist.

3 Items without a fault
=======================

The review of limits and mode changes showed no fault in scan shift, the
reset synchronizer bypass, the clock gates, bank contention or the mirrored
lane placements. The review of ordinary operation recomputed the rates, the
memory capacities, the IDFT budget, the five-cycle history read and the
fence after DMRS symbols, and found them sound. The review of budgets made
no statement on the SRAM timing or the six-cycle read. Both are left to the
placed timing of the top, first recorded in ``runs/capelin-02``, and to the
``latency`` run.
