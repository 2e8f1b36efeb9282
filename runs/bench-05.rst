.. =====================================================================
.. bench-05.rst
.. Wrapped sequence numbers at the collector
.. =====================================================================

==============================================
bench-05: wrapped sequence numbers
==============================================

1 Cause
=======

Mutant 102 of the top holds ``buffer_state[b] == BUF_FILL &&
!buffer_has_record[b]`` at 1 in the search for the buffer that the record
at the head of the queue attaches to (``rtl/cap_collect.sv``, line 253,
``u_collect.attach_found``). It survived the eleven runs of the top's
testbench in release 1.1 (run capelin-22) and, as mutant 104, in release
1.0. The search is a loop over the two buffers, and the mutant sits on the
copy for buffer 0 alone. In sign-off's mutated netlist the changed term
lies in the copy whose match gives way when both copies match, and the
last match of the loop sets the index, so that copy is the one for buffer
0. A copy of the RTL with the change in the copy for buffer 0 passed all
eleven runs, as sign-off's own run of the mutant did.

With the mutant, buffer 0 takes any record whose narrowband and sequence
number match the symbol that it held last, whatever its state. A buffer
keeps that symbol after the IDFT frees it, and the sequence number is one
5-bit count that wraps after 32 data symbols (Input side and history
crossbar, section 3.2). A record attached to a free buffer leaves the
queue, and the allocation at the symbol's first result then clears the
buffer's record flag. The buffer never completes, and since jobs leave in
dealing order, no later job leaves either. In the eleven runs a freed
buffer 0 is taken again within a few symbols, because the collector
allocates buffer 0 ahead of buffer 1, so its symbol never lasts the 32
data symbols that a match needs.

A reset gives a second route to a match, because it restarts the count at
0 and leaves the buffers' symbols as they were. A case made for this in
the build folder, one data symbol of sequence number 0, a reset and a new
subframe, also failed with the mutant at its watchdog. It was not kept,
since the case below catches the mutant on both copies.

2 Case
======

The new case ``wrap`` is written by the reference model's case generator
like the others, and runs as ``+test=wrap +seed=12``. Narrowband 1 has one
PRB. Its data symbols 0 and 1, of sequence numbers 0 and 1, fill buffers
0 and 1, and the rest of that subframe is cut. A subframe with no
allocation follows, and then one in which data symbols 0 to 7 end before
narrowband 1. Data symbol 8 then carries sequence number 0 again, and
data symbol 9 sequence number 1, while both buffers are free and still
hold the symbols of the first subframe. An idle stretch of 2,500 cycles
ahead of data symbol 8 lets the IDFT clear the 18 records of count 0,
about 160 cycles each, so that the record of data symbol 8 waits at the
head of the queue for its first result. The case has 851 input beats and
144 output beats, and takes 8,676 cycles.

The mutant was applied by hand to a copy of ``rtl/cap_collect.sv``, once
to the copy for buffer 0, as sign-off draws it, and once to the copy for
buffer 1. The unchanged RTL passes the run, and both mutants fail it at
the watchdog with the second block missing::

    BENCH FAIL
    %Error: capelin_tb.sv:181: Assertion failed in capelin_tb.fail: cycle 119342: watchdog expired at input line 853, output line 72, 72 output beats

A copy of the collector that printed its attach and allocation events
showed the cause. With the mutant on buffer 0, the record of data symbol 8
attached to buffer 0 at cycle 4,631 while the buffer was free, and the
first result allocated the buffer at cycle 4,679. Without it, the record
attached one cycle after that allocation. Over 20 seeds with 20% input and
output stalls and a random start of every register without reset, the
unchanged RTL passed every run and each of the two mutants failed every
run. The case therefore rests on the order of the traffic and not on the
stall pattern of seed 12.

The case is an extra bench in the top's sign-off configuration, so the
release's eleven runs in the design description are unchanged. ``make
cases`` writes every earlier case byte for byte as before. The top's gating
bench replays the case too, where it compared 5,334 cycles with release 1.0
and no output differed.

3 Results
=========

Sign-off's design, bench, coverage and mutant checks ran on the RTL before
and after the change, on commit ``0385f16`` and with the extra bench added.
Both drew the mutants of capelin-22. After the change the mutant check
gave::

    PASS  mutants      2 of 2 items passed, 281 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 2 (all): rtl/cap_dist.sv:150: ...
            note: survivor 29 (all): rtl/cap_combine.sv:150: ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

and listed mutant 102 as caught by ``capelin_tb.test=wrap,seed=12``. The
figures are given below. The simulation time is the sum over the runs and
follows the load of the machine.

=========================== ================= =======================
Figure                      Before            After
=========================== ================= =======================
bench runs passed           11 of 11          11 of 11
``wrap`` on unmutated RTL   not run           passed, 8,676 cycles
simulation time             9.5 s             10.7 s
line coverage               99.46%            99.46%
branch coverage             99.20%            99.20%
mutants caught, all         28 of 30          28 of 30
mutants caught, control     19 of 20          20 of 20
mutant 102                  survived          caught by ``wrap``
mutant check time           286 s             281 s
=========================== ================= =======================

4 Survivors 2 and 29
====================

Mutant 2 of this draw holds ``sub_ready`` of the lane next in turn at 0 in
the distributor's lane search (``rtl/cap_dist.sv``, line 150). In the
mutated netlist it sits on the copy of offset 0, whose lane index is
``lane_next`` itself and which overrides the others. It is therefore the
change that run record bench-01 gives as its mutant 1. Applied by hand to
a copy of the distributor, it passed all twelve runs with the same output
beats. Their ends moved by 10 to 2,955 cycles, more than the 0 to 50 that
bench-01 measured on the RTL of its time, and the workload measured
13.483 M/s against 13.496 M/s, still over the specification's budget of
12 M/s. The latency run with the lane monitors bound failed on it, as
bench-01 states, and also found no read with all four lanes on one bank::

    headers dealt by lane: 257 244 256 246, 982 out of turn
    BENCH FAIL

The same run on the unchanged RTL passed with no header out of turn.
Run record bench-06 later found that sign-off's mutant 2 is not this
change. It holds the term only where it forms ``lane_found``, so the
deal order stays and only the cycle of some deals moves.

Mutant 29 makes ``total >= 25`` into ``total >= 24``, the change of
bench-01's mutant 26, now on line 150. The combiner's two softening
functions of release 1.1, typed again in Python, gave the same soft symbol
with and without it for every 16-bit input, every total from 0 to 63 and
every headroom, so bench-01's reason still holds. The shifted register
``p_shift_i`` differs at a total of 24, but only the softening step reads
it.

5 Not run
=========

The case ran on the RTL only. In capelin-22 sign-off's netlist runs took
the eleven runs alone, and the case was not run on a netlist by hand
either. A release run
judges the eleven runs alone, so mutant 102 would still be listed as a
survivor there, and the control figure that binds at a release stays at
95%. The 20-seed runs and the two hand-made mutants used a copy of the
sign-off bench's build with the changed RTL, not sign-off's own mutated
netlist.
