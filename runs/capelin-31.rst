.. =====================================================================
.. capelin-31.rst
.. The run of release 1.2.3
.. =====================================================================

=====================================================================
capelin-31: the run of release 1.2.3
=====================================================================

1 Run
=====

Commit ``ddecce7`` is release 1.2.3. After the top's routed repair, four
inverters of the two gated clock branches that came last in release
1.2.2 are one size up, ahead of the delay cells on lane 0's request
outputs. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a
clean checkout::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 30 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2702 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

``signoff lock`` passed in the same checkout. The flat timing runs of the
checks gave::

    flat timing capelin func slow: setup 0.287 ns, hold 0.254 ns, setup budget 0.604 ns, hold budget 0.093 ns, PASS
    flat timing capelin func fast: hold 0.084 ns, hold budget 0.047 ns, PASS
    flat timing capelin shift slow: setup 2.679 ns, hold 0.254 ns, setup budget 2.323 ns, hold budget 0.093 ns, PASS
    flat timing capelin shift fast: hold 0.084 ns, hold budget 0.047 ns, PASS

The tightest lane pins are ``u_lane3/res_tag[8]``, 0.604 ns inside its
setup budget, and ``u_lane0/scan_in[2]``, 0.047 ns inside its hold
budget at the fast corner, as in release 1.2.2. At the slow corner the
tightest hold pin, ``u_lane0/hreq_wdata[49]``, keeps 0.093 ns, where it
kept 0.050 ns in release 1.2.2, since lane 0's ingress registers now take
the clock earlier.

2 Register clock skew
=====================

The project's clock report reads the clock insertion of every register
of the level at the slow corner, with sign-off's parasitics, and again
without derates (Capelin-MUD checks, section 5.2). In release 1.2.2 the
top's registers spread over 0.398 ns without derates, against 0.390 ns
in releases 1.2 and 1.2.1. Every register's arrival on the layout of
capelin-30, read with sign-off's slow-corner parasitics, grouped by
clock gate, showed two gated branches last:

=========================================== ========= ==================
Branch                                      Registers Insertion, ns
=========================================== ========= ==================
``u_collect.u_hold_gate``                   72        2.927 to 2.981
``u_xbar.g_ingress[0].u_ingress_gate``      82        2.955 to 2.971
every other register                        7,263     2.583 to 2.945
=========================================== ========= ==================

Below the collector's hold gate, three inverters of size 2
(``clkbuf_3_0__f__01846_`` to ``clkbuf_3_2__f__01846_``) each drive
three leaf inverters at a slew of 0.16 ns. Below lane 0's ingress gate,
the inverter ``clkbuf_2_0_0__01786_`` (size 8) drives 0.16 pF of
branches across 780 um at a slew of 0.16 ns. With these cells swapped for
larger ones on the same parasitics, the timer put the two branches at
2.879 to 2.947 ns and at most 2.930 ns, a spread of about 0.364 ns. The
hold branch's two inverters of the level above, one size up as well,
brought that branch earlier still but left the spread to the other
registers' 2.945 ns; a larger first inverter under the ingress gate
(``clkbuf_0__01786_``) made that branch later, since the gate then
drives a larger input; and larger delay buffers above the ingress gate
gained under 0.003 ns. None of these is in the edit.

``flow/capelin/route_edits.tcl`` now gives the three inverters
``sg13g2_inv_4`` and the fourth ``sg13g2_inv_16`` on the repaired routed
database, through the proc ``resize_routed_cells`` of
``flow/common/routed_buffers.tcl``: every other cell is locked, the
legalizer found each resized cell legal where it stood, and the seven
nets on their pins are routed again. The router left no violation. Given
a name that the database lacks, the proc stops the stage, as a session
on this run's routed top showed::

    resize_routed_cells failed: no cell clkbuf_no_such_cell to resize

The clock report of the clean run reads:

=========================================== ============ ============ ============
Figure                                      capelin-28   capelin-30   capelin-31
=========================================== ============ ============ ============
top register skew, no derates               0.390 ns     0.398 ns     0.366 ns
insertion with derates                      2.279 to     2.454 to     2.454 to
                                            2.928 ns     3.130 ns     3.096 ns
=========================================== ============ ============ ============

The clock report's line for the top at the slow corner, cut to its
register figures::

    clock report capelin func slow: utilization 53.77 %, clk registers insertion 2.454 to 3.096 ns, skew 0.642 ns, [...] clk gated registers 4357, mean 2.841 ns, clk ungated registers 3060, mean 2.916 ns, clk registers skew without derates 0.366 ns, clock slew not limited by capelin_func.sdc, PASS

Read register by register on this run's layout, with the clock report's
parasitics and without derates, the hold registers take the clock 2.879
to 2.949 ns after the edge and lane 0's ingress registers 2.916 to
2.929 ns. The
0.3 ns target stays missed, in the pending list: outside the two
branches the registers still spread over 0.362 ns. The latest 1,205
registers (beyond 2.883 ns) are the crossbar's and the history banks',
under 160 leaf drivers, and the earliest 1,121 (before 2.643 ns) the
distributor's and the ingress's, under 168 others, so the target needs
the main tree balanced again across whole regions.

3 Layout
========

Both levels of commit ``0e81951`` were built again at 8 threads beside
the clean run and compared with it. That commit changes only documents
and test benches after ``f11b248``, whose build gave the DEF and netlists
of capelin-30 byte for byte. The lane's DEF, netlist and slow Liberty
view equal those of that build byte for byte. The top's DEF differs in the
masters of the four cells, which keep their places, in the fill of
their rows to their right, where 94 fill cells stand for 95 of the
393,219, and in the wires of the seven nets
``clknet_0__01786_``, ``clknet_2_0_0__01786_``, ``clknet_2_0_0__01846_``,
``clknet_2_1_0__01846_`` and ``clknet_3_0__f__01846_`` to
``clknet_3_2__f__01846_``, and its netlist only in the four masters. The
GDS files were not compared, since they were not compared for
capelin-30 either.

The figures of sign-off and of the checks are given below beside those
of release 1.2.2.

=================================== ============ ============
Figure                              capelin-30   capelin-31
=================================== ============ ============
lane setup, slow corner             +0.262 ns    +0.262 ns
lane hold                           +0.106 ns    +0.106 ns
top setup, slow corner              +0.575 ns    +0.575 ns
top hold                            +0.084 ns    +0.084 ns
flat hold budget, slow corner       0.050 ns     0.093 ns
placed cells, top                   44,342       44,342
placed cells, lane                  18,639       18,639
cell area, top, sign-off            836,007 um2  836,034 um2
synthesized cells, lane and top     15,054,      15,054,
                                    27,701       27,701
free spares, top and lane           876, 365     876, 365
top register skew, no derates       0.398 ns     0.366 ns
top port skew, slow corner          0.244 ns     0.213 ns
SRAM control pin slew, worst        0.309 ns     0.309 ns
static IR drop, lane and top        0.031%,      0.031%,
                                    0.179%       0.179%
=================================== ============ ============

The four larger inverters add 27 um2 of cell area. Every SRAM keeps two
free AND2 gates within 130 um of its ``A_MEN`` pin, and the SRAM clocks
lead their request registers by 0.839 to 1.232 ns and their capture
registers by 0.848 to 1.248 ns at the slow corner, as in release 1.2.2.

4 Power
=======

Sign-off timed the workload at the typical corner. The chip reads
84.60 mW, the top's own cells 42.83 mW and each lane 10.44 mW, the
figures of release 1.2.2 to within 0.002 mW. The SRAM reading and the
inference of about 93.55 mW from the macro's state table stand as in run
record capelin-30, section 4. The enable duty run counts no clock edge
with ``A_MEN`` low and ``A_REN`` or ``A_WEN`` high::

    enable duty: 0 macro-cycles with A_MEN low and A_REN or A_WEN high, 0 of 18 macros
    power split capelin: 437,582 instances, 42.83 mW against 42.83 mW in the file, 1,080 spare cells 63.53 uW, PASS

The split counts one instance fewer than in release 1.2.2: one fill
cell fewer beside the larger inverters (section 3).

5 Release runs and hand-off
===========================

The release runs ran on the build of the clean sign-off, in the same
checkout, the lane's with 4 threads and the top's with 6; the top's
started once the lane's had ended, while the clean sign-off was still
signing off the top. Both passed::

    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 31 passed; not applicable: frozen, rebuilt, faults

They list the survivors of release 1.2.2: top mutants 2, 29 and 103, and
lane mutants 6, 23, 97, 105 and 109. ``make handoff
HANDOFF_RUN=capelin-31`` gathered 52 files, with every constraint file
read back in a fresh session with no message and the assembled GDS
checked against its blocks::

    handoff gds: capelin, 291 cells, 4 eq_lane, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_1P_256x32_c2_bm_bist, PASS
    handoff: 52 files of run capelin-31 in build/handoff

Its ``BUILD.csv`` gives 8 threads and commit ``ddecce7`` for both levels.
The continuous integration passed in a fresh clone with an empty home
folder on commit ``1ae9d89``, which records this run (8 of 8 steps, 102
of 102 unit runs, the 20 runs of ``lane_response_tb`` among them).

6 Not run
=========

The kit's extra DRC rules and its density rules were not run, the deal
bus slew was not read, and flat timing was not run at the typical
corner. The top's register skew of 0.366 ns stands in the pending list
against the target of 0.3 ns.
