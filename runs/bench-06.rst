.. =====================================================================
.. bench-06.rst
.. Release cycle counts at the top
.. =====================================================================

==============================================
bench-06: release cycle counts at the top
==============================================

1 Cause
=======

Mutant 2 of the top holds one term of the distributor's lane search at 0
(``rtl/cap_dist.sv``, line 150, ``u_dist.lane_found``). It survived every
mutant check of the top, in runs capelin-16, capelin-22 and capelin-23 and
in run records bench-04 and bench-05. In sign-off's mutated netlist the
held term is the one of offset 0, whose lane is ``lane_next`` itself, but
it feeds only the OR that forms ``lane_found``. The multiplexer that
chooses the lane reads the same term unchanged. With the mutant, a header
waits while the lane next in turn is the only ready lane, and goes to that
lane as soon as any other lane is ready too. Every subcarrier still goes
to the lane that the dealing rule names, and only the cycle of some deals
moves. The rule (Input side and history crossbar, section 3.1) lets a
header wait only while no lane is ready, so the mutant breaks it, but only
the lanes' deal ports show this, and a sign-off bench must not reach them.

Run record bench-05 took the mutant for the change of bench-01's mutant 1,
which leaves offset 0 out of the whole search and so never deals to the
lane next in turn. Sign-off's mutant is not that change. Each run of the
top's testbench was repeated on sign-off's mutated netlist with and
without mutant 2. Every output beat matched in both, and the runs ended
in the cycles below. The workload ended in its 136,794 cycles at
13.496 M/s either way.

================ ============== ============== ===========================
Run              No mutant      Mutant 2       Change of bench-05, by hand
================ ============== ============== ===========================
``workload``     136,794        136,794        136,941
``latency``      24,241         24,241         24,251
``reset``        38,284         38,290         39,027
``config``       54,864         54,869         56,564
``users``        62,628         62,628         62,764
``sizes``        77,340         77,340         79,492
``repeat``       85,396         85,395         85,535
``backpressure`` 70,467         70,467         71,066
``cut``          66,356         66,356         67,500
``resets``       98,294         98,294         101,249
``extremes``     47,451         47,451         47,827
``wrap``         8,676          8,676          not run
================ ============== ============== ===========================

The change of bench-05, applied by hand to a copy of the distributor,
gave that record's figures again (13.483 M/s in the workload, ends 10 to
2,955 cycles later). A first version of the test below that held the
workload's count alone passed on mutant 2, which then survived the mutant
check. With the input and output stalls of every case set to 0, mutant 2
moved the end of the ``reset`` run alone, by 4 cycles, so the stalls
give the mutant most of its chances.

2 Test
======

Release 1.1 keeps the function of release 1.0 cycle for cycle. The
workload's cycle count is its stated figure, and the top's gating bench
holds every output in every cycle to release 1.0 (Capelin-MUD checks,
section 9.1). That bench holds two designs and is no sign-off bench.
Sign-off records the workload's count as a figure but judges only the
rate, against its goal of 6.9 M/s, so no sign-off check held the count.

The new bench ``capelin_cycles_tb`` (``tb/capelin_cycles_tb.sv``) holds
``capelin_tb`` unchanged and reads its clock, cycle count and error count.
It keeps the count seen at each falling edge, which is the count that the
testbench prints when it ends the run at the next rising edge. After the
testbench's own verdict it prints ``BENCH PASS`` only if the testbench had
no error and the run ended in the count given by ``+cycles``. Otherwise it
prints ``BENCH FAIL`` and an error. It reaches into the testbench and not
into the design, and it has no DPI call and writes no file. Sign-off's
design check reads the bench of ``design.json`` alone, so these rules were
read by hand for the new bench.

The top's sign-off configuration runs it as a second extra bench, with
the eleven release runs and the counts of the table in section 1. The
counts are those of release 1.0. In a clone of commit ``6ca1a8d`` with
only the new bench and the same configuration block added, sign-off's
coverage check ran the eleven runs on the RTL of release 1.0, and each
ended in its count. The workload's log ends::

    run ended after 136794 cycles, as expected
    BENCH PASS

On the RTL of release 1.1 the build of sign-off's coverage check ran the
eleven runs again from three more random starts (seeds 2 to 4, with random
register values), and every run ended in the same count. The bench failed
on each of the inputs below.

=================================== ======================================
Input                               Error
=================================== ======================================
workload with ``+cycles=136793``    run ended after 136794 cycles,
                                    expected exactly 136793
``latency`` without ``+cycles``     no +cycles given
mutant 2, ``reset``                 run ended after 38290 cycles, expected
                                    exactly 38284
change of bench-05, workload        run ended after 136941 cycles,
                                    expected exactly 136794, and the ten
                                    other runs failed likewise
=================================== ======================================

The counts hold for sign-off's two-state simulation. The four-state
simulator of the project's own checks ran the eleven runs on the RTL of
both releases, and each release ended every run in the same cycle as the
other, but not in sign-off's counts. It ended the workload and the latency
run one cycle earlier, ``reset`` 23 cycles later, ``backpressure`` 15
later, ``extremes`` 6 later and the others within 4 cycles either way.
With the stalls set to 0, ``config`` and ``reset`` came within 1 and 2
cycles of sign-off's counts. Most of the difference therefore comes from
the testbench's two draws from its one random generator at the same clock
edge, for the input stall and for ``out_ready``, which the two simulators
make in different order. The remaining cycle was not traced. A new version
of sign-off's simulator can move the counts in the same way, and the runs
would then fail on the RTL of both releases alike.

3 Results
=========

Sign-off's coverage and mutant checks ran on commit ``e7b35d1``, and its
design, bench, coverage and mutant checks ran on the same RTL with the new
bench added. Both mutant checks drew the mutants of capelin-22. After the
change the check gave::

    PASS  mutants      2 of 2 items passed, 242 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 29 (all): rtl/cap_combine.sv:150: ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

and listed mutant 2 as caught by
``capelin_cycles_tb.test=reset,seed=3,cycles=38284``. No other verdict
changed. Every run passed with no mutant on, and the design and bench checks passed with
14 of 14 items each. The figures are given below. Simulation times are
sums over the runs and follow the load of the machine.

=============================== ================= ======================
Figure                          Before            After
=============================== ================= ======================
bench runs passed               11 of 11          11 of 11
extra bench runs                1                 12
simulation time, coverage build 10.9 s            28.1 s
line coverage                   99.46%            99.46%
branch coverage                 99.20%            99.20%
mutants caught, all             28 of 30          29 of 30
mutants caught, control         20 of 20          20 of 20
mutant 2                        survived          caught by the count of
                                                  ``reset``
mutant check time               230 s             242 s
=============================== ================= ======================

The coverage build's runs take 28.1 s together, under the 40 s that
sign-off allows. The lines and branches left uncovered are the same.

4 Survivors 29 and 102
======================

Mutants 29 and 102 were run through the eleven runs of the new bench on
sign-off's mutated netlist, and every run ended in its count. Mutant 29
changes no output, as bench-01 and bench-05 explain, and stays the one
survivor of the draw. Mutant 102 stays caught by the case ``wrap`` alone.

5 Not run
=========

The new bench ran on the RTL only. Sign-off does not repeat extra benches
on the netlists, and it was not run on a netlist by hand, so the counts
are not shown to hold there. A release run judges the eleven runs of
``design.json`` alone, so it still lists mutant 2 as a survivor, together
with 29 and 102. The runs of the mutated netlist outside the mutant check,
the runs with stalls set to 0 and the hand-made change used the builds of
sign-off's checks or copies of them made by hand in the build folder.
Neither ``make checks`` nor ``make units`` was run, since no design or
project check changed.
