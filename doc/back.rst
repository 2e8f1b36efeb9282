.. =====================================================================
.. back.rst
.. Output side of Capelin-MUD
.. =====================================================================

==============
Output side
==============

The output side of ``capelin`` turns the lanes' equalized values back into
SC-FDMA soft symbols and hands them to the decoder. The collector gathers the
results of one narrowband symbol in an IDFT buffer, the IDFT transforms each
user's points, and the combiner adds every repetition of a block into the
accumulator bank of its narrowband. After the block's last repetition the
bank is read out through the egress. The units are listed below.

================ ======================================================
Unit             Function
================ ======================================================
cap_collect      lane results into the two IDFT buffers, completion
cap_idft         12- to 72-point inverse DFT with block floating point
cap_combine      repetition accumulation, soft symbol scaling, readout
cap_acc_bank     request register, SRAM and read capture register
cap_egress       output register slice to the decoder
================ ======================================================

The arithmetic of the IDFT and of the combiner is defined by the bit-exact
models ``model/idft.py`` and ``model/combine.py``, which this chapter
describes. A value is written as I and Q integers, two's complement, and
``round(v / 2^s)`` stands for ``(v + 2^(s-1)) >> s`` with an arithmetic
shift.

1 Collector
===========

1.1 Buffers
-----------

The collector owns two IDFT buffers of 256 x 32 bits. A buffer holds one
narrowband symbol, which is identified by its narrowband and sequence number
(``res_tag`` bits 10:8 and 15:11). A lane result for point p is written as
the two words below, each with 16-bit I in bits 15:0 and Q in bits 31:16.

============ ===================================================
Address      Contents
============ ===================================================
p            user 0 value of point p (``res_data`` bits 31:0)
72 + p       user 1 value of point p (``res_data`` bits 63:32)
144 to 255   unused
============ ===================================================

A buffer is in one of three states: free, filling or held by the IDFT.

1.2 Taking results
------------------

The collector takes at most one lane result every four cycles. Each
``lane_res_ready`` is driven by a register and is asserted for one cycle at
a time, to the lane chosen round-robin among those whose result can be
written. A result can be written when its narrowband symbol already has a
filling buffer, or when a buffer is free and the symbol may take it. The
result moves at the edge where the lane's valid and ready are both 1. Its two
words are written in the next two cycles.

A symbol may take a free buffer at its first result when the record queue is
empty or when the record at the head of the queue belongs to that symbol.
Results of any other symbol wait in their lane. The queue holds four records
and ``rec_ready`` is 1 while it has room.

1.3 Records and completion
--------------------------

Records arrive in dealing order. The record at the head of the queue is
attached to the filling buffer of its symbol and leaves the queue. A record
with a count of 0 leaves the queue as a job of its own, without a buffer,
once no buffer is waiting to be handed over.

A filling buffer is complete when its record is attached and it holds as
many results as the record's count. Complete buffers and buffer-less jobs go
to the IDFT in dealing order. The job carries the record with its invalid
bit set when any of the following holds:

- the record's own invalid flag is 1,
- a result of the symbol was flagged invalid,
- the count is less than N = 12 x prbs.

Points never dealt are not cleared, because such a symbol is an erasure and
its values are not used. The IDFT frees the buffer when it has read it for
the last time.

1.4 Freedom from deadlock
-------------------------

A stalled result always belongs to a symbol dealt after every symbol that
holds a buffer. The distributor stops dealing while a record waits, so a
symbol's record is in the queue before any result of a later symbol can
reach the collector, and buffers are therefore taken in dealing order. Each
lane returns results in the order it accepted them, so every result of the
oldest filling symbol is ahead of the stalled results in its lane, and none
of them waits. That symbol completes, the IDFT releases its buffer, and the
oldest waiting symbol takes it. The queue head never waits on a younger
symbol, so a full queue does not block this sequence either.

1.5 Hand-over to the IDFT
-------------------------

The collector and the IDFT are joined by the signals below.

============== ===== ====== ================================================
Signal         Dir   Width  Function
============== ===== ====== ================================================
job_valid      out   1      a job is offered
job_ready      in    1      the IDFT takes the job
job_record     out   36     the record, bit 35 the merged invalid flag
job_done       in    1      one-cycle pulse, the IDFT frees its buffer
buf_enable     in    1      access to the buffer that the IDFT holds
buf_write      in    1      1 write, 0 read
buf_addr       in    8      word address
buf_wdata      in    32     write data
buf_rdata      out   32     read data, two cycles after the read
============== ===== ====== ================================================

The SRAM output of each buffer goes straight into its own capture register,
and ``buf_rdata`` selects the register of the buffer that the IDFT holds.

2 Inverse DFT
=============

2.1 Algorithm
-------------

A user's N = 12m points (m = prbs) are transformed as

``X[k] = sum over n of x[n] exp(+j 2 pi n k / N)``,

without the factor 1/N. The index split is n = m n1 + n2 and
k = k1 + 12 k2, with n1 and k1 from 0 to 11 and n2 and k2 from 0 to m - 1.
The first stage takes, for each n2, the 12-point DFT of the points
x[m n1 + n2] and multiplies its output k1 by the twiddle
exp(+j 2 pi n2 k1 / N). Its results overwrite their inputs, output k1 at
address m k1 + n2. The second stage takes, for each k1, the m-point DFT of
the m consecutive words m k1 to m k1 + m - 1, which gives the points
k1 + 12 k2.

The 12-point DFT uses the prime-factor split 3 x 4. Input n = (4a + 3b) mod
12 enters the 3-point DFT b at position a, and output kb of the 4-point DFT
ka is point k1 = (4 ka + 9 kb) mod 12. The 4-point DFT has no products and
the 3-point DFT has one constant, the square root of 3.

The m-point DFT is computed from the sums a_n = z_n + z_(m-n) and the
differences b_n = z_n - z_(m-n) for n from 1 to K = (m - 1) div 2. Output k
is

``X_k = base_k + sum_n (a_n C(n k) + j b_n S(n k))``,

where ``base_k`` is z_0, plus (-1)^k z_(m/2) when m is even, and C and S are
the cosine and sine of 2 pi n k / m. Outputs k and m - k share their
products and differ only in the sign of the sine terms.

2.2 Coefficients
----------------

Every coefficient is a Q14 integer (16384 is 1.0) taken from one table of
``round(16384 sin(2 pi i / 720))`` for i from 0 to 180. An angle is counted
in steps of 1/720 of a turn and folded into this quarter wave by its
quadrant. The twiddle of first-stage group n2 and output k1 has angle
k1 n2 (60 / m), which never exceeds 550. The m-point coefficient C(n k),
S(n k) has angle ((n k) mod m) (720 / m). The table needs 37 of its 181
entries, and the rest are never addressed.

2.3 First stage arithmetic
--------------------------

Inputs are the lanes' 16-bit values. The steps below give every rounding of
the first stage exactly, for the 3-point DFT of inputs v0, v1, v2, the
4-point DFT of t0 to t3 and the twiddle (c, s).

============================= ================================================
Value                         Definition
============================= ================================================
s, d                          v1 + v2, v1 - v2
p                             round(d x 28378 / 2^14), I and Q apart
c                             2 v0 - s
u0                            2 v0 + 2 s
u1                            (cI - pQ, cQ + pI)
u2                            (cI + pQ, cQ - pI)
t[ka]                         round(u_ka / 2^3), 16 bits
e0, e1, f0, f1                t0 + t2, t0 - t2, t1 + t3, t1 - t3
z for kb = 0, 1, 2, 3         e0 + f0, (e1I - f1Q, e1Q + f1I), e0 - f0,
                              (e1I + f1Q, e1Q - f1I)
r                             round(z / 2^3), 16 bits
y                             (round((rI c - rQ s) / 2^14),
                              round((rI s + rQ c) / 2^14)), 16 bits
============================= ================================================

The stage output y is about the 12-point DFT divided by 32, and no step can
overflow its width.

2.4 Block floating point
------------------------

While the first stage writes a user's results, the IDFT ORs the magnitude
bits ``v xor (v >> 15)`` (bits 14:0) of every I and Q value y. The user's
exponent e is the number of leading zeros of that 15-bit mask, from 0 to 15,
and 15 when the mask is 0. The shift is therefore chosen once per user, after
that user's last first-stage result and before its second stage.

The second stage reads each value as z = (y << e) >> 1, which fits 16 bits.
Output k is

``out_k = sat16(round((2^14 base_k + P) / 2^16))``

with P the sum of the products of section 2.1 for that output. The output
then stands for the unscaled transform as ``X[k] = out_k x 2^(8 - e)`` up to
rounding. Saturation at 16 bits can occur only when the input is nearly
periodic with a large peak. The model's self-test against a floating-point
transform gives about 62 dB of signal to error for full-scale random inputs
and 44 dB at one eighth of full scale.

2.5 Output order
----------------

Points leave one user at a time, user 0 first. Within a user the groups k1 =
0 to 11 follow in order, and each group gives k2 in the order 0, then 1 and
m - 1, 2 and m - 2 and so on, then m/2 when m is even. Points leave at least
2 cycles apart, and two points of one accumulator word at least 6 cycles
apart, at the pace given in section 2.6. An invalid job reads no buffer and
gives N zero points per user, in the same order and at the same rate, with
e = 0.

2.6 Schedule and structure
--------------------------

The IDFT computes with two multiply-accumulate lanes, one for I and one for
Q, and keeps its intermediate values in a working file of twelve words.
Both stages use the same lanes and the same file. The parts are listed
below.

==================== ==========================================================
Part                 Contents
==================== ==========================================================
Working file         12 words of 16-bit I and Q, one write and two read ports
Slot map             the file word of each value, 12 entries of 4 bits
Three-point unit     input, c, d and p registers, one constant multiplier for
                     the square root of 3, used for I and then for Q
Four-point unit      e0 and e1 of the current row
Lanes                a 16 x 16 multiplier and two 32-bit sums each
Loader               exponent shift, pair sums and differences, point k2 = 0
Output               point register and one held point
==================== ==========================================================

Cycles are counted as ticks from the cycle that takes the job (tick 0). The
first stage runs 2m jobs, one for each group n2 and user in the order
(0, user 0), (0, user 1), (1, user 0) and so on. A job reads its 12 inputs
and writes its 12 results. The reads of job 0 reach the buffer in ticks 1
to 12, so ``buf_enable`` rises in the first cycle after the edge that takes
the job. From then on reads use even ticks and writes odd ticks, and job j
writes in ticks 24j + 19 to 24j + 41. A rotation takes one cycle with the
cosine and one with the sine, so a result is written every two cycles.

Each job writes its p-th three-point output into the file word that the
previous job's p-th four-point read has freed, so twelve words hold two
overlapping jobs. The slot map follows this permutation once per job. The
four-point DFT of row ka reads t0 and t2 once into e0 and e1, and reads t1
and t3 again for each of its four rotations.

The second stage starts when the combiner has taken the announcement and
``pt_ready`` is 1, and when the first stage has freed the lanes, which is
always after user 0's exponent is known. It may overlap the last
first-stage job, whose writes keep the odd ticks. Its loads read at most
one word every two cycles. It runs as one sequence of 24 groups, user 0's
k1 = 0 to 11 and then user 1's, one group every P cycles with P = 2m, or 6
for m = 1 and 2. The period follows from the combiner, which needs 2 cycles
of its bank for every point, and from the rule that two points of one
accumulator word arrive at least 6 cycles apart.

A group's words are read in the order z0, z(m/2), z1, z(m-1), z2, z(m-2),
or z0, z1, z(m-1), z2, z(m-2) for odd m. Each word is shifted by the
exponent as it arrives, and one half of the file receives the group as
base+ and base- (z0 plus and minus z(m/2), or z0 twice) followed by a_n and
b_n of each pair. The loader also sums the group's words into point k2 = 0.
Every other output takes a cosine term on a_n and a sine term on b_n for
each n, in both lanes at once, and outputs k and m - k are formed from the
same four sums. The terms of one group run while the next group loads into
the other half of the file. The first point of a pair leaves in the cycle
after its sums are complete and the second two cycles later, so the points
of a group leave every 2 cycles and the same k2 of successive groups P
cycles apart. An invalid job skips the first stage.

The cycle counts below were measured in the unit testbench, from the cycle
after the edge that takes the job to the cycle of the last point, with a
combiner that is always prepared. The first stage column gives the tick of
its last write.

===== ===== ===== ============= ============== ==============
N     m     P     First stage   Valid job      Invalid job
===== ===== ===== ============= ============== ==============
12    1     6     65            188            147
24    2     6     113           253            154
36    3     6     161           303            156
48    4     8     209           399            206
60    5     10    257           497            256
72    6     12    305           593            306
===== ===== ===== ============= ============== ==============

The 72-point job stays within the budget of 600 cycles for one narrowband
symbol, with 7 cycles to spare.

2.7 Connection to the combiner
------------------------------

The IDFT announces each job to the combiner as soon as it takes it, so that
the combiner can prepare the bank while the first stage runs. It starts the
second stage only when ``pt_ready`` is 1, and from then on the combiner
takes every point in the cycle it is valid. The signals are listed below.

============== ===== ====== ================================================
Signal         Dir   Width  Function
============== ===== ====== ================================================
sym_valid      out   1      a job is announced
sym_ready      in    1      the combiner takes the announcement
sym_record     out   36     the job's record with the merged invalid flag
pt_valid       out   1      one point, for one cycle
pt_ready       in    1      the combiner is prepared for the announced job
pt_data        out   32     16-bit I low and Q high
pt_index       out   7      time index k of the point
pt_user        out   1      user of the point
pt_exp         out   4      the user's exponent e
pt_last        out   1      last point of the job
============== ===== ====== ================================================

3 Combiner
==========

3.1 Accumulator words
---------------------

The accumulator bank of a narrowband is ``cap_acc_bank`` number nb. It holds
four soft symbols a word, soft symbol j of a word with 8-bit I in bits
16j+7:16j and 8-bit Q in bits 16j+15:16j+8. The word map is given below,
for user u, data symbol d and point k.

================= ============================= ==========================
Words             Address                       Contents
================= ============================= ==========================
soft symbols      216 u + 18 d + (k div 4)      point k in soft symbol
                                                k mod 4
exponents         432 + 12 u + d                bits 3:0 exponent E, bit 4
                                                set, other bits 0
unused            456 to 511                    not accessed
================= ============================= ==========================

3.2 Accumulation
----------------

Each job adds one user's data symbol into its bank at a time, with the
record's fields first, rep (h = rep, R = 2^h), invalid and sym. The stored
exponent word gives set and E. The mode of a user's symbol is chosen as
follows.

================================== ======= =================================
Condition                          Mode    Effect
================================== ======= =================================
first, invalid                     zero    soft symbols and exponent word
                                           written as 0
first, valid                       write   soft symbols written as c, word
                                           written as set = 1, E = e
not first, invalid                 skip    nothing written
not first, valid, set = 0          write   as above
not first, valid, set = 1          add     soft symbols become
                                           sat8(old + c), word unchanged
================================== ======= =================================

An erasure therefore adds nothing, and when it is the block's first
repetition it clears the words, so stale contents never reach the decoder.
The first valid repetition fixes the exponent of its user and data symbol.

3.3 Soft symbol arithmetic
--------------------------

The contribution of an output value v (I or Q of one point) is

``c = sat(8 - h, align(v, t))``,

with t = 7 + h in write mode and t = 7 + h + e - E in add mode.
``align(v, t)`` is round(v / 2^t) for t greater than 0 and v << -t
otherwise. ``sat(b, x)`` limits x to the range -2^(b-1) to 2^(b-1) - 1, so a
contribution has h bits of headroom. R contributions at the same exponent
then sum to at most 127 and at least -128, so the 8-bit sum saturates only
when later repetitions are larger than the first. The sum is saturated to
8 bits in add mode.

3.4 Meaning of the scale
------------------------

A block's soft symbol a of user u and data symbol d, with the exponent word's
E, relates to the lane results by

``sum over repetitions of X[k] = a x 2^(15 + h - E)``,

where X is the unscaled transform of section 2.1 in lane-result units
(Q13). ``out_scale`` is E, and 0 when every repetition of that data symbol
was an erasure, in which case the soft symbols are 0.

3.5 Sequence of a job
---------------------

The combiner takes the announcement of a job when the job's bank is neither
waiting for nor in readout, and its previous job is finished. It then reads
the exponent words of both users for the data symbol, chooses their modes
and asserts ``pt_ready``. Every point is read, merged into its soft symbol
lane and written back, the write coming five cycles after the read. Points
of one word arrive at least 6 cycles apart, so a read never sees a word whose
write is still pending. At the end of the job the exponent words are written
where the mode requires it.

When the job's record has last = 1 and sym = 11, the bank is queued for
readout, with the record's prbs and user numbers.

3.6 Readout
-----------

Banks are read out one at a time, in the order they were queued. For user 0
and then user 1, and for each data symbol d from 0 to 11, the exponent word
is read first and the N/4 soft symbol words follow. Each soft symbol word
becomes one beat with the user's number from the record, ``out_scale`` from
the exponent word, ``out_first`` on the first beat of the user and
``out_last`` on the last. A block of N points leaves in 2 x 12 x N/4 beats.
The pace of the readout is free.

Reads are issued only while the four-entry beat queue has room for their
data, so the readout stops without loss when ``out_ready`` is 0. A bank that
is queued or in readout takes no new job, and the combiner's stall reaches
the IDFT, the collector and the lanes in turn.

3.7 Bank access
---------------

The combiner drives the eight banks through the signals below, bank b in
slice b of each vector. The accumulation and the readout use different banks
at any time.

============== ===== ====== ================================================
Signal         Dir   Width  Function
============== ===== ====== ================================================
bank_req_valid out   8      request to bank b
bank_req_write out   8      1 write, 0 read
bank_req_addr  out   72     word address, 9 bits a bank
bank_req_wdata out   512    write data, 64 bits a bank
bank_rsp_valid in    8      read data valid
bank_rsp_data  in    512    read data, 64 bits a bank
============== ===== ====== ================================================

4 Accumulator bank
==================

``cap_acc_bank`` registers a request, presents it to its 512 x 64 SRAM in
the next cycle and captures the read word in the cycle after. A request
driven in cycle c therefore has its data on ``rsp_data`` with ``rsp_valid``
at 1 in cycle c + 3. The bank itself never refuses a request. The SRAM
contents survive reset, which is why the first repetition of a block writes
and never adds.

5 Egress
========

``cap_egress`` is a two-entry register slice. Every ``out_*`` signal is
driven by a register, and ``beat_ready`` is driven by a register that is 1
while the second entry is empty, so the decoder may hold ``out_ready`` at 0
for any time and no beat is lost.
