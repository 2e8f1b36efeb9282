.. =====================================================================
.. interface.rst
.. Ports, formats and handshakes of Capelin-MUD
.. =====================================================================

=========================
Capelin-MUD interface
=========================

1 Top-level ports
=================

The top level ``capelin`` has one clock, one reset and two streams. Every
port is listed below.

============== ===== ====== ==============================================
Port           Dir   Width  Function
============== ===== ====== ==============================================
clk            in    1      120 MHz clock, 25 MHz in scan shift
rst_n          in    1      reset, active low, asserted asynchronously
test_mode      in    1      1 in scan test, bypasses the reset synchronizer
scan_en        in    1      1 while scan chains shift
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs
in_valid       in    1      input beat valid
in_ready       out   1      input beat accepted when in_valid is 1
in_kind        in    2      0 data, 1 DMRS, 2 configuration, 3 reserved
in_first       in    1      first beat of a subframe or of a packet
in_last        in    1      last beat of a symbol or of a packet
in_data        in    192    beat payload
out_valid      out   1      output beat valid
out_ready      in    1      output beat accepted when out_valid is 1
out_data       out   64     four soft symbols, 8-bit I and Q
out_user       out   4      user number of the beat
out_scale      out   4      block exponent of the beat
out_first      out   1      first beat of a user's block
out_last       out   1      last beat of a user's block
============== ===== ====== ==============================================

Both streams follow the valid/ready rule. A beat moves on the rising edge of
``clk`` at which valid and ready are both 1. A source that asserts valid
holds the beat unchanged until it moves. Ready may change at any time and
never depends combinationally on valid.

2 Input stream
==============

2.1 Sample beats
----------------

A sample beat carries one subcarrier of one symbol. The payload is laid out
as follows. A complex value is 16-bit I in the lower half and 16-bit Q in the
upper half of its 32-bit field, both two's complement.

============== ==============================================================
Bits           Contents
============== ==============================================================
32a+31 : 32a   received value of antenna a (a = 0 to 3)
128+32u+31 :   reference value of user u (u = 0, 1), on DMRS beats only,
128+32u        ignored on data beats
============== ==============================================================

A symbol is 576 beats, subcarrier 0 to 575 of the eight narrowbands in
frequency order. ``in_last`` marks its last beat. A symbol that ends early
(``in_last`` before beat 575) is a cut symbol, and its missing subcarriers
count as not received.

A subframe is 14 symbols, sent in this order: DMRS symbol 3, DMRS symbol 10,
then the data symbols 0 to 2, 4 to 9 and 11 to 13, numbered 0 to 11 as data
symbols. ``in_first`` marks the first beat of the subframe. Sending both DMRS
symbols first gives every data symbol the channel estimate of its own
subframe. A beat with ``in_first`` in the middle of a subframe starts a new
subframe, and the rest of the old one counts as cut.

2.2 Configuration packets
-------------------------

A configuration packet is one to eight beats of kind 2, sent between symbols.
``in_first`` marks its first beat and ``in_last`` its last. Each beat sets one
narrowband, with the fields below.

============== ======= ====================================================
Bits           Field   Meaning
============== ======= ====================================================
2 : 0          nb      narrowband, 0 to 7
5 : 3          first   first PRB of the allocation, 0 to 5
8 : 6          prbs    PRB count, 0 for none, 1 to 6
12 : 9         user0   number of the first user
16 : 13        user1   number of the second user
19 : 17        rep     repetition code, R = 2^rep, 0 to 5
22 : 20        weight  history averaging weight k, 0 to 7
47 : 32        noise   noise level, unsigned, same scale as the Gram matrix
others         --      zero
============== ======= ====================================================

A beat whose allocation runs past PRB 5 (first + prbs > 6), or whose
repetition code is over 5, is rejected and changes nothing.

After reset the ingress drops every beat until one with ``in_first``, which
may be the first beat of a packet or of a subframe.

3 Output stream
===============

A block is the R repetitions of one narrowband's allocation. After its last
repetition the block leaves as user 0's soft symbols followed by user 1's.
Each user's part is the 12 data symbols in order, each of N = 12 x prbs
points in time order, four points a beat. ``out_first`` marks the first beat
and ``out_last`` the last beat of each user's part. A beat is laid out as
follows.

============== ==============================================================
Bits           Contents
============== ==============================================================
16j+7 : 16j    I of soft symbol j of the beat (j = 0 to 3), two's complement
16j+15 : 16j+8 Q of soft symbol j of the beat
============== ==============================================================

``out_scale`` is the block exponent of the data symbol that the beat belongs
to. ``out_user`` is the user's number from the configuration.

4 Lane partition ports
======================

Each ``eq_lane`` has the ports below. Every output is driven by a register and
every input is captured in a register inside the lane.

============== ===== ====== ==============================================
Port           Dir   Width  Function
============== ===== ====== ==============================================
clk            in    1      clock
rst_n          in    1      synchronized reset from the top, active low
scan_en        in    1      scan shift enable, test enable of clock gates
scan_in        in    4      scan chain inputs
scan_out       out   4      scan chain outputs
sub_valid      in    1      deal beat valid for this lane
sub_ready      out   1      deal beat accepted
sub_data       in    64     deal beat payload (shared bus)
sub_tag        in    8      deal beat tag (shared bus)
res_valid      out   1      result valid
res_ready      in    1      result accepted
res_data       out   64     both users' equalized values
res_tag        out   16     result tag
hreq_valid     out   1      history request valid
hreq_ready     in    1      history request accepted
hreq_write     out   1      1 write, 0 read
hreq_addr      out   12     bank (11:9) and word (8:0)
hreq_wdata     out   64     write data
hrsp_valid     in    1      read data valid
hrsp_data      in    64     read data
dmrs_busy      out   1      DMRS work accepted and not yet written
============== ===== ====== ==============================================

4.1 Deal bus
------------

A subcarrier is dealt as a header beat and two data beats, plus a reference
beat on DMRS symbols, in that order. The tag is valid on every beat, and its
bits are given below.

============== ==============================================================
sub_tag bits   Meaning
============== ==============================================================
1 : 0          beat number (0 header, 1 antennas 0 and 1, 2 antennas 2 and 3,
               3 references)
2              DMRS subcarrier
3              second DMRS symbol (symbol 10)
4              restart, so that the pair mean overwrites the history
7 : 5          averaging weight k
============== ==============================================================

The header beat carries the fields below. The data and reference beats carry
bits 63:0, 127:64 and 191:128 of the input beat.

============== ==============================================================
Header bits    Meaning
============== ==============================================================
9 : 0          subcarrier index s, 0 to 575
16 : 10        point index p within the allocation, 0 to 71
19 : 17        narrowband
24 : 20        narrowband-symbol sequence number
25             invalid, set when the narrowband has had no pair mean since
               its restart
41 : 26        noise level
63 : 42        zero
============== ==============================================================

4.2 Results
-----------

A lane returns one result for each data subcarrier, in the order in which it
accepted them. DMRS subcarriers give no result. ``res_data`` holds user 0's
value in bits 31:0 and user 1's in bits 63:32, each 16-bit I low and Q high.
The tag of a result is given below.

============== ==============================================================
res_tag bits   Meaning
============== ==============================================================
6 : 0          point index p
7              invalid
10 : 8         narrowband
15 : 11        narrowband-symbol sequence number
============== ==============================================================

4.3 History port
----------------

Subcarrier s lives in bank s mod 8, at words 7 x (s div 8) to
7 x (s div 8) + 6. A lane issues a read only when it has room for the
answer, so ``hrsp`` has no ready. A lane keeps its outstanding requests in
one bank at a time, so responses return in request order. The words of a
subcarrier are used as follows.

============== ==============================================================
Word           Contents
============== ==============================================================
0 to 3         channel history of antenna a = word, with user 0 in bits
               31:0 and user 1 in bits 63:32, 16-bit I low and Q high
4 to 6         the eight held symbol-3 terms as one 192-bit field (word 4 is
               bits 63:0), with term t = 2a+u in bits 24t+23 : 24t, 12-bit
               I low and 12-bit Q high
============== ==============================================================

A data subcarrier reads words 0 to 3. A symbol-3 subcarrier writes words 4 to
6. A symbol-10 subcarrier reads words 0 to 6 and writes words 0 to 3.

The latency of a read is counted in rising edges of ``clk`` at the lane's
ports, from the edge at which ``hreq_valid`` and ``hreq_ready`` are both 1 to
the edge at which the lane samples the matching ``hrsp_valid``. An
uncontended read takes 5 cycles from any bank. The specification's limit
is 6 cycles.

5 Internal record from the distributor to the collector
=======================================================

For every allocated narrowband in every data symbol, the distributor passes
one record to the collector once it has dealt that narrowband's last
subcarrier of the symbol. When a subframe ends early, it passes the missing
records with a count of zero. The fields of a record are given below.

============== ======= ====================================================
Bits           Field   Meaning
============== ======= ====================================================
2 : 0          nb      narrowband
7 : 3          seq     narrowband-symbol sequence number
14 : 8         count   subcarriers dealt, 0 to 72
17 : 15        prbs    PRB count, N = 12 x prbs
21 : 18        sym     data symbol, 0 to 11
22             first   first repetition of the block
23             last    last repetition of the block
26 : 24        rep     repetition code of the block
30 : 27        user0   user number
34 : 31        user1   user number
35             invalid no pair mean since restart
============== ======= ====================================================

6 Reset
=======

6.1 Assertion
-------------

The design has one reset, ``rst_n``, in its one clock domain. It is asserted
low asynchronously, and the registers behind it clear as soon as it falls.
The front end and the decoder are not reset by it. The state of the design
from the assertion until release is given below.

======================================= ====================================
Item                                    State in reset
======================================= ====================================
registers with a reset                  cleared
datapath registers without a reset      unchanged, but their valid bits are
                                        cleared, so no value is used
``in_ready``                            0, no input beat is accepted
``out_valid``                           0
``sub_ready``, ``res_ready`` and        0 at all lanes, so no lane port
``hreq_ready``                          accepts a transfer
SRAM contents                           kept, except that a word written in
                                        the cycle of the assertion may be
                                        corrupt
channel history                         stale, each narrowband restarts
narrowbands                             idle, with no allocation
IDFT buffers and accumulator banks      free, their contents unused
======================================= ====================================

A corrupt or stale SRAM word is not used after reset. Each history restarts
with an overwrite, data read before that point is flagged invalid, and the
first repetition of a block writes the accumulator rather than adding to
it.

6.2 Minimum length
------------------

``rst_n`` must stay low for at least 4 cycles of ``clk``. The registers clear
without a clock, so the length is set by the parts that have no reset. An
SRAM macro needs a clock edge with its enable low to end an access cut by the
reset, and the latch of each clock gate needs a low phase of ``clk`` to take
its cleared enable. Four cycles cover both with margin, also in test mode,
where the synchronizer does not lengthen the reset.

6.3 Release
-----------

``rst_n`` may rise at any time relative to ``clk``. The synchronizer delays
the release by two cycles, so the registers leave reset after the second
rising edge of ``clk`` that follows the rise of ``rst_n``, in the same cycle
at both levels. No port accepts a transfer before release, and the cycle in
which ``in_ready`` and ``hreq_ready`` first become 1 is given in Input side
and history crossbar, section 7. A source may hold a beat valid through
reset and release, and the beat is accepted at the first edge at which ready
is 1. The ingress then drops beats until one with ``in_first``, as section
2.2 states.

A reset cuts the traffic at both ports. A block that was leaving ends without
``out_last`` on its current part, and the next block starts with
``out_first``. Work inside the design is lost, and the blocks that were being
accumulated are not sent.

6.4 Test mode
-------------

With ``test_mode`` at 1 the synchronizer is bypassed. ``rst_n`` then reaches
all registers directly, and release follows its rising edge without delay.
This mode serves scan test only.

7 Ordering and contention
=========================

7.1 History banks
-----------------

A history bank accepts one request a cycle. Its arbiter grants the four
lanes round-robin, taking the requesting lanes in turn after the one it
granted last, and the bank serves requests in grant order. A request that
loses arbitration waits in the crossbar with ``hreq_ready`` low, for at most
3 cycles. A contended read therefore returns within 8 cycles. The arbiter
is specified in Input side and history crossbar, section 4.3.

Two lanes never use one history word within a symbol, because each
subcarrier of a symbol is dealt to one lane. A lane's own requests pass one
register in issue order, so a symbol-10 subcarrier's writes follow its reads
of the same words.

7.2 Fence after DMRS symbols
----------------------------

The distributor deals the first subcarrier of a symbol that follows a DMRS
symbol only after ``dmrs_busy`` is 0 at all lanes and the crossbar holds no
lane request. Each history write of the DMRS symbol has then passed
arbitration, and a bank serves it before any later read. The fence therefore
holds between DMRS symbols 3 and 10, so that symbol 10 reads the held terms,
and between symbol 10 and the first data symbol, so that the data symbols
read the new history. The exact conditions, and the cycles within which a
lane must raise and may drop ``dmrs_busy``, are given in Input side and
history crossbar, section 3.4.

7.3 Configuration beats
-----------------------

Of several accepted beats for one narrowband before the point at which their
fields apply, the last one applies. A beat that is rejected changes nothing
and does not renew the allocation.

7.4 Dealing and results
-----------------------

The distributor deals each subcarrier to the first ready lane after the one
that took the previous subcarrier, as Input side and history crossbar,
section 3.1 states. The outcome does not depend on the lane, because each
result carries its point index. A lane returns results in the order in which
it accepted the subcarriers.

7.5 IDFT buffers
----------------

The collector takes one lane result at a time, choosing round-robin among
the lanes whose result can be written. Buffers are given to narrowband
symbols in dealing order, so a result whose symbol is not the next one due
waits in its lane until a buffer is free. The order in which the results of
one narrowband symbol are written is free, because each point has words of
its own. A narrowband symbol is complete when the collector holds as many
results as its record of section 5 counts. A symbol with fewer results than
its allocation, or with a result flagged invalid, is passed on as an
erasure. The rules, and the reason why the buffers cannot deadlock, are
given in Output side, sections 1.2 to 1.4.

7.6 Accumulator banks
---------------------

The first repetition of a block writes its accumulator bank, and later
repetitions add to it. After the last repetition the bank is queued for
readout. The combiner takes no job for a bank that is queued or in readout,
and its stall reaches the IDFT, the collector and the lanes in turn. The
accumulation and the readout never use the same bank at once. The modes of
a job are given in Output side, section 3.2.

7.7 Output order
----------------

Banks are read out one at a time, in the order in which their blocks'
last repetitions finish. A block leaves whole, user 0's part and then user
1's, before the next block starts (Output side, section 3.6).
