.. =====================================================================
.. bench-02.rst
.. Surviving mutants of the equalizer lane
.. =====================================================================

=========================================
bench-02: surviving mutants of the lane
=========================================

1 Runs
======

The lane is tested where it stands, inside the top level, by the eleven
runs of the top's testbench. The sign-off command ran its
lock, design, bench, coverage and mutant checks on ``eq_lane`` before and
after the change below, and the same checks on ``capelin`` after it. Every
check that ran passed at both levels. The lane after the change gave::

    PASS  coverage     3 of 3 items passed, 37 s
    PASS  bench        14 of 14 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 198 s
    SIGNOFF PARTIAL eq_lane (not signed off): 5 passed; not run: gatesim, ...

The top after the change gave::

    PASS  bench        14 of 14 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 238 s
    SIGNOFF PARTIAL capelin (not signed off): 5 passed; not run: gatesim, ...

Before the change five lane mutants survived, which the bars allowed. One
of them is now caught by the ``extremes`` case. Three change no output of
the lane, and one delays the lane's ``dmrs_busy`` by one cycle, which
nothing at the top's ports can see. Section 3 gives the reasons.

2 Results
=========

The figures of the lane before and after the change are given below. The
simulation time is the sum over the eleven runs and follows the load of the
machine, which was shared with layout runs. The simulated cycles grew by
1.0%.

========================== ================= =================
Figure                     Before            After
========================== ================= =================
bench runs passed          11 of 11          11 of 11
simulated cycles           972,356           981,848
simulation time            6.2 s             8.2 s
sustained rate             7.615 M/s         7.615 M/s
line coverage              99.02%            99.02%
branch coverage            99.03%            99.03%
mutants caught, all        27 of 30          28 of 30
mutants caught, control    18 of 20          18 of 20
mutant check time          204 s             198 s
========================== ================= =================

Both runs drew the same mutants, and only mutant 24 changed its verdict.
In the draw of 30, two more were proved equivalent by the sign-off command
and replaced.

The top after the change reached line coverage of 98.67% (1,926 of 1,952)
and branch coverage of 97.90% (839 of 857), and caught 28 of 30 mutants
and 20 of 20 control mutants. These match bench-01, apart from one line and
two branches that the crossbar's reworked reset check adds, all of them
covered. Its two survivors are the ones that bench-01 explains
(``cap_dist.sv:150`` and ``cap_combine.sv:149``).

The lane's survivors before and after are listed below.

======== =========================================== ======== =============
Mutant   Change                                      Before   After
======== =========================================== ======== =============
6        ``lane_ls.sv:265``, bit 3 of the next value survived survived,
         of ``stored`` inverted                               equivalent
24       ``lane_recip.sv:140``, ``det_q[27]`` stuck  survived caught by
         at 0 in the leading-one search                       ``extremes``
25       ``lane_ls.sv:250``, ``issuing`` stuck at 0  survived survived,
         in ``finish``                                        equivalent
98       ``lane_accept.sv:119``, ``expect_beat ==    survived survived, not
         2'd0`` inverted in ``dmrs_arriving``                 seen at top
107      ``eq_lane.sv:158``, ``slot_valid`` stuck at survived survived,
         1 in ``front_ready``                                 equivalent
======== =========================================== ======== =============

3 Survivors
===========

3.1 Caught
----------

Mutant 24 hides bit 27 of the determinant from the leading-one search, so
a determinant whose top set bit is 27 gets the shift of a lower set bit.
The top bit is 27 when the determinant lies between 2 and 4, which needs
g00 g11 above 2. No case reached it. Over the 49,161 data resource
elements of the eleven cases, the highest top bit was 26, because the
random channels have an average gain of at most 0.28 and the strong
channels of ``extremes`` clip at the input.

The ``extremes`` case now adds narrowband 4 with two PRBs, in which both
users have one high gain on every antenna. User 1 is a quarter turn from
user 0, with the sign alternating by antenna, so the Gram matrix is nearly
diagonal. Both users send the same reference on symbol 3, and the sign
change of user 1 on symbol 10 separates them, as an orthogonal cover does.
The first PRB has a gain of 0.65, which gives g00 and g11 near 1.69 and a
determinant near 2.9, with bit 27 on top. The second has a gain of 0.72 at
a phase of 22.5 degrees plus a multiple of 90, which gives a determinant
near 4.3, with bit 28 on top, while the received values stay inside full
scale. The data is sent at a quarter of the usual amplitude. The largest
received component of the narrowband is 0.97 of full scale on the DMRS
symbols and 0.59 on the data symbols, so nothing clips. Of its 576 data
resource elements, 288 have bit 27 on top and 288 bit 28, and the mutant
fails the case::

    block 4 (output line 720) expected data 1d1ae41ae2e5e31c user 9 scale 7 first 1 last 0
        got data 1122ea1ff0fbfc14 user 9 scale 5 first 1 last 0

The case grew from 8,075 to 10,093 input beats and from 1,440 to 1,728
output beats. The other ten cases are unchanged bit for bit.

3.2 Equivalent
--------------

Mutant 6 inverts bit 3 of the next value of ``stored`` in every cycle, not
only at the start of a job. ``stored`` is read only by ``finish``, which
also needs ``busy``. The front starts a job only while the unit is idle,
when the pipeline is empty, and the job then takes no input. From the
start, ``stored`` therefore runs through one fixed sequence in either
design. The enumeration of that sequence gives the values below for the
cycles after the start in which ``busy`` is 1 and ``issuing`` is 0.

================== ==== ==== ==== ==== ==== ====
Cycle after start  17   18   19   20   21   22
================== ==== ==== ==== ==== ==== ====
RTL                11   12   13   14   15   16
Mutant             19   28   21   30   23   16
================== ==== ==== ==== ==== ==== ====

Both first reach 16 in cycle 22, where ``finish`` rises, and ``busy``
falls at the next edge. While ``issuing`` is 1 (cycles 1 to 16) the
mutant's values are 8 and 0 in turn for six cycles, then 9, 2, 11, 4, 13,
6, 15, 24, 17 and 26, none of them 16. Outside a job the toggling bit is
not read.

Mutant 25 drops ``!issuing`` from ``finish``. ``stored`` is cleared at the
start of a job and counts the valid bit at the end of the five-stage
pipeline, which trails ``issuing`` by five cycles, so it is at most 10
while the job issues. ``busy`` with ``stored`` at 16 therefore implies that
``issuing`` is 0, and the dropped term is always 1 where it matters.

Both arguments were confirmed by an unbounded property check (abc pdr) of
the least-squares unit beside copies carrying either mutant, with the one
assumption that a job starts only while the unit is idle. It proved
``idle``, ``issuing``, ``finish``, ``antenna`` and ``user`` equal in every
cycle after a reset. A copy in which ``stored`` only starts at 8 failed the
same check at step 23.

Mutant 107 removes ``slot_valid[front_slot]`` from ``front_ready``. The two
differ only for a free slot that is fetched and not computed. A header sets
the valid bit and clears both flags. A fetch is done only for a valid slot
(``read_ready``), and a slot is released only once it is computed
(``retire_ready``), while only a header clears ``computed``. A slot that is
not valid is therefore either not fetched or already computed, in every
reachable state, and ``front_ready`` is unchanged.

3.3 Not visible at the top ports
--------------------------------

Mutant 98 makes ``dmrs_arriving`` miss the header beat of a DMRS
subcarrier. The other term, the input register holding a DMRS beat, sets
it one edge later, so a lane with no other DMRS work raises ``dmrs_busy``
one cycle late. This breaks Equalizer lane, section 4.4, at the lane's
port. The only reader of ``dmrs_busy`` is the distributor's fence, which
opens only after four cycles in which no deal beat is offered. The header
was offered in the cycle before, so the fence is closed in the one cycle
that differs. On the later beats of a DMRS subcarrier the mutated term is
true, but ``dmrs_busy`` is then already held by the register term or by
the slot's DMRS bit. The top's outputs are therefore the same, and all
eleven runs passed with the mutant.

Only a check at the lane's ports can catch it. The testbench sees the
top's ports alone, and the sign-off bench check rejects a monitor bound
inside the design, so this needs a bench of the lane itself, as an extra
bench in the lane's sign-off configuration.

4 Not checked
=============

The netlist simulations were not run. The sign-off command's own proof did
not settle mutants 6, 25 and 107 within its time limit, so it still lists
them as survivors, and their equivalence rests on section 3.2. Mutant 98
stays uncaught until the lane has a bench of its own. The top bit of the
determinant now reaches 28 but not 29. That needs a determinant of at
least 8, so g00 + g11 of at least 5.7 and received values of magnitude
near 1.2 on every antenna. Inside the input range such values lie near the
corners of full scale, where the least-squares term, turned by 45 degrees
against the received value, saturates. The lines of ``lane_ls.sv`` that
stay uncovered (the low saturation of the held term and the saturation of
the fold) were not examined.
