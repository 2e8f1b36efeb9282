.. =====================================================================
.. capelin-30.rst
.. The run of release 1.2.2
.. =====================================================================

=====================================================================
capelin-30: the run of release 1.2.2
=====================================================================

1 Run
=====

Commit ``ea74766`` is release 1.2.2. Its lane takes a history response
only while a read of the slot is outstanding (Equalizer lane, section
4.2), both levels are laid out from the RTL, and lane 0's request
outputs get the delay cells of run record capelin-29 after the routed
repair. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a
clean checkout::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 30 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2616 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

``signoff lock`` passed in the same checkout. The flat timing runs of the
checks gave::

    flat timing capelin func slow: setup 0.287 ns, hold 0.254 ns, setup budget 0.604 ns, hold budget 0.050 ns, PASS
    flat timing capelin func fast: hold 0.084 ns, hold budget 0.047 ns, PASS
    flat timing capelin shift slow: setup 2.679 ns, hold 0.254 ns, setup budget 2.323 ns, hold budget 0.050 ns, PASS
    flat timing capelin shift fast: hold 0.084 ns, hold budget 0.047 ns, PASS

The tightest lane pins are ``u_lane3/res_tag[8]``, 0.604 ns inside its
setup budget, ``u_lane0/scan_in[2]``, 0.047 ns inside its hold budget at
the fast corner, and ``u_lane0/hreq_wdata[49]``, 0.050 ns inside at the
slow one.

2 Lane history port
===================

A response that arrived while a read slot was between its reads, for
example while the fold writes of an older slot held the next read back,
used to be stored as the slot's next word. The port now counts the reads
that the crossbar has taken and accepts a response only while fewer
responses than taken reads have been counted for the slot. The lane unit
testbench ``lane_response_tb`` sends such a pulse in two cases at 3 and
6 slots (Capelin-MUD checks, section 9.1). On the port of commit
``bf22652`` every one of its 20 runs failed, for example::

    word 0 of subcarrier 90 written as d0c7f41bfe70065d, expected 0f2f086bee90e5d5

On this commit all 102 unit runs pass. The crossbar never sends a
response without a read, so the workload and every case of the top's
testbench run as before (136,794 cycles, 13.496 M data resource elements
per second).

3 Layout
========

Both levels were laid out from the RTL, the top with the SRAM enable
gating of the wrappers (specification, section 6.3) synthesized rather
than made in metal, as in release 1.2.1. The router left no violation,
and the final global route of each level no overflow. The top's routed
repair hook placed the fourteen delay cells of ``flow/capelin/route_edits.tcl``
on lane 0's request outputs and routed their nets again. The figures of
sign-off and of the checks are given below beside those of releases 1.2
and 1.2.1.

=================================== ============ ============ ============
Figure                              capelin-27   capelin-28   capelin-30
=================================== ============ ============ ============
lane setup, slow corner             +0.261 ns    +0.261 ns    +0.262 ns
lane hold                           +0.105 ns    +0.105 ns    +0.106 ns
top setup, slow corner              +0.423 ns    +0.423 ns    +0.575 ns
top hold                            +0.092 ns    +0.092 ns    +0.084 ns
placed cells, top                   44,727       44,727       44,342
placed cells, lane                  19,652       19,652       18,639
synthesized cells, lane and top     15,059,      15,059,      15,054,
                                    27,664       27,658       27,701
free spares, top and lane           876, 365     840, 365     876, 365
top register skew, no derates       0.390 ns     0.390 ns     0.398 ns
SRAM control pin slew, worst        0.309 ns     0.333 ns     0.309 ns
static IR drop, lane and top        --           0.042%,      0.031%,
                                                 0.205%       0.179%
=================================== ============ ============ ============

Commit ``f11b248`` later moved the buffer steps of the routed repair hook
and of the delay cell edit into one proc, ``insert_routed_buffers``. Both
levels rebuilt from it at 8 threads gave a DEF and netlist byte-equal to
this run's. The hook's own branch for loaded nets inserted nothing in
either build, so that branch of the proc ran in neither.

Every SRAM keeps two free AND2 gates within 130 um of its ``A_MEN`` pin.
The top's placed cells count fill and taps aside, the fourteen delay
cells included. All levels hold 44,342 + 4 x 18,639 = 118,898 placed
cells.

4 Power
=======

Sign-off timed the workload at the typical corner. The chip reads
84.60 mW, the top's own cells 42.83 mW and each lane 10.44 mW, against
92.76 mW in release 1.2 and 83.12 mW in release 1.2.1. The split of run
record power-03 gives the SRAMs 2.64 mW, as in release 1.2.1, where
release 1.2 read 12.29 mW. That reading multiplies the pins' duties, and
the macro's state table supports a saving of about 0.70 mW (run record
capelin-28, section 3.3), so the chip more likely draws about 93.55 mW.
That figure is an inference and was not measured. Either figure lies
under the 94.20 mW target of release 1.2. The enable duty run counts no
clock edge with ``A_MEN`` low and ``A_REN`` or ``A_WEN`` high::

    enable duty: 0 macro-cycles with A_MEN low and A_REN or A_WEN high, 0 of 18 macros
    power split capelin: 437,583 instances, 42.83 mW against 42.83 mW in the file, 1,080 spare cells 63.53 uW, PASS

Each lane draws 0.25 mW more than in release 1.2, in a layout with 1,013
fewer placed cells, and the top's own cells 0.46 mW more than in
release 1.2.1. The cause of these differences was not analysed.

5 Release runs and hand-off
===========================

The release runs ran on the build of the clean sign-off, in the same
checkout, the lane's with 4 threads and the top's with 6. Both passed::

    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 31 passed; not applicable: frozen, rebuilt, faults

They list the survivors of the earlier releases: top mutants 2, 29 and
103, the last being the collector's record attach that was numbered 102
up to release 1.2.1, and lane mutants 6, 23, 97, 105 and 109. The top's
release run started while the clean sign-off was running its routing
check and the project's checks. ``make handoff HANDOFF_RUN=capelin-30``
gathered 52 files, with every constraint file read back in a fresh
session with no message and the assembled GDS checked against its
blocks::

    handoff gds: capelin, 291 cells, 4 eq_lane, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x32_c2_bm_bist, PASS
    handoff: 52 files of run capelin-30 in build/handoff

Its ``BUILD.csv`` gives 8 threads and commit ``ea74766`` for both levels.
The continuous integration passed in a fresh clone with an empty home
folder (8 of 8 steps).

6 Not run
=========

The kit's extra DRC rules and its density rules were not run, the deal
bus slew was not read, and flat timing was not run at the typical
corner. The top's register skew of 0.398 ns stands in the pending list.
