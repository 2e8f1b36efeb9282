.. =====================================================================
.. capelin-18.rst
.. Whole run after the collector fix, the route plan and the budgets
.. =====================================================================

=====================================================================
capelin-18: whole run with the fixed collector and the new route plan
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit ``a20bfb3``. Before its stricter antenna reading
began, the checkout was moved to ``8a532c1``, which changes only that
check's script (absolute paths) and the checks chapter, so the run is
one of ``8a532c1``. It holds the collector fix of run record rate-01,
the route plan of run record route-01, the lane diodes, the lane port
budgets of 6.0 ns, and the port buffers held through the lane's repair
after the clock tree. The verdict lines were::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    FAIL  electrical   17 of 19 items passed, 175 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap16375/X 318.9 fF (at most 300)
    SIGNOFF FAIL capelin (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
    checks: 24 passed, 4 failed (check-flat-timing-func_slow check-flat-timing-func_fast check-flat-timing-shift_slow check-flat-timing-shift_fast)
    antenna strict capelin: 0 markers in 31 rules, deck 2444 s, PASS
    signoff: 2 of 4 steps failed (eq_lane, capelin, checks, antenna)

A release run of the lane on the same build gave SIGNOFF PASS with 29
checks passed. An earlier start of the same run, on commit ``dd6ea26``,
was stopped after the lane failed its port buffer check
(``scan_in[1]``), which commit ``a20bfb3`` fixed.

2 Failures
==========

The top failed one capacitance limit. ``max_cap16375`` is a buffer that
the repair of the global route stage had turned into the delay cell
``sg13g2_dlygate4sd1_1`` for hold. It drives four gates about 1 mm away,
285 fF by the flow's nominal extraction and 318.9 fF at sign-off's slow
corner, which extracts at 1.12 times the nominal capacitance, against the
cell's 300 fF. The flow's routed repair saw the pin at its limit and
could not mend it, since its round was undone. The route stage's hook now
gives every delay cell loaded past 88% of 300 fF a buffer after it
(commit ``91bcb4d``). On this run's routed database that buffered the one
net and left the flow's setup at +0.533 ns and hold at +0.102 ns.

The flat timing runs failed on the lane port budgets alone. Setup now met
every budget (worst margin +0.066 ns at ``u_lane0/res_tag[8]``), but 16
output pins in mode ``func`` at the slow corner, and 5 at the fast one,
needed up to 0.095 ns of hold after the lane's mean clock arrival, where
the budget of 0 ns gives none. The worst was ``u_lane2/res_tag[12]``.
The flat hold slack stayed positive. The clock report shows why: the top's
registers spread over 2.569 to 3.679 ns of insertion at the slow corner,
0.800 ns without derates, against 0.271 ns in capelin-16, and the latest
of them sit in the crossbar's lane side (``u_xbar.ingress_bank``). The
lanes' clock pins arrive at 1.254 to 1.587 ns. Holding the top's port
buffers through repair was first taken as the cause and lifted (commit
``3acc8cc``), but a rebuild without it kept a spread of 1.031 ns, so the
cause of the wider spread is still open.

3 Figures
=========

The figures below come from this run's sign-off reports and checks.

=================================== ============== ==============
Figure                              eq_lane        capelin
=================================== ============== ==============
setup slack, slow corner            +0.289 ns      +0.202 ns
hold slack, worst corner            +0.093 ns      +0.089 ns
static IR drop                      0.034%         0.147%
synthesized cells                   17,082         36,042
logic cells, sign-off's count       16,117         33,549
placed cells                        20,338         52,250
die area                            679,747 um2    11,407,227 um2
router violations, DRC violations   0, 0           0, 0
mutants caught (control)            93% (95%)      93% (95%)
=================================== ============== ==============

The workload measured 13.496 M/s, and both latency runs gave a worst
uncontended read of 5 cycles and a worst contended read of 5 cycles, with
32 of 32 lane and bank pairs read. The stricter antenna reading found no
marker on the top's GDS, with 588 diodes on lane inputs and 734 beside
gates that lanes drive. The global route left 2 tracks over capacity
(run record route-01).

4 Not run
=========

The top's release run and ``make handoff`` were not made on this build,
since the top failed.
