.. =====================================================================
.. bench-04.rst
.. Resets inside IDFT jobs in the top's testbench
.. =====================================================================

=============================================
bench-04: resets inside IDFT jobs
=============================================

1 Cause
=======

Mutant 109 drops the reset of ``op_run`` (``rtl/cap_idft.sv``, line 886),
the flag that paces the terms of the IDFT's second stage. It survived the
top's testbench although two of the random resets of the ``resets`` case
already fell inside a second stage. After the release the stale flag runs
the term sequence once more, for 144 cycles at the reset size. The design
has no job for the IDFT in that time, because the next job waits for a new
subframe and its DMRS symbols, about 1,000 cycles later. The combiner drops
points that come while it holds no job, so nothing reaches the output.

2 Fix
=====

The ``resets`` case ends with two more resets, each near the middle of an
IDFT job and each followed at once by a cut subframe of narrowband 1 that
the next subframe start closes. That start sends the records of all twelve
data symbols with a count of 0, so an invalid job reaches the IDFT within
about 20 cycles of the release, while the stale flag is still high. With
the mutant, the job's second stage starts out of step with its loads and the
point of index 0 of user 0 is not written. The readout of the erased block
then shows the soft symbol that an earlier block left in the bank, where
the model expects zeros.

The first reset follows an idle stretch of 600 cycles, a data symbol cut to
the 24 subcarriers of narrowband 0 and 340 idle cycles. The idle stretch
empties the pipeline, so the job starts at a fixed distance from the
symbol's last beat. The second reset falls inside a train of invalid jobs of
narrowband 0, while the last block of narrowband 1 stays in its bank. A
copy of the testbench that printed ``op_run`` placed the resets 71 to 74 and
67 cycles into a 144-cycle job, over 20 seeds of the input and output
stalls. The files of the other ten runs are unchanged byte for byte.

The mutant was applied by hand to a copy of ``rtl/cap_idft.sv``. The
``resets`` run with seed 10 passes on the committed case and fails on the
new one, as sign-off's own run of mutant 109 does::

    BENCH FAIL
    %Error: capelin_tb.sv:181: Assertion failed in capelin_tb.fail: cycle 99345: block 14 (output line 1301) expected data 0000000000000000 user 3 scale 0 first 1 last 0 got data 000000000000ed12 user 3 scale 0 first 1 last 0

Sign-off now lists two survivors at the top, mutants 2 and 29 of run record
bench-01::

    PASS  mutants      2 of 2 items passed, 303 s
            note: survivor 2 (all): rtl/cap_dist.sv:150: ...
            note: survivor 29 (all): rtl/cap_combine.sv:149: ...

3 Results
=========

The figures below come from sign-off's design, bench, mutant and coverage
checks on the RTL, with the committed case and with the new one. The
simulation time is the sum over the eleven runs and varies with the load of
the machine.

========================== ================= =================
Figure                     Committed case    This case
========================== ================= =================
bench runs passed          11 of 11          11 of 11
``resets`` run, cycles     97,996            119,172
``resets`` run, resets     4                 6
simulation time            9.5 s             11.5 s
line coverage              99.37%            99.37%
branch coverage            99.17%            99.17%
mutants caught, all        28 of 30          28 of 30
mutants caught, control    19 of 20          20 of 20
mutant 109                 survived          caught by ``resets``
mutant check time          364 s             303 s
========================== ================= =================

4 Not run
=========

The new case ran on RTL only, and the gate-level runs were not repeated.
Whether the mutant shows depends on the cycle, counted in the six-cycle
period of the term sequence, at which the first job after a reset starts.
At one phase of six the stale sequence lines up with the job and writes
every point, and at two others the job gives too few points and the run
ends at its watchdog. Over 20 stall seeds the hand-applied mutant failed every run,
19 times at the first new reset and once at the second, where the first met
that phase. That is evidence from simulation for these seeds, not a proof.
