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
The power plan of release 1.1 (clock gating, SRAM enables, tie cells,
repair margins and deal bus repeaters) was reviewed once in the same way,
in ordinary operation, at resets, scan and mode changes and against the
budgets, and found P1 to P5. The plan of releases 1.2 and 1.2.1 (spare
cells, and the SRAM enable change made in metal alone) was reviewed once in
the same way and found five faults, which section 3 lists as S1 to S5 of
that review; they are distinct from S1 to S3 of the second review above.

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
     - grid and IR drop checks of the lane's sign-off run, run records
       lane-03 and lane-05
     - Grid passed. The static drop of the lane is 0.055% against its
       share of 1%, with 2 um Metal4 straps every 50.4 um (``lane-05``,
       sign-off run ``capelin-16``).
   * - R8
     - high
     - A pin channel of 70 um gave about 220 to 250 usable east-west
       tracks at the spine end, against 280 wires for its two banks.
     - Pin channels of about 100 um, Metal5 drops onto the macros' Metal4
       pin band, and logic moved to the side regions to keep the outline.
     - global and detailed route of the top, run records
       capelin-01 to capelin-06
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
     - global and detailed route of the top, run record
       capelin-03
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
   * - P1
     - high
     - Gated registers reach their clock later by the gate's delay and
       sub-tree (about 0.4 ns) while valid bits stay ungated, so at a lane
       port ``hrsp_valid`` and ``hrsp_data`` are captured 0.4 ns apart, more
       than the 250 ps uncertainty. Shift-mode hold at the fast corner and
       the top's output paths lose the same.
     - Each gate takes its clock earlier by its delay and its sub-tree's
       insertion, so gated and ungated registers arrive together and the
       mean arrival, the budgets and the port skew stand.
     - Clock report with gated and ungated arrivals apart at both levels
       and corners, pin-by-pin lane budgets in all four placements,
       shift-mode hold at the fast corner and the top's output port slack
     - In run ``capelin-22`` gated and ungated registers arrived within
       0.03 ns of each other at both levels and corners (top 2.697 and
       2.707 ns slow, 1.161 and 1.166 ns fast; lane 1.478 and 1.448 ns,
       0.603 and 0.589 ns). Every lane pin kept its budgets in all four
       placements (tightest 0.495 ns in setup, 0.017 ns in hold),
       shift-mode hold was +0.082 ns at the fast corner, and the top's
       output ports kept +1.343 ns of setup at the slow corner and
       +0.231 ns of hold at the fast one (+1.811 and +0.188 ns in release
       1.0). The port skew was 0.183 ns at the top and 0.080 ns in the
       lane (0.196 and 0.075 ns in release 1.0). The top's mean arrival
       moved from 2.688 to 2.701 ns. The lane's own mean moved from 1.231
       to 1.474 ns, because each gate adds a stage, and the top clocks
       the lanes earlier by about as much, so the budgets, which count
       from it, stand.
   * - P2
     - medium
     - A gate on the valid of a register with no enable of its own (the
       history read capture) adds a mutant that holds the gate open, which
       no test can catch.
     - Only groups that already load on an enable are gated. Registers
       with no enable, valid and handshake bits stay ungated.
     - The list of gated groups (Capelin-MUD specification, section 3.4),
       and mutants and coverage at both levels against the bars
     - The list stands in the specification, section 3.4. The history
       banks' captures at the top have no enable and stay ungated. The
       lane's history response register loaded on ``hrsp_valid`` in
       release 1.0, so it is gated, and holding its gate open changes no
       output of any bench. In run ``capelin-22`` mutants stood at 93%
       (95% of control) at both levels, as in release 1.0. Coverage of
       lines and branches was 99.0 and 98.9% in the lane, against 99.0
       and 99.0% in release 1.0, and 99.5 and 99.2% at the top, against
       99.4 and 99.2%.
   * - P3
     - low
     - The SRAM clock lead was measured against the capture registers
       only. With gated request registers the macro's inputs (up to
       1.05 ns of hold) keep less than planned.
     - The lead is measured against both the request and the capture
       registers, through their gates.
     - Hold at the SRAM inputs at the fast corner in sign-off, and the SRAM
       clock pins against both register groups in the clock report
     - In run ``capelin-22`` the worst hold at an SRAM input was +0.082 ns
       (``u_hist_bank1.request_wdata[10]``, fast corner), and the SRAM
       clocks led their request registers by 0.991 to 1.109 ns and their
       capture registers by 0.961 to 1.044 ns at the slow corner.
   * - P4
     - low
     - The plan said the tree above a gate toggles only with its enable.
       Only the sub-tree below it does, and about 10 mW of the top's
       16.8 mW tree is trunk that keeps toggling.
     - Tree savings are counted from the sub-trees only.
     - Power records with the tree split into trunk and gated sub-trees,
       before and after
     - In run record power-02, section 4, the top's trunk drew 10.17 mW
       and its gated sub-trees 0.73 mW, together 10.91 mW against
       17.31 mW in release 1.0 (17.34 and 11.12 mW with the gates). The
       leaves of gated registers moved from the trunk into the sub-trees,
       so only the sum compares across the releases. A lane's tree fell
       from 3.18 to 1.93 mW.
   * - P5
     - low
     - The plan's figures disagreed: 13.496 M/s against a 12 M/s peak from
       40-cycle lanes, and 8,482 top registers against 7,405.
     - The lane rate as built (33 cycles, about 14.5 M/s peak) is stated,
       and the 8,482 had counted 1,077 hold delay cells, now listed apart.
     - The power record, which states the netlist its figures come from
     - Run record power-01 names the netlists of run ``capelin-21`` and
       counts the 1,077 hold delay cells apart from the 7,405 registers.

3 Spare cells and the metal-only change
=======================================

The table below gives the faults of the plan of releases 1.2 and 1.2.1
in the form of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 18 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - S1
     - high
     - About 15 spare flip-flops at the top and 6 or 7 in each lane, with
       every input tied, clock and scan enable included, and off the
       chains. Sign-off's constraint check sees unclocked registers and
       unconstrained data pins, and the project's scan checks report
       scan flip-flops on no chain and with their scan enable off
       ``scan_en``.
     - A spare flip-flop is on a chain, clocked from the tree, with its
       scan enable on ``scan_en`` and only its data input tied. Clusters
       are placed before stitching and the clock tree. Spare flip-flops
       are not held from sizing.
     - Sign-off of release 1.2 at both levels, the project's scan
       checks, and the list of spare flip-flops with their chain and
       clock
     - In runs ``capelin-27`` and ``capelin-28`` both levels passed sign-off
       and the scan checks. The scan trace of ``capelin-28`` lists the 12
       spare flip-flops of the top and the 5 of each lane on their chains,
       each clocked from the clock port's net through the tree, with its
       scan enable on ``scan_en``.
   * - S2
     - medium
     - The 1.2 power target of at most 93.53 mW left 0.004 mW over the
       93.5262 mW of 1.1, while a new placement of the same netlist moved
       the top by 0.5 mW (capelin-19 to capelin-21) and the spare
       flip-flops alone add about 0.08 mW.
     - The target is 93.53 mW plus the spares' own power plus 0.5 mW for
       a new placement, with the spares reported apart.
     - Power record of release 1.2 with the spares' share apart
     - In run ``capelin-27`` the chip drew 92.76 mW, the spares 0.17 mW of
       it, against a target of 94.20 mW (run record capelin-27).
   * - S3
     - high
     - The 1.2 database that the change starts from is rebuilt, not kept.
       The hand-off's checksums cover files that carry run times, so a
       correct rebuild fails the comparison, while a rebuild at another
       thread count, or with the changed wrappers, moves cells and still
       passes the frozen check against itself. The hand-off held no lane
       DEF.
     - The base is rebuilt from the commit of release 1.2 at the thread
       count of its release build, and the flow stops before the change
       unless the DEF and the netlist of both levels equal those of the
       1.2 release build by checksum. The hand-off records both DEFs and
       the thread count.
     - The base rebuild of release 1.2.1 with its comparison, and the
       comparison seen to fail on a base built otherwise
     - In run ``capelin-28`` the base rebuilt from commit ``48fcadd`` at 8
       threads equaled the release build in all four files before the
       change. Release 1.1 rebuilt at 8, 4 and 1 thread came out equal
       each time, so a failure on a thread count could not be shown; the
       comparison failed on the sums of another layout and of another
       commit (run record base-01). The hand-off of ``capelin-27`` holds
       both DEFs and ``BUILD.csv`` with 8 threads.
   * - S4
     - medium
     - The control pins sit in the middle of the macro's pin edge. A
       cluster 100 um from the edge at the far end of a channel meets a
       plain distance rule but lies about 500 um from the pin, where an
       AND2 at the slow corner gives about 0.63 ns of slew against the
       macro's 0.595 ns, and a metal-only change cannot resize it.
       Clusters shared across a pair gave 18 AND2 for 36 uses.
     - Every macro has two free AND2 near its ``A_MEN`` pin, from a
       cluster in the middle of its pin channel with four AND2. Slew at
       the control pins is checked with sign-off's slow parasitics beside
       slack.
     - Slack and slew at every macro's control pins on releases 1.1 and
       1.2.1, and the distance from each used spare to its pin
     - Run record pins-01 bound a spare AND2 to 130 um, not 200 um, from
       ``A_MEN``, and the spare report of ``capelin-27`` found two free
       AND2 within 130 um of every macro. In ``capelin-28`` each used AND2
       stood 28 to 89 um from its pin, and the slowest slews were 0.333 ns
       at ``A_MEN`` and 0.122 ns at ``A_WEN`` and ``A_REN`` against
       0.595 ns, with at least 2.375 ns of setup slack.
   * - S5
     - medium
     - The router of a metal-only change also moves neighbouring and
       clock wires, and a new wire joined only to a spare input on a low
       layer can break the antenna ratio. The usual repair adds diode
       cells, which the frozen check counts as added cells, and the
       frozen clock check compares cells, places and sinks, not wires.
     - Two antenna diodes in every cluster. Antennas are mended by a
       layer change or a spare diode. Timing, slew and the stricter
       antenna reading are run again on release 1.2.1, and the documents
       say that neighbouring and clock wires may be rerouted.
     - Sign-off of release 1.2.1 with the frozen check, and the stricter
       antenna reading of its GDS
     - In run ``capelin-28`` the change needed no diode (no net of it broke
       the antenna rule), sign-off's frozen check and antenna check passed
       with 125 nets routed again, and the stricter reading of its GDS
       found no marker.

4 Items without a fault
=======================

The review of limits and mode changes showed no fault in scan shift, the
reset synchronizer bypass, the clock gates, bank contention or the mirrored
lane placements. The review of ordinary operation recomputed the rates, the
memory capacities, the IDFT budget, the five-cycle history read and the
fence after DMRS symbols, and found them sound. The review of budgets made
no statement on the SRAM timing or the six-cycle read. Both are left to the
placed timing of the top, first recorded in run record capelin-02, and to the
``latency`` run.
