.. =====================================================================
.. capelin-23.rst
.. Repeat build of release 1.1 at a later commit
.. =====================================================================

=====================================================================
capelin-23: repeat build of release 1.1
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8`` ran in a clean checkout of commit
``0385f16``, without ``--record``. The commits between the release commit
``2c4f6c4`` and this one change no file of the RTL, the constraints or the
layout flow. They add the enable duty run to ``make checks`` (Capelin-MUD
checks, section 12) and change documents. The run gave::

    SIGNOFF PASS eq_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS capelin: 30 passed; not applicable: lock, frozen, rebuilt, faults
    checks: 29 passed, 0 failed
    antenna strict capelin: 0 markers in 31 rules, deck 2000 s, PASS
    signoff: 0 of 4 steps failed (eq_lane, capelin, checks, antenna)

Without ``--record`` sign-off does not run its lock check, which compares
the locked files, so this run did not check them. The lock check passed
in run capelin-22, and the locked files have not changed since (``git
diff 2c4f6c4 0385f16`` lists none of them).

The new step passed on the workload::

    enable duty: 186 groups, gates and SRAMs counted in build/power/model.log,
        no gate open in every cycle, no SRAM enabled without an access, PASS

2 Result
========

Both layouts came out the same as those of run capelin-22, which was built
with the same thread count. The comparison is given below.

=================================== ============================ ============================
Item                                ``eq_lane``                  ``capelin``
=================================== ============================ ============================
final DEF                           identical, byte for byte     identical, byte for byte
final netlist                       identical, byte for byte     identical, byte for byte
sign-off figures (82 and 83)        all equal but the RTL        all equal but the RTL
                                    simulation time              simulation time
power                               10.32 mW                     93.53 mW
setup, hold                         +0.184 ns, +0.089 ns         +0.526 ns, +0.082 ns
placed cells                        18,569                       42,997
=================================== ============================ ============================

The flat timing, the clock report and the other own checks gave the
figures of capelin-22. Since the final DEF is the same, the layout picture
of capelin-22, drawn from that DEF, shows this layout as well.

.. image:: pictures/capelin-22_layout.png
   :alt: Top level after detailed routing, runs capelin-22 and capelin-23

The release runs and ``make handoff`` were not repeated, and the extra DRC
rules were not run on this build. The top's mutant check listed the
survivors 2, 29 and 102, since the case that catches mutant 102 (run
record bench-05) came after this commit.
