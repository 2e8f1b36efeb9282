.. =====================================================================
.. lane.rst
.. Function and arithmetic of the equalizer lane
.. =====================================================================

=========================
Equalizer lane
=========================

The equalizer lane ``eq_lane`` takes subcarriers from the deal bus and keeps
up to ``RE_SLOTS`` of them in its slot file. A DMRS subcarrier of symbol 3 leaves
its least-squares terms in the history bank as held terms. A DMRS subcarrier
of symbol 10 reads the history and the held terms back, forms the pair mean
and folds it into the history. A data subcarrier reads the history, solves
the regularized 2 x 2 normal equations of both users and returns one result.
The ports and word layouts are those of the interface chapter, section 4.

The lane contains the units below. Four registered 16 x 16 multipliers
serve them as section 3.2 states.

================== =========================================================
Unit               Function
================== =========================================================
``lane_accept``    input register of the deal bus, slot allocation
``lane_slots``     slot register file and slot states
``lane_hist_port`` history requests, response capture, slot retirement
``lane_ls``        least-squares terms, held terms, pair mean and fold
``lane_gram``      regularized Gram matrix and matched filter
``lane_recip``     determinant and its normalized reciprocal
``lane_apply``     numerators and scaled results of both users
``lane_result``    result register
``lane_mult``      signed 16 x 16 multiplier, registered operands and
                   product
================== =========================================================

``RE_SLOTS`` is 3 and may be set from 3 to 6. It sets the size of the slot
file and nothing in the arithmetic or the rate. Three slots bring the
synthesized lane nearest its estimate of 17,000 cells, and each further slot
adds about 1,400 cells.

1 Number formats
================

Samples, references and channel values are Q15 (the integer over 2^15). The
Gram matrix, the matched filter, the noise level and the results are Q13.
The front end scales its output so that every entry of the channel matrix H
has a magnitude between 1/8 and 1 and every received component stays inside
-1 to +1. A sum that can pass the range of its format saturates as section 2
states, as the diagonal of the Gram matrix does with four antennas at full
gain.

The quantities of the lane have the formats below.

============================ ======= ========= ==============================
Quantity                     Width   Format    Where
============================ ======= ========= ==============================
received value y, antenna a  16 I/Q  Q15       deal beats 1 and 2
reference r, user u          16 I/Q  Q15       deal beat 3
least-squares term z         16 I/Q  Q15       inside the lane
held term c                  12 I/Q  Q11       history words 4 to 6
channel history h            16 I/Q  Q15       history words 0 to 3
noise level                  16      Q13       header bits 41:26, unsigned
Gram entries g00, g11, g01   16      Q13       inside the lane
matched filter v0, v1        16 I/Q  Q13       inside the lane
determinant det              30      Q26       inside the lane
reciprocal r                 16      see 2.5   inside the lane
result x0, x1                16 I/Q  Q13       res_data
============================ ======= ========= ==============================

2 Arithmetic
============

2.1 Notation
------------

Every value is a two's complement integer. ``rnd(x, s)`` is
``(x + 2^(s-1)) >> s`` with an arithmetic shift, so a tie rounds towards
plus infinity. ``sat_n(x)`` clamps x to the range of an n-bit two's
complement number. A product or sum written without either is exact. The
bit-exact reference of this section is the lane model of the project, whose
functions ``ls_terms``, ``hold``, ``pair_fold`` and ``equalize`` the
top-level model and testbench call.

2.2 Least-squares terms
-----------------------

For every DMRS subcarrier, antenna a and user u, the lane forms
``z = y_a * conj(r_u)``:

    zI = sat16(rnd(yI rI + yQ rQ, 15))

    zQ = sat16(rnd(yQ rI - yI rQ, 15))

2.3 Held terms and the pair fold
--------------------------------

On symbol 3 each component of a term is reduced to ``c = sat12(rnd(z, 4))``
and written to history words 4 to 6 as term 2a+u.

On symbol 10 the lane reads words 0 to 6, forms its own terms z10 and, for
each component, the pair mean ``p = ((c << 4) + z10) >> 1``. The new history
is

    h' = p                              when the restart bit of the tag is 1

    h' = sat16(h + ((p - h) >> k))      otherwise

where k is the averaging weight of the tag (0 to 7) and both shifts are
arithmetic. The four words of h' are written back to words 0 to 3. The sum
of the pair mean is 17 bits wide and halves back into 16 bits, so it needs
no saturation.

2.4 Gram matrix and matched filter
----------------------------------

For a data subcarrier the lane reads h from words 0 to 3 and forms, with
sums over the four antennas,

    g00 = sat16(sat16(rnd(sum(hI0^2 + hQ0^2), 17)) + noise)

    g11 = sat16(sat16(rnd(sum(hI1^2 + hQ1^2), 17)) + noise)

    g01I = sat16(rnd(sum(hI0 hI1 + hQ0 hQ1), 17))

    g01Q = sat16(rnd(sum(hI0 hQ1 - hQ0 hI1), 17))

    vuI = sat16(rnd(sum(hIu yI + hQu yQ), 17))

    vuQ = sat16(rnd(sum(hIu yQ - hQu yI), 17))

where the digit after h is the user. Each sum holds eight products and is
exact before it is rounded.

2.5 Determinant and reciprocal
------------------------------

The determinant is ``det = g00 g11 - (g01I^2 + g01Q^2)``, exact. A value
below 1, which rounding and saturation give for a singular channel, is
replaced by 1. Because g00 and g11 are below 2^15, det is below 2^30.

The reciprocal is normalized. With msb(det) the index of the highest set
bit, the lane takes

    e = 30 - msb(det), from 1 to 30

    m = (det << e) >> 16, from 2^14 to 2^15 - 1

    r = T[m[13:8]], with T[i] = round(2^28 / (2^14 + 2^8 i + 2^7))

and then two Newton steps, each of

    d = rnd(2^29 - m r, 14)

    r = rnd(r d, 14)

The result r is close to 2^28 / m, so 1/det is close to r 2^(e-44). The
table has 64 entries, from T[0] = 16257 to T[63] = 8224. The seed is within
2^-7 of the reciprocal and the first step comes to about one unit of r, so
the second step settles only the last bit. Over every m in range, d stays
between 16258 and 16511 and r at or below 16384, so both fit 16 bits, and
the final r is within 0.86 of 2^28 / m.

2.6 Numerators and results
--------------------------

The numerators of ``x = adj(G) v / det`` are exact:

    n0 = g11 v0 - g01 v1

    n1 = g00 v1 - conj(g01) v0

Each part is normalized by the shift of the determinant, rounded to 16 bits
and multiplied by the reciprocal:

    q = sat16(rnd(n << e, 18))

    x = sat16(rnd(q r, 13))

The result is Q13 and saturates at a magnitude of 4. The shift by e keeps
15 significant bits in q for every channel gain in the stated range. A
fixed rounding of n would keep only about 5 bits at a gain of 1/8. A
subcarrier whose header has the invalid bit set is computed in the same way,
and its result carries res_tag bit 7.

2.7 Accuracy
------------

The model's self-test draws random channels, QPSK symbols of amplitude 0.5
and noise of standard deviation 0.02 per component, and compares each
result with the floating-point MMSE solution for the same quantized H, y
and noise level. It also compares the pair mean of a restart with the
channel when user 1's references change sign between the two DMRS symbols.
The figures below come from 20,000 channels for each range of gains.

=============== ================== =============== ============ ===============
Entry gains     Result error, rms  99th percentile Largest      Pair mean error
=============== ================== =============== ============ ===============
1/8 to 1/2      1.0e-3             3.3e-3          4.4e-2       2.0e-4
1/8 to 1        3.8e-4             1.1e-3          5.2e-3       2.0e-4
=============== ================== =============== ============ ===============

Result errors are relative to the magnitude of the exact result, and pair
mean errors are absolute. The largest result errors come from nearly
singular channels, where the quantization of G dominates.

3 Schedule
==========

3.1 Slots
---------

A slot holds one subcarrier from its header beat until the lane no longer
needs its inputs. It contains the header fields, the four received values,
the two references, the four history words and the three held words. Every
stage serves the slots in the order in which they were accepted. The states
of a slot are listed below.

============ =================================================================
State        Left when
============ =================================================================
free         a header beat leaves the input register
filling      the last beat of the subcarrier is stored
fetching     every history read of the slot has returned (none on symbol 3)
ready        the front of the datapath starts the subcarrier
computing    the front has read every input of the slot
writing      the last history write of a DMRS slot is accepted
============ =================================================================

A data slot is freed as soon as its last product is issued, because the later
stages carry their own copies of the values and the tag. A DMRS slot is
freed when its last history write is accepted.

3.2 Multipliers
---------------

Every multiplier registers both operands and the product, so a product is
ready two edges after its operands are selected. The table below gives the
share of each unit.

================ ========================= ========================= ==============
Unit             Multipliers               Products per subcarrier   Issue cycles
================ ========================= ========================= ==============
``lane_gram``    2, with lane_ls           64 on data                32
``lane_ls``      2, with lane_gram         32 on DMRS                16
``lane_recip``   1                         3 determinant, 4 Newton   7 of 18
``lane_apply``   1                         12 numerators, 4 results  16 of 21
================ ========================= ========================= ==============

The front of the datapath is the Gram unit and the least-squares unit, which
take the slots in order, one subcarrier at a time. Each cycle they add or
subtract the two products of one pair, so the 32 cycles of a data subcarrier
form eight sums for each antenna. The front stays on a DMRS slot until its
last fold, because the fold reads the old history and the held terms from
the slot. The least-squares unit then keeps its results until the last
history write of the slot is accepted, and the history port writes them from
there.

The reciprocal and apply units form the back end. They start together on
the Gram results of one subcarrier, which the Gram unit holds until the last
numerator product is issued. The apply unit forms the numerators while the
reciprocal loop runs, then waits for the reciprocal and for the result
register to be free, and finishes with the normalization and the four
products of the results.

3.3 Rate and latency
--------------------

The front sets the rate. A data subcarrier takes 33 cycles of it, the 32
issue cycles and one cycle to start the next. A DMRS subcarrier takes 16
issue cycles, the fold and the history writes, which come to about 29
cycles on symbol 3 and 31 on symbol 10 with uncontended history reads.
The back end
takes 27 cycles for a subcarrier and works on the previous one while the
front forms the next. The lane therefore keeps one subcarrier every 40
cycles with room to spare, as long as the deal bus and the history port
keep up.

A data result reaches the result register 83 cycles after its header beat
is accepted, with ``res_ready`` at 1, a deal bus that keeps up and
uncontended reads through the crossbar of Input side and history
crossbar, section 4.

4 Port behaviour
================

4.1 Deal port
-------------

A beat moves on every edge at which ``sub_valid`` and ``sub_ready`` are both
1. The lane expects the beats of a subcarrier in the order of the interface
chapter (header, antennas 0 and 1, antennas 2 and 3, then references on
DMRS) and counts them itself. ``sub_ready`` is a register. It is 1 for every
beat after the header, and for a header only while the slot that the header
will take is free, so a beat never waits inside the lane.

4.2 History port
----------------

Reads are issued for one slot at a time, in ascending word order, and the
reads of the next slot wait until every response of the previous one has
returned. Requests are therefore outstanding in one bank at a time, and
every read has its place in a slot before it is issued. Writes are issued for
the oldest DMRS slot whose arithmetic is done, in ascending word order, and
take precedence over reads. A request is held unchanged until ``hreq_ready``
is 1. Word w of subcarrier s has bank s mod 8 and word 7 (s div 8) + w.

A read is outstanding from the edge that takes it until the edge at which
its response is sampled. Whether a response sampled at the taking edge
itself counts for that read is free. A response that arrives while no read
of the lane is outstanding is dropped. The lane does not check that a read reaches a word after the write
that updates it. The fence of the distributor after a DMRS symbol ensures
this between symbols, and within a symbol every subcarrier has its own
words.

4.3 Results
-----------

Data results leave in acceptance order with the tag of interface section
4.2. A result enters the result register only while the register is empty,
so ``res_valid`` is 0 for at least one cycle between two results. While a
result waits for ``res_ready``, the back end and the Gram unit keep the
results that follow, and then the slots fill and ``sub_ready`` falls.
Under a result stall the lane so holds up to ``RE_SLOTS`` + 5 data
subcarriers, and it drops none.

4.4 DMRS busy
-------------

``dmrs_busy`` is 1 from the edge that accepts the header of a DMRS
subcarrier until the edge that accepts its last history write, and for as
long as any other accepted DMRS subcarrier is unfinished. Otherwise it is 0,
so it falls at the edge that accepts the last history write of the last
DMRS subcarrier in the lane.

5 Reset and test
================

``rst_n`` clears every control register asynchronously. These are the valid
bit of the input register, the slot states, the stage pointers and
counters, the history request, the pipeline valid bits and the result
register. Datapath registers keep their values, which are never used before
a valid bit marks them. While ``rst_n`` is 0, ``sub_ready``, ``res_valid``,
``hreq_valid`` and ``dmrs_busy`` are 0. One cycle of ``rst_n`` at 0 clears
the lane. ``sub_ready`` rises at the first edge after ``rst_n`` is released,
so the first beat can move at the second.

Every register is a scan flip-flop in the netlist. The chains on
``scan_in[3:0]`` and ``scan_out[3:0]`` are stitched after placement. The
slot file is clocked through one clock gate for each group of fields that is
written together (11 for each slot), the Gram accumulators through one each
and the result buffer of the least-squares unit through one. Every gate has
``scan_en`` as its test enable.
