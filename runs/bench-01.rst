.. =====================================================================
.. bench-01.rst
.. Function checks of the top and its mutant survivors
.. =====================================================================

==============================================
bench-01: function checks and mutant survivors
==============================================

1 Runs
======

The sign-off command ran its lock, design, bench, coverage and mutant
checks on the RTL of ``capelin``, with the eleven runs of the testbench.
Every check that it ran passed::

    PASS  bench        14 of 14 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 142 s
    SIGNOFF PARTIAL capelin (not signed off): 5 passed; not run: gatesim, ...

On the committed testbench the same checks had left four mutants alive,
which the bars allowed. Two of them are now caught by an extended ``cut``
case, and the other two cannot be caught at the top ports, as section 3
explains. The latency run (``make latency``) was made on the RTL with the
lane monitors bound, and then on two copies of the crossbar and one of the
distributor with a fault put in, to show that its checks fail.

2 Results
=========

The figures of the committed testbench and of this one are given below.
Both come from the same checks. The simulation time is the sum over the
eleven runs and varies with the load of the machine.

========================== ================= =================
Figure                     Committed bench   This bench
========================== ================= =================
bench runs passed          11 of 11          11 of 11
simulation time            10.7 s            8.4 s
sustained rate             7.615 M/s         7.615 M/s
line coverage              98.67%            98.67%
branch coverage            97.89%            97.89%
mutants caught, all        27 of 30          28 of 30
mutants caught, control    19 of 20          20 of 20
mutant check time          185 s             142 s
========================== ================= =================

The survivors before and after are listed below.

======== ========================================== ======== ===============
Mutant   Change                                     Before   After
======== ========================================== ======== ===============
1        ``cap_dist.sv:150``, lane search, offset   survived survived
         0 stuck at 0
18       ``cap_acc_bank.sv:25``, SRAM enable of     survived caught by
         ``u_acc_bank5`` stuck at 1                          ``cut``
26       ``cap_combine.sv:149``, ``total >= 25``    survived survived
         becomes ``total >= 24``
90       ``cap_dist.sv:315``, narrowbands 5 to 7    survived caught by
         dropped from the owed-record search                 ``cut``
======== ========================================== ======== ===============

3 Survivors
===========

3.1 Caught
----------

Mutant 18 enables the SRAM of accumulator bank 5 in every cycle. The
combiner raises the write strobe of its job's bank in the two exponent-word
cycles at the end of every job, also when the mode writes nothing. With the
enable stuck, a skipped repetition (not the first, and invalid) makes the
bank repeat its last request as a write. That request was the read of user
1's exponent word, so the word was overwritten with the write data that the
read carried, which was 0 here. No case had a skipped repetition in
narrowband 5, and the other banks are not mutated.

Mutant 90 leaves narrowbands 5 to 7 out of the search for records owed at
the end of a cut symbol or subframe. No case cut a symbol or a subframe
while one of those narrowbands was allocated, so every owed record was
found before the search reached the mutated part.

The ``cut`` case now ends with narrowband 5 alone, one PRB with two
repetitions. The second repetition is cut inside the PRB in data symbol 4
and ends in a cut subframe at data symbol 10. Both mutants fail it::

    18: output line 1848 (stretch 0) expected data 0a0a0b0bf9f5f9f6 user 10 scale 5 first 0 last 0
        got data 0a0a0b0bf9f5f9f6 user 10 scale 0 first 0 last 0
    90: watchdog expired at input line 21773, output line 1800, 1800 output beats

The case grew from 12,850 to 22,884 input beats and from 1,800 to 1,872
output beats.

3.2 Not caught at the top ports
-------------------------------

Mutant 1 never deals a subcarrier to the lane that is next in turn. Every
result carries its point index, so the outcome does not depend on the lane
(Capelin-MUD interface, section 7.4). With the mutant all eleven runs gave
the same output beats, their end moved by 0 to 50 cycles, and the workload
measured 7.615 M/s, as without it. The specification states no rate or
latency at the top ports that this changes. The lane's 40 cycles and the
four lanes' 12 M/s are peak figures inside the design, and the 6.9 M/s need
is met. The dealing rule of Input side and history crossbar, section 3.1,
is visible only at the lanes' deal ports, so the bound lane monitor of the
latency run now checks it. A copy of the distributor with this change
failed there::

    header dealt to lane 1, but lane 0 was due
    headers dealt by lane: 250 253 249 251, 905 out of turn
    BENCH FAIL

Mutant 26 is equivalent. At a total shift of 24 the presoftened value is
the sign of the input (0 or -1), and the rounding step turns both into 0,
which is also what the mutant gives. An enumeration of every 16-bit input
at totals 23 to 25 with every headroom found no difference in the soft
symbol.

4 Latency check
===============

The latency run measures each history read at the lane ports. The RTL and
two copies with extra register stages on the crossbar's return path gave
the results below.

========================== ============== ============== ==============
Figure                     RTL            one stage      two stages
========================== ============== ============== ==============
worst uncontended read     5 cycles       6 cycles       7 cycles
worst contended read       5 cycles       6 cycles       7 cycles
uncontended reads over 6   0              0              3,912
verdict                    BENCH PASS     BENCH PASS     BENCH FAIL
========================== ============== ============== ==============

Each run made 3,936 reads, 24 of them contended. One extra stage brings the
reads to the limit of 6 cycles, which passes. With two, every uncontended
read fails::

    uncontended read of bank 0 took 7 cycles
    3912 faults at the lanes' history ports, 0 headers dealt out of turn
    BENCH FAIL

In the first two-stage run the simulator exited with an error, but the
testbench's last line was still BENCH PASS, because it did not count the
faults of the lane monitors. It now counts them and fails on them.

5 Not checked
=============

The netlist simulations were not run, and the latency run was made on the
RTL only. Mutant 1 is caught only in the latency run, which the sign-off
mutant check does not use. The equivalence of mutant 26 rests on the
enumeration above, not on a proof by the sign-off command.
