.. =====================================================================
.. capelin-14.rst
.. Whole sign-off with the top's timing views in the build
.. =====================================================================

===============================================
capelin-14: make signoff with the top's views
===============================================

1 Run
=====

The top's functional constraints now leave out the driving cell when a
timing view is written, and ``make top`` writes the top's LEF and Liberty
views. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was run in a
fresh clone of commit ``65c042b`` to show that the layout and every figure
stay as they were. The final DEF and netlist of the top are byte for byte
those of capelin-13, and sign-off and the own checks gave the same
figures: setup +0.216 ns and hold +0.097 ns at the top, flat setup
+0.235 ns and hold +0.058 ns, 27 of 27 own checks passed.

2 DRC
=====

In this run the DRC of the top stopped when the kernel ended its KLayout
process for lack of memory::

    ERROR drc          2 of 3 items passed, 1394 s
            error run: klayout exited with -9: ... Executing rule AFil.c; see build/signoff/capelin/drc/front.log
    SIGNOFF FAIL capelin (not signed off): 28 passed; failed: drc; open: goals; not applicable: frozen, rebuilt, faults, record

A second DRC run of the top with the kit's extra rules had been started
beside it on the same machine, which took the memory. That run was
stopped, and the DRC of capelin-14 was run again alone on the same GDS::

    PASS  drc          3 of 3 items passed, 1143 s
    SIGNOFF PARTIAL capelin (not signed off): 1 passed; not run: ...

Every check of the top has therefore passed on this layout but the goal
``bench_hist_latency``, with DRC in a run of its own. The whole run of
capelin-13 on the same layout gave SIGNOFF OPEN.

3 Hand-off
==========

``make handoff`` gathered 34 files, the top's LEF and three Liberty views
among them.

4 Not run
=========

The kit's extra DRC rules were not run to the end on the top, since the
run of them was stopped. The density rules were not run.
