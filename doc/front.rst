.. =====================================================================
.. front.rst
.. Input side, history crossbar and memories of Capelin-MUD
.. =====================================================================

==================================
Input side and history crossbar
==================================

The input side of ``capelin`` takes the 192-bit stream from the front end,
keeps the configuration of the eight narrowbands and deals every allocated
subcarrier to one of the four equalizer lanes. The lanes reach the eight
history banks through the history crossbar. The ports and formats named here
are those of the interface chapter, which this chapter does not repeat.

The units of the input side are listed below.

================ ======================================================
Unit             Function
================ ======================================================
cap_ingress      pin and framing register pairs, framing, counts
cap_dist         configuration tables, dealing, fence, records
cap_xbar         four lane ports to eight banks, fixed-latency return
cap_hist_bank    bank request register, SRAM, read capture register
cap_ingress_skid two-entry skid buffer of the ingress
cap_dist_config  configuration tables and block state
cap_reset_sync   reset synchronizer with test bypass
cap_clock_gate   clock gate cell wrapper
cap_gated_words  register words, each clocked through its own gate
cap_sram_512x64  512 x 64 single-port SRAM wrapper
cap_sram_256x32  256 x 32 single-port SRAM wrapper
================ ======================================================

1 Ingress
=========

1.1 Input pipeline
------------------

Every input beat passes two register stages before the distributor uses it.
The stages are listed below, counted from the rising edge at which a beat
moves on the input port (``in_valid`` and ``in_ready`` both 1).

===== ====================== ==============================================
Edge  Register               Place
===== ====================== ==============================================
0     pin register pair      beside the input pins on the north edge
1     framing register pair  beside the distributor on the west side
2     deal bus register      beside the distributor, drives the lane channel
===== ====================== ==============================================

Both register pairs are two-entry skid buffers whose ready is driven by a
register and is 1 while the second entry is empty. The pin pair holds 196
bits an entry (``in_data``, ``in_kind``, ``in_first`` and ``in_last``), and
its ready is ``in_ready``, so the front end can send one beat every cycle
while the design keeps up. The framing pair holds 220 bits an entry, the beat
with its subcarrier index, narrowband, PRB and symbol position. Its
registered ready keeps the decision of the distributor off the path to the
pin registers, which lie across the die.

A beat that moves at edge n is in the framing pair after edge n+1 when the
framing pair has room. With a free lane, no fence and no subframe start, the
header of its subcarrier is on the deal bus after edge n+2.

1.2 Framing
-----------

The ingress counts subcarriers and symbols from the markers of the stream.
A sample beat is a beat of kind 0 or 1. Its kind is not checked, because the
position of the symbol in the subframe decides whether it is a DMRS or a data
beat.

The rules below are applied in stream order.

1. After reset every beat is dropped until one with ``in_first``. From
   that beat on configuration beats are taken, and sample beats are taken
   from the first sample beat with ``in_first``.
2. A sample beat with ``in_first`` starts a subframe with symbol position 0
   and subcarrier 0. If a subframe was in progress, its remaining symbols
   count as not received.
3. Symbol positions 0 and 1 are DMRS symbols 3 and 10. Positions 2 to 13 are
   data symbols 0 to 11.
4. A sample beat with ``in_last`` ends its symbol. The next sample beat
   starts the next position at subcarrier 0.
5. Sample beats after subcarrier 575 of a symbol are dropped. One of them
   that carries ``in_last`` still ends the symbol.
6. After the end of position 13, sample beats are dropped until the next
   one with ``in_first``.
7. A configuration beat between or inside symbols changes no count.
8. Beats of kind 3 and rejected configuration beats (section 2.1) are
   dropped and change nothing, also when they carry ``in_first``.

A dropped beat is taken from the port like any other beat, so it costs one
cycle and never stalls the stream.

2 Configuration
===============

2.1 Tables
----------

Each narrowband has a pending entry, which a configuration beat writes at
once, and an active entry, which the distributor deals with. A beat whose
allocation runs past PRB 5 (first + prbs > 6, also with a PRB count of 0) or
whose repetition code is over 5 is rejected, and a rejected beat changes no
register. Bits outside the fields of the interface chapter are ignored. The
registers of one narrowband are listed below.

================ ======= =================================================
Register         Bits    Contents
================ ======= =================================================
pending alloc    17      first PRB, PRB count, user0, user1, repetition code
renewed          1       a beat for this narrowband arrived in the block
pending tuning   19      noise level and averaging weight
active alloc     17      the allocation that is dealt
active tuning    19      the noise level and weight that are dealt
idle             1       no active allocation
repetition       5       repetition number of the current subframe
restart          1       the next complete pair mean overwrites the history
has mean         1       a complete pair mean exists since the restart
symbol 3 done    1       every allocated subcarrier of DMRS symbol 3 dealt
================ ======= =================================================

The pending and active entries are loaded through clock gates, because they
change a few times a subframe at most. Each narrowband has one gate for its
pending entry and one for its active allocation, and one gate serves the
active tuning of all eight, so the tables use 17 gates.

2.2 Subframe start
------------------

All changes of the active entries happen at a subframe start, which is the
moment the first sample beat of a subframe reaches the distributor. A packet
therefore applies to the first subframe whose first beat follows it on the
stream. At each subframe start every narrowband is updated as follows.

1. The active tuning is loaded from the pending tuning.
2. A narrowband is at a block boundary when it is idle or when its last
   subframe was the last repetition of its block (repetition number
   R - 1, with R = 2^rep).
3. At a block boundary a narrowband that was renewed with a PRB count other
   than 0 loads the pending allocation into the active one, sets its
   repetition number to 0 and leaves idle. A narrowband that was not renewed,
   or was renewed with a PRB count of 0, becomes idle. The renewed flag is
   cleared.
4. Away from a block boundary the repetition number is incremented and the
   allocation is kept, whatever packets arrived.
5. Symbol 3 done is cleared.

The table below gives the result of each kind of packet.

=========================================== ===============================
Packet for the narrowband                   Effect
=========================================== ===============================
noise level or weight changed               next subframe start
allocation, users or repetition code        next block boundary
none during a block                         idle after the block
PRB count 0                                 idle after the block
any packet while idle                       next subframe start
after reset, before the first subframe      first subframe
rejected beat                               none
=========================================== ===============================

2.3 Restart
-----------

A narrowband restarts when it leaves idle, or when at a block boundary the
new allocation differs from the old one in first PRB, PRB count, user0 or
user1. A renewal with the same values is not a restart, and neither is a
change of the repetition code alone. A restart sets the restart flag and
clears the has mean flag. Reset makes every narrowband idle, so every
narrowband restarts when it is first allocated and the history contents
left in the SRAMs are never used as valid.

3 Distributor
=============

3.1 Dealing
-----------

A sample beat of subcarrier s = 72 nb + 12 prb + i is allocated when its
narrowband is active and first <= prb < first + prbs. On DMRS symbol 10 it is
dealt only if symbol 3 done is set for its narrowband (section 3.3). Every
other sample beat is dropped at one per cycle. The point index is
p = 12 (prb - first) + i.

An allocated subcarrier is dealt to one lane as a header beat, antenna beats
1 and 2, and on DMRS symbols a reference beat, in that order and one beat
per cycle at most. The lane is chosen when the header is placed on the bus.
It is the first lane whose ``sub_ready`` is 1, searched from the lane after
the one that took the previous subcarrier, and from lane 0 after reset. If
no lane is ready the header waits. Each beat moves at the edge where the
lane's ``sub_valid`` and ``sub_ready`` are both 1, and the beat stays on the
bus until then. At most one ``sub_valid`` is 1 at a time.

The fields that the distributor puts into the header and the tag are given
below.

============== ============================================================
Field          Value
============== ============================================================
s, p, nb       from the beat and the active allocation
sequence       the current sequence number (section 3.2)
invalid        1 while the narrowband has no complete pair mean
noise level    active tuning of the narrowband
DMRS           1 on symbol positions 0 and 1
second DMRS    1 on symbol position 1
restart        the narrowband's restart flag, on every subcarrier
weight         active tuning of the narrowband
============== ============================================================

Lanes use the restart flag only on symbol 10. Invalid and the sequence number
have no meaning on DMRS subcarriers.

A dropped beat takes one cycle. A subframe start adds one cycle before its
first beat is dealt. Each record that is sent at the end of a cut symbol or
subframe takes one cycle. A data symbol that ends while records of it are
still owed takes one cycle more, and so does each data symbol that a
subframe start closes. A subframe start that closes data symbols adds one
cycle before their records. A record that falls due at a dealt subcarrier
costs no cycle.

3.2 Sequence number
-------------------

The narrowband-symbol sequence number is one 5-bit count for all narrowbands.
It advances by one at the end of every data symbol of a subframe, whether the
symbol was received, cut or missing, and wraps from 31 to 0. It is 0 after
reset. All subcarriers and records of one data symbol carry the same value.

3.3 Pair-mean validity
----------------------

The pair mean of a narrowband is complete in a subframe when both DMRS
symbols delivered every allocated subcarrier of that narrowband. The flags of
section 2.1 follow these rules.

1. Symbol 3 done is set when the last allocated subcarrier of the narrowband
   in symbol 3 is dealt.
2. If symbol 3 done is clear, the narrowband's subcarriers of symbol 10 are
   dropped. Their held terms were not all written in this subframe, so a fold
   would use stale terms.
3. When the last allocated subcarrier of the narrowband in symbol 10 is dealt
   with symbol 3 done set, has mean is set and the restart flag is cleared.
4. Data subcarriers are dealt with invalid equal to the inverse of has mean.

A cut symbol 3 therefore leaves the history of the narrowband as it was, and
the data symbols of that subframe keep the validity of the previous one. A
cut symbol 10 after a complete symbol 3 folds the subcarriers it delivered.
After a restart such a cut keeps the restart flag set and has mean clear, so
the next complete pair overwrites every subcarrier again.

3.4 Fence
---------

The distributor keeps a fence after DMRS work, so a history read never
overtakes a history write and symbol 10 finds the terms that symbol 3 held.
The fence is armed when a symbol in which at least one DMRS subcarrier was
dealt ends, at its last beat or at the next subframe start if it was cut
without ``in_last``. While it is armed, the next subcarrier to be dealt waits
until all of the conditions below hold, and dealing it disarms the fence.

1. The deal bus has been empty for 4 cycles.
2. ``dmrs_busy`` is 0 on every lane.
3. Every lane ingress register of the crossbar is empty.

A symbol in which nothing was dealt leaves the fence armed, and dropped beats
never wait at it.

A lane must raise ``dmrs_busy`` within 3 cycles after the edge that takes the
last beat of a DMRS subcarrier, and must hold it until the edge at which the
crossbar takes the last history write of that work.

The fence does not order a data read that a lane still holds back against
the writes of the next subframe's symbol 10 to the same subcarrier, because
no lane reports its outstanding reads. That order rests on the lane, which
issues the reads of its slots in acceptance order well before symbol 3 and
the fence after it have passed.

3.5 Records
-----------

The distributor passes one record for every active narrowband in every data
symbol, in narrowband order, on ``rec_valid``, ``rec_ready`` and
``rec_data``. The record of a narrowband leaves once the last beat of its last
allocated subcarrier is on the deal bus, with a count of 12 x prbs. When a
symbol ends early, the narrowbands not yet recorded are sent at the symbol's
end. The one that the cut fell into carries the number of its subcarriers
dealt, and the later ones carry 0. When a subframe ends early, the records of
every data symbol not yet ended are sent before the new subframe starts, with
a count of 0 and their own sequence numbers. Records carry the block
parameters of the subframe they belong to.

The fields of a record take the values below.

============== ============================================================
Field          Value
============== ============================================================
nb, seq        narrowband and sequence number of the data symbol
count          subcarriers dealt, 0 to 72
prbs, user0,   active allocation of the narrowband
user1, rep
sym            data symbol, 0 to 11
first          1 when the repetition number is 0
last           1 when the repetition number is R - 1
invalid        1 while the narrowband has no complete pair mean
============== ============================================================

A record that is due while the record register is still full holds the
distributor until ``rec_ready`` empties it.

4 History crossbar
==================

4.1 Stages
----------

The crossbar connects the history ports of the four lanes to the eight banks.
A request is taken when ``hreq_valid`` and ``hreq_ready`` are both 1, and the
field ``hreq_addr[11:9]`` selects the bank. The stages are listed below,
counted from the edge that takes the request.

===== ========================================= =========================
Edge  Register                                  Place
===== ========================================= =========================
0     lane ingress register                     crossbar hub
1     bank request register, after arbitration  bank pin channel
2     SRAM input latch                          macro
3     read capture register                     bank pin channel
4     return register, selected by lane         crossbar hub
5     lane input register                       lane
===== ========================================= =========================

An uncontended read taken at edge n therefore has ``hrsp_valid`` at 1 after
edge n+4 for exactly one cycle, and the lane holds the data after edge n+5.
This holds for every lane and every bank. A write takes the same path to
edge 2 and returns nothing.

4.2 Port rules
--------------

``hreq_ready`` is driven by a register and is 1 while the lane's ingress
register is empty. A request leaves the ingress register at the edge that
grants it, and ``hreq_ready`` returns to 1 in the next cycle, so a lane
can issue one request every two cycles. The signal ``xbar_empty`` tells the
distributor that all four ingress registers are empty.

4.3 Arbitration and order
-------------------------

Each bank has a round-robin arbiter over the four ingress registers that
hold a request for it. If lane g was granted last by the bank, the priority
in the next cycle is g+1, g+2, g+3 and g, counted modulo 4. After reset g is
0 in every bank, so lane 1 comes first. A bank takes one request every
cycle, so a request waits at most 3 cycles behind the other lanes.
``hrsp_valid`` of a read taken at edge n is then 1 after edge n+7 at the
latest, and the lane samples it at edge n+8. A bank serves its requests in
grant order. Two requests that meet on one word are executed in the order of
their grants, and a read granted after a write to the same word returns the
written data. Every lane gets at most one response in a cycle, because it
has one ingress register, and its responses return in the order of its
requests.

5 History banks
===============

Each bank ``u_hist_bankN`` holds the subcarriers s with s mod 8 = N. Its bank
request register drives the SRAM inputs directly, and its read capture
register takes the SRAM output with no logic in between. The capture register
loads in every cycle and is qualified by the crossbar's return valid. The
SRAM contents survive reset and are marked stale by the restart of
section 2.3.

6 SRAM wrappers
===============

``cap_sram_512x64`` and ``cap_sram_256x32`` contain one macro each,
RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist. Their
ports are ``clk``, ``enable``, ``write``, ``addr``, ``wdata`` and ``rdata``.
The macro pins are tied as shown below.

============ ============================================================
Macro pin    Connection
============ ============================================================
A_MEN        enable
A_WEN        enable and write
A_REN        enable and not write
A_DLY        1
A_BM         all ones
A_BIST_*     0
============ ============================================================

A read with ``enable`` at 1 and ``write`` at 0 at edge n gives its word on
``rdata`` after edge n, and ``rdata`` holds it until the next read. A write
leaves ``rdata`` unchanged.

7 Reset
=======

``rst_n`` is asserted asynchronously. ``cap_reset_sync`` holds two
flip-flops that are cleared by ``rst_n`` and release the reset two rising
edges after ``rst_n`` rises. Its output resets every register of the top and
drives the ``rst_n`` port of every lane, so the whole design leaves reset in
one cycle. With ``test_mode`` at 1 the synchronizer is bypassed and
``rst_n`` reaches every register directly.

The state after reset is given below.

========================= =================================================
Item                      State after reset
========================= =================================================
in_ready, hreq_ready      0 in reset and in the first cycle after release
framing                   every beat dropped until one with in_first
narrowbands               idle, restart set, has mean clear
sequence number           0
deal bus, records         empty
history SRAM contents     unchanged and stale
========================= =================================================

``in_ready`` first becomes 1 after the third rising edge of ``clk`` that
follows the rise of ``rst_n`` (the first with ``test_mode`` at 1), so a beat
can first move at the fourth. A rise of ``rst_n`` inside the synchronizer's
recovery window can add one cycle.

The minimum reset length of 4 cycles and its reason are given in the
Capelin-MUD interface, section 6.2. The input side needs no more, because
every register of it clears on the assertion.

8 Clock gates
=============

``cap_clock_gate`` wraps one ``sg13g2_slgcp_1`` cell. Its ports are ``clk``,
``enable``, ``test_enable`` and ``gated_clk``, and ``test_enable`` is driven by
``scan_en`` so the gated registers shift in scan. At the top the 17 gates of
section 2.1 clock the configuration tables, whose registers have no reset
and no load enable. Their values are used only for narrowbands that a
configuration beat has written. Since release 1.1 every other group of
eight or more register bits that loads on one enable is also clocked
through a gate (Capelin-MUD specification, section 3.4), and
``cap_gated_words`` holds a word array whose words each load through a
gate on their own write, in place of a write multiplexer per word.

9 Scan wiring
=============

The top has eight chains. Top chain c (0 to 7) passes two chains of lane
c / 2 in series, as given below. The top's own registers are inserted into
each chain ahead of ``scan_out[c]`` after synthesis.

======= ======== ============================== ==============
Chain   Lane     Lane chains in order           Output
======= ======== ============================== ==============
0       u_lane0  0, 1                           scan_out[0]
1       u_lane0  2, 3                           scan_out[1]
2       u_lane1  0, 1                           scan_out[2]
3       u_lane1  2, 3                           scan_out[3]
4       u_lane2  0, 1                           scan_out[4]
5       u_lane2  2, 3                           scan_out[5]
6       u_lane3  0, 1                           scan_out[6]
7       u_lane3  2, 3                           scan_out[7]
======= ======== ============================== ==============

``scan_en`` drives every lane's ``scan_en`` and the test enable of every
clock gate. ``test_mode`` drives the reset bypass.

10 Instances
============

The instances of the input side in ``capelin`` are listed below.

===================================== ===================================
Instance                              Module
===================================== ===================================
u_reset_sync                          cap_reset_sync
u_ingress                             cap_ingress
u_ingress.u_pin_skid                  cap_ingress_skid
u_ingress.u_frame_skid                cap_ingress_skid
u_dist                                cap_dist
u_dist.u_config                       cap_dist_config
u_xbar                                cap_xbar
u_hist_bank0 to u_hist_bank7          cap_hist_bank
u_hist_bankN.u_sram.u_macro           RM_IHPSG13_1P_512x64_c2_bm_bist
u_lane0 to u_lane3                    eq_lane
===================================== ===================================
