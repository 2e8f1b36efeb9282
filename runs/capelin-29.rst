.. =====================================================================
.. capelin-29.rst
.. First candidate of release 1.2.2
.. =====================================================================

=====================================================================
capelin-29: the first candidate of release 1.2.2
=====================================================================

1 Run
=====

Commit ``a3006d9`` changes the lane's history port so that a response is
taken only while a read of the slot is outstanding (Equalizer lane,
section 4.2), and builds both levels from the RTL again. The top's RTL
already held the SRAM enable gating that release 1.2.1 had made in metal
alone, so the Makefile no longer rebuilds a base or applies that change.
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
checkout. Its lines were::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS capelin: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 28 passed, 2 failed (check-flat-timing-func_slow check-flat-timing-shift_slow)
    antenna strict capelin: 0 markers in 31 rules, deck 2637 s, PASS
    signoff: 1 of 4 steps failed (eq_lane, capelin, checks, antenna)

Both levels passed sign-off. The pin-by-pin lane port budgets of flat
timing failed at the slow corner, in both modes, at eight request outputs
of ``u_lane0``::

    u_lane0  hold   budget output  worst hreq_wdata[36]     top   -0.034 ns  budget   0.000 ns  margin  -0.034 ns
    flat timing capelin func slow: FAIL: lane budgets exceeded at 8 pins, worst u_lane0/hreq_wdata[36] hold 0.034 ns over
    flat timing capelin func fast: hold 0.084 ns, hold budget 0.042 ns, PASS

2 Cause
=======

The lane promises no change at an output before its mean clock arrival
(output minimum 0 ns, Lane port budgets, section 1). The top's repair
times the lane by its timing view, in which the request outputs change
later than that, so it saw positive hold slack where the top's share of
the budget was short. From ``u_lane0/u_hist_port.hreq_wdata[7]`` to
``u_xbar.g_ingress[0].entry_wdata[7]`` the flat hold slack was 0.310 ns
at the slow corner and the top's share of the budget 0.044 ns. In release 1.2 lane
0's request outputs had also been tightest, 0.028 ns inside the budget
(run record capelin-27). With the budget read 0.05 ns tighter, fourteen
pins of ``u_lane0`` fell short at the slow corner, nine of them
``hreq_wdata`` and five ``hreq_addr``, and seven at the fast one.

3 Fix
=====

Commit ``ea74766`` adds ``flow/capelin/route_edits.tcl``, which the
routed repair hook sources after its own repair. It puts a
``sg13g2_dlygate4sd1_1`` after each of the fourteen pins, places only
the new cells, removes the wires of their nets and routes them again.
The rest of the layout is that of this run, since the layout repeats at
a fixed thread count and the edit comes after every other stage of
routing. On the edited layout, with sign-off's parasitics, flat timing
gave the figures below.

============================================ ============ ============
Figure                                       capelin-29   With edit
============================================ ============ ============
pins over the hold budget, slow corner       8            0
tightest hold margin, slow corner            -0.034 ns    0.050 ns
tightest hold margin, fast corner            0.042 ns     0.047 ns
lane 0's tightest output setup margin        0.693 ns     0.692 ns
flat setup, func, slow corner                0.287 ns     0.287 ns
router violations                            0            0
============================================ ============ ============

The pin with 0.050 ns is ``u_lane0/hreq_wdata[49]``, which the edit
leaves alone. Run capelin-30 is the clean run of that commit.

4 Other figures
===============

Every other check of the run passed. The figures below are sign-off's
unless stated, beside those of release 1.2 (run capelin-27).

================================== ============ ============
Figure                             capelin-27   capelin-29
================================== ============ ============
lane setup, slow corner            +0.261 ns    +0.262 ns
lane hold                          +0.105 ns    +0.106 ns
top setup, slow corner             +0.423 ns    +0.575 ns
top hold                           +0.092 ns    +0.084 ns
chip power, workload               92.76 mW     84.60 mW
lane power, workload               10.19 mW     10.44 mW
placed cells, top                  44,727       44,328
placed cells, lane                 19,652       18,639
free spare cells, top and lane     876 and 365  876 and 365
top register skew, no derates      0.390 ns     0.398 ns
SRAM control pin slew, worst       0.309 ns     0.309 ns
================================== ============ ============

The lower chip power is the SRAM enable gating, which this run
synthesizes from the RTL (release 1.2.1 read 83.12 mW with the gating
made in metal). Every SRAM keeps two free AND2 gates within 130 um of
its ``A_MEN`` pin. The register skew stands in the pending list.
