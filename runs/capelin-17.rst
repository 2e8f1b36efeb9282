.. =====================================================================
.. capelin-17.rst
.. Recorded run of both levels with the pending list moved
.. =====================================================================

=================================================
capelin-17: both levels with the new pending list
=================================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was run in a fresh
clone of commit ``e432203``. That commit moved the pending list to
signoff/pending and added two rows of the project's own for the top's cell
misses (run record synth-01). The RTL, constraints and scripts did not
change, so the run asks only whether sign-off reads the list from its new
place. Both levels were rebuilt from RTL in 69 minutes.

The verdicts equal those of capelin-16. The tool item is read from the new
list, and the two rows of the project's own are accepted beside it::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    OPEN  goals        1 of 2 items passed, 0 s
            error bench_hist_latency: this run measured no figure bench_hist_latency; ... [open: tool: ...]
    SIGNOFF OPEN capelin (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    checks: 27 passed, 0 failed
    signoff: 0 of 3 steps failed (eq_lane, capelin, checks)

2 Findings
==========

The final DEF, the final netlist and the three timing views of the lane,
and the final DEF and netlist of the top, are byte for byte those of
capelin-16. Every figure of both sign-off reports equals capelin-16's, and
the recorded figures in runs/signoff.csv did not change. The figures of
capelin-16, section 2, therefore stand for this commit too.

``make handoff`` gathered 34 files, and ``make LEVEL=capelin
floorplan-check`` on the run's build gave the lines below::

    start utilization 52.91%, target 53%
    floorplan targets: 0 misses
    pins checked: 294
    scan chains: 925, 926, 925, 926, 926, 925, 926, 926 flip-flops
    placed targets: 0 misses

3 Not run
=========

As in capelin-16, the kit's extra DRC rules were left out of the top's
sign-off (run alone in capelin-15), and the density rules were not run,
because the block carries no fill. No release run was made, since the top
still has its tool item open.
