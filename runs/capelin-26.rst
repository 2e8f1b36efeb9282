.. =====================================================================
.. capelin-26.rst
.. Trial of release 1.2.1 on the second candidate of release 1.2
.. =====================================================================

=====================================================================
capelin-26: a trial of release 1.2.1
=====================================================================

1 Run
=====

Commit ``8f07faa`` made the SRAM enable change of the Capelin-MUD
specification, section 6.3, in metal alone on the routed top of commit
``2447063`` (run capelin-25), which flow/eco/base.mk then named as the
base. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
checkout beside run capelin-25. It rebuilt the base in a checkout of its
own and compared it with the build of capelin-25, made the change and
signed off::

    eco base: commit 2447063 at 8 threads against the release build at 8, 4 of 4 files equal, PASS
    sram enable: 18 macros, 192 free AND2 gates
    sram enable: 36 AND2 gates used, 124 nets routed again
    sram enable: antenna round 1, 0 nets of the change fail
    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL capelin (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, faults, record
    checks: 28 passed, 2 failed (check-flat-timing-func_slow check-flat-timing-shift_slow)
    antenna strict capelin: 0 markers in 31 rules, deck 2405 s, PASS

The top's DRC deck was killed for memory (exit -9 at rule GFil.d, with
7.0 GB in use) while the sign-off of capelin-25 ran beside it, so it has
no result. The two flat timing runs failed on the lane port budgets of
the base, as in capelin-25. Every other check passed, the frozen check
against the rebuilt base among them (no cell added, removed, moved or
resized; 125 nets routed again), equivalence against the netlist
resynthesised from the changed RTL, and the RTL check. The project's own
checks gave::

    enable duty: 0 macro-cycles with A_MEN low and A_REN or A_WEN high, 0 of 18 macros
    macro pins capelin func slow: 18 macros, 54 pins, A_MEN slack 2.003 slew 0.477 ns, A_WEN slack 1.938 slew 0.114 ns, A_REN slack 2.245 slew 0.116 ns, PASS

Sign-off's workload power of the top with four lanes fell from 92.66 mW
(capelin-25) to 83.02 mW, the SRAMs' from 53.04 to 43.39 mW. That is far
more than the estimate of 0.70 mW, for the reason that run record
power-03 gives. The trial showed the change's flow to work end to end;
release 1.2.1 was built again on release 1.2 (run capelin-28).
