.. =====================================================================
.. capelin-15.rst
.. Release run of both levels from a clean checkout
.. =====================================================================

============================================
capelin-15: release run of both levels
============================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was run in a fresh
clone of commit ``a558358``. A release holds both levels to the release
bars, where nothing may stand open and extra testbenches count for no
mutant or coverage figure. Both levels were rebuilt from RTL, and the final
DEF and netlist of each level are byte for byte those of capelin-13 and
capelin-14. The run took 76 minutes, with every check of both levels in
one run, DRC of the top included.

The lane passes the release::

    PASS  mutants      2 of 2 items passed, 300 s
            note: survivor 98 (control): rtl/lane_accept.sv:119: 'expect_beat == 2'd0' inverted, ...
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The top fails the release on its one open goal alone::

    PASS  drc          3 of 3 items passed, 1606 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  routing      6 of 6 items passed, 2845 s
    ERROR goals        1 of 2 items passed, 0 s
            error bench_hist_latency: this run measured no figure bench_hist_latency; ...
    SIGNOFF FAIL capelin (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    checks: 27 passed, 0 failed

2 Findings
==========

At a release the lane's port bench no longer counts, so mutant 98 (run
record bench-03) survives again. The lane still catches 28 of 30 mutants
over all modules and 18 of 20 in control logic, above the bars of 26 and
14. The top's survivors are the three of capelin-13 (mutants 2, 29 and
109).

The goal ``bench_hist_latency`` stays a tool item in tb/pending. A normal
run lists it as open and ends in SIGNOFF OPEN, while a release allows no
open item and ends in SIGNOFF FAIL. ``make latency`` stands in for it, and
gave 5 cycles against the bound of 6 in this run.

The figures below are those of the release run, and equal those of
capelin-13 (the record check passed at both levels).

================================ ============ ============
Figure                           eq_lane      capelin
================================ ============ ============
setup, slow (ns)                 +0.507       +0.216
hold, worst corner (ns)          +0.093       +0.097
static IR drop                   0.055%       0.088%
synthesized cells                17,094       35,977
placed cells                     20,287       50,037
power, workload (mW)             12.55        115.62
own checks                       --           27 of 27
================================ ============ ============

``make handoff`` then gathered 34 files from the run.

3 Extra DRC rules of the top
============================

The kit's extra rules were then run alone on the top's GDS of this run,
with ``extra_rules = true`` in a copy of the top's configuration and
``--only drc``, and nothing else running on the machine but small jobs.
They found no marker::

    PASS  drc          3 of 3 items passed, 3787 s
            note: density was not checked
    SIGNOFF PARTIAL capelin (not signed off): 1 passed; not run: ...

4 Not run
=========

The kit's density rules were not run, since the block carries no fill and
fill is left to the chip (Capelin-MUD integration notes).
