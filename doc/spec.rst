.. =====================================================================
.. spec.rst
.. Specification of the Capelin-MUD receiver
.. =====================================================================

#########################
Capelin-MUD specification
#########################

========
1 Design
========

Capelin-MUD is the multi-user PUSCH receiver of an LTE-M small-cell
baseband. It serves the eight narrowbands of a 10 MHz carrier received on
four antennas. Two repeating devices share each narrowband, and joint MMSE
per subcarrier separates them. The design is built on IHP SG13G2 as one top
level, ``capelin``, which holds four copies of the hardened equalizer lane
``eq_lane`` and 18 SRAM macros.

Samples arrive from the front-end FFT on a 192-bit stream, and soft symbols
leave for the decoder on a 64-bit stream. Between the two, the data passes
these stages:

1. The ingress accepts sample beats and configuration packets.
2. The distributor deals each allocated subcarrier to a free lane and drops
   the others.
3. On a DMRS symbol a lane forms least-squares channel terms and folds them
   into the channel history. On a data symbol it reads the history, inverts
   the regularized 2x2 Gram matrix and applies the weights.
4. The collector writes each lane result into the IDFT buffer of its
   narrowband symbol.
5. The IDFT turns each user's 12 to 72 points back into SC-FDMA soft
   symbols.
6. The combiner adds each repetition into the accumulator banks, and after
   the last repetition the egress streams the block to the decoder.

The ports, beat formats, handshakes and reset are specified in the
Capelin-MUD interface. Sizes, coordinates and timing figures in this
specification are estimates from the plan until synthesis and placement
replace them. Measured figures are kept in the run records.

=====================
2 Operation and rates
=====================

2.1 Carrier and subframe
========================

The carrier has 8 narrowbands of 6 PRBs, which gives 576 subcarriers. A
subframe lasts 1 ms and has 14 symbols. Symbols 3 and 10 carry DMRS and the
other 12 carry data. A symbol lasts 8,571 cycles on average. The front end
sends both DMRS symbols of a subframe ahead of its data symbols, so each
data symbol is equalized with the pair mean of the same subframe.

2.2 Allocations, blocks and restarts
====================================

Each narrowband is configured by packets on the input stream with an
allocation (first PRB and PRB count), two user numbers, a repetition count
R, a noise level and a history averaging weight k. A block is the R
repetitions of one allocation, one repetition per subframe. The allocation,
the users and the repetition count change only at a block boundary, which is
the subframe after the block's last repetition. Noise level and weight change
at the next subframe. Work already dealt keeps the parameters it was dealt
with, and the IDFT size and repetition count travel with their block.

A packet beat for a narrowband received during a block renews the
allocation for a further block with that beat's fields. Without a renewal
the allocation ends after its last repetition and the narrowband becomes
idle. An idle narrowband takes a new allocation at the next subframe. After
reset every narrowband is idle, so a packet sent before the first subframe
applies from subframe 0. The effect of each kind of packet is given in Input
side and history crossbar, section 2.2.

A restart makes the first pair mean overwrite the history instead of folding
into it. A narrowband restarts when it leaves the idle state and when a
renewal changes its allocation or either user. Results of a narrowband with
no pair mean since its restart are flagged invalid, and the combiner adds
them as zero, which the decoder sees as an erasure.

2.3 Throughput budget
=====================

The rates below set the throughput budget. The lane's budget is 40 cycles
for every subcarrier, DMRS or data, and its design takes 33 cycles for a
data subcarrier (Equalizer lane, section 3.3). The IDFT takes 593 cycles
from a 72-point job of both users to its last point, and the next job one
cycle later (Output side, section 2.6).

============================= ==================================== ============
Quantity                      Derivation                           Value
============================= ==================================== ============
data resource elements needed 576 x 12 symbols x 1,000 per second  6.912 M/s
lane rate, budget             4 lanes x 120 MHz / 40 cycles        12 M/s
lane rate, design             4 lanes x 120 MHz / 33 cycles        14.5 M/s
IDFT rate                     72 points x 120 MHz / 594 cycles     14.5 M/s
collector                     one result every 4 cycles            30 M/s
deal bus                      3 beats a data subcarrier            40 M/s
lane occupancy per subframe   14 x 576 x 40 / 4 of 120,000 cycles  80,640 (67%)
IDFT load per symbol          8 x 594 of 8,571 cycles              4,752 (55%)
============================= ==================================== ============

The collector fills one IDFT buffer while the IDFT works on the other, so
the IDFT and the lanes run side by side, at the same rate of one
narrowband symbol every 594 cycles. The IDFT is therefore busy through
every data symbol and sets the sustained rate, with the lanes a few
cycles behind it. The DMRS symbols, which have no IDFT work, occupy only
the lanes.

The workload run of the top's testbench sends two subframes with every
narrowband allocated in full and an input that never stalls. It measured
13.496 M data resource elements per second, 95% above the rate needed, as
the allocated data beats that the input accepts over the cycles from the
first of them to the last. The run takes 136,794 cycles from the start of
the simulation to its end, the fixed drain after the last output beat
included.
Over the run's window the IDFT held a job in 92.2% of the cycles, the
collector had both buffers taken in 89.1%, and the lanes' deal ports were
busy in 59 to 76%. The ingress and the deal bus were busy in 12%, and the
egress in 4% (run record rate-01).

2.4 Flow control
================

Internal links use valid and ready. A stalled stage holds its data, so
backpressure from the decoder reaches ``in_ready`` and no accepted beat is
lost. Beats are discarded only where the framing rules of Input side and
history crossbar, section 1.2, say so, and subcarriers outside the
allocations are dropped by the distributor.

==================================
3 Levels, clocks, modes and resets
==================================

3.1 Levels and names
====================

The names below are fixed, because the sign-off limits use them.

============ ======================= ========================================
Item         Name                    Value
============ ======================= ========================================
top level    ``capelin``             one instance
partition    ``eq_lane``             instances ``u_lane0`` to ``u_lane3``
clock        ``clk``                 8.333 ns in ``func``, 40 ns in ``shift``
modes        ``func``, ``shift``     ``shift`` holds ``scan_en`` and
                                     ``test_mode`` at 1
reset        ``rst_n``               active low, asserted asynchronously
============ ======================= ========================================

3.2 Clock
=========

The design has one clock domain. The front end and the decoder share
``clk``, and no other signal than ``rst_n`` crosses into the design
asynchronously.

3.3 Reset
=========

The top holds the only reset synchronizer (``cap_reset_sync``, two
flip-flops). Its output drives the top's registers and the ``rst_n`` ports
of the lanes as a timed signal, so the whole design leaves reset in the same
cycle. With ``test_mode`` at 1 the synchronizer is bypassed and ``rst_n``
reaches every register directly. The outcome of a reset, its minimum length
and its release are specified in the Capelin-MUD interface, section 6.

3.4 Scan and clock gating
=========================

Every register is a scan flip-flop. Clock gates are ``sg13g2_slgcp_1`` cells
behind ``cap_clock_gate``, with their test enable on ``scan_en``. Each lane
has four chains on the scan ports that its RTL declares, and the layout
stitches them after placement. The top builds eight chains of
balanced length from the top's registers and the sixteen lane chains, in the
order given in Input side and history crossbar, section 9.

Every group of at least eight register bits that loads on one enable is
clocked through its own gate, and the enable multiplexer in front of the
group is removed, so the registers load on every gated edge. The gate's
enable is the condition under which the group took a new value before,
and where one group loads under several conditions the enable is their OR
and the selection stays behind the gate. Registers with no enable of
their own stay ungated, and so do valid and handshake bits, since a gate
on a valid alone could be held open without any output showing it. An
asynchronous reset acts through a closed gate. The distributor's two-bit
beat count loads with the deal bus registers but stays ungated. Every
later deal depends on its reset value, and a simulation from a random
start can leave registers behind a closed gate unreset (integration
notes, section 4). The clock tree balances
each gate's sub-tree against the ungated registers, so both kinds arrive
together (Capelin-MUD checks, clock report). At the top the mean arrival
stays where release 1.0 had it. In the lane each gate adds a stage, so the
lane's own mean arrival is later, by 0.24 ns at the slow corner in run
capelin-22, and the top's tree clocks the lanes earlier by about as much.
The port budgets count from the mean arrival, so they stand. The reason
for each group is its enable duty in the workload run (run record
power-01).

The gated groups of the lane are listed below. The slot registers of
``lane_slots``, ``lane_ls`` and ``lane_gram`` were gated before, through
42 gates.

================== =================== =================================== ======
Module             Gate                Enable                              Bits
================== =================== =================================== ======
``lane_accept``    ``u_beat_gate``     sub beat accepted                   72
``lane_hist_port`` ``u_response_gate`` ``hrsp_valid``                      64
``lane_hist_port`` ``u_request_gate``  write or read issued                76
``lane_gram``      ``u_job_gate``      job start                           32
``lane_gram``      ``u_hold_gate``     last issue                          32
``lane_gram``      ``u_out_gate``      transfer to the solver              144
``lane_recip``     ``u_sum_gate``      steps 2 to 4                        33
``lane_recip``     ``u_det_gate``      step 5                              30
``lane_recip``     ``u_norm_gate``     step 6                              35
``lane_recip``     ``u_mant_gate``     step 7                              15
``lane_recip``     ``u_recip_gate``    steps 8, 13 and 17                  16
``lane_apply``     ``u_tag_gate``      job start                           16
``lane_apply``     ``u_out_tag_gate``  last step advanced                  16
``lane_apply``     ``u_acc_gate``      accumulate stage valid              34
``lane_apply``     ``g_numerator[*]``  numerator word n written, 4 gates   4 x 34
``lane_apply``     ``u_shifted_gate``  steps 13 to 16                      64
``lane_apply``     ``g_data[*]``       result part k, step 16 + k, 4 gates 4 x 16
``lane_result``    ``u_result_gate``   result pushed                       80
================== =================== =================================== ======

The gated groups of the top are listed below. A word array
(``cap_gated_words``) clocks each word through its own gate, which
replaces the write multiplexer of every word. The repetition counts of
the distributor share the existing gate of its tuning registers, whose
enable is the same.

========================== =========================================== ==================================== ==========
Unit                       Gate                                        Enable                               Bits
========================== =========================================== ==================================== ==========
``u_ingress.u_pin_skid``   ``u_output_gate``                           output word loaded                   196
``u_ingress.u_pin_skid``   ``u_skid_gate``                             skid loaded                          196
``u_ingress.u_frame_skid`` ``u_output_gate``                           output word loaded                   220
``u_ingress.u_frame_skid`` ``u_skid_gate``                             skid loaded                          220
``u_ingress``              ``u_count_gate``                            sample beat framed                   26
``u_dist``                 ``u_deal_gate``                             header or data loaded                72
``u_dist``                 ``u_record_gate``                           record loaded                        36
``u_dist.u_config``        ``u_tuning_gate``                           configuration applied (shared)       40
``u_xbar``                 ``g_ingress[*].u_ingress_gate``             lane request taken, 4 gates          4 x 82
``u_acc_bank*``            ``u_request_gate``                          request valid, 8 gates               8 x 73
``u_collect``              ``u_hold_gate``                             grant taken                          72
``u_collect``              ``u_queue.g_word[*]``                       queue word n pushed, 4 gates         4 x 36
``u_collect``              ``u_symbols.g_word[*]``                     buffer b allocated, 2 gates          2 x 8
``u_collect``              ``u_records.g_word[*]``                     record attached to buffer b, 2 gates 2 x 36
``u_idft``                 ``u_job_gate``                              job loaded                           48
``u_idft``                 ``u_tick_gate``                             first pass or job load               9
``u_idft``                 ``u_map_gate``                              job load or map step                 40
``u_idft``                 ``u_file.g_word[*]``                        file word n written, 12 gates        12 x 32
``u_idft``                 ``u_v0_gate``, ``u_v1_gate``, ``u_cd_gate`` first arrival of tag 0, 1, 2         32, 32, 72
``u_idft``                 ``u_pending_gate``                          pending word loaded                  32
``u_idft``                 ``u_pair_gate``                             second arrival held                  32
``u_idft``                 ``u_sum_gate``                              second arrival                       36
``u_idft``                 ``u_row_gate``                              output row                           68
``u_idft``                 ``u_second_tick_gate``                      second pass running                  9
``u_idft``                 ``u_angle_gate``                            rotation step                        10
``u_idft``                 ``u_mult_gate``                             rotation product                     32
``u_idft``                 ``u_emitted_gate``                          output counted                       8
``u_idft``                 ``u_hold_gate``                             output word held                     40
``u_idft``                 ``g_mask[*].u_mask_gate``                   user mask written, 2 gates           2 x 15
``u_combine``              ``u_record_gate``                           symbol record taken                  36
``u_combine``              ``u_wdata_gate``                            accumulator write data due           64
``u_combine``              ``u_queue.g_word[*]``                       queue word n pushed, 8 gates         8 x 14
``u_combine``              ``u_readout_gate``                          readout started                      14
``u_combine``              ``u_out_address_gate``                      readout address issued               9
``u_combine``              ``u_beats.g_word[*]``                       beat word n pushed, 4 gates          4 x 74
``u_egress``               ``u_head_gate``                             head word loaded                     74
``u_egress``               ``u_skid_gate``                             skid word loaded                     74
========================== =========================================== ==================================== ==========

The gated and ungated register bits of each level are counted below in
the synthesized netlists of release 1.1.

========= ========== ============ ============ =============
Level     Registers  Gated        Ungated      Clock gates
========= ========== ============ ============ =============
eq_lane   4,044      3,542        502          66
capelin   7,405      4,357        3,048        92
========= ========== ============ ============ =============

The ungated registers load in every cycle with no enable of their own
(the multipliers' operands, the history banks' requests and captures, the
crossbar's lane stages and the IDFT's multiply pipeline), or are valid,
handshake and state bits, or sit in enable groups under eight bits.

=================
4 Top-level units
=================

The top level contains the units below.

================= ==========================================================
Unit              Function
================= ==========================================================
``cap_ingress``   skid buffer at the input pins, configuration parser,
                  subframe and symbol count
``cap_dist``      deals subcarriers to lanes, tags each with narrowband,
                  symbol sequence and parameters, holds the symbol fence
``cap_xbar``      four lane ports to eight history banks, round-robin per
                  bank, fixed-latency return
``cap_hist_bank`` request register, SRAM wrapper and read capture register
                  (eight instances)
``cap_collect``   four lane results to the IDFT buffers
``cap_idft``      mixed-radix inverse DFT of 12, 24, 36, 48, 60 or 72
                  points, block floating point
``cap_combine``   repetition accumulation, block scaling to 8-bit I/Q,
                  readout
``cap_acc_bank``  SRAM wrapper with read-modify-write sequencing (eight
                  instances)
``cap_egress``    output stream to the decoder
================= ==========================================================

================
5 Equalizer lane
================

5.1 Function
============

A lane takes one subcarrier at a time from the deal bus and keeps up to
``RE_SLOTS`` subcarriers in its slot file. The parameter may be set from 3 to
6, and its value is chosen after the first synthesis to bring the lane
nearest its cell estimate. The units, number formats, arithmetic and
schedule of the lane, and the chosen value, are given in Equalizer lane.

5.2 Channel estimate
====================

For antenna a and user u, the least-squares term of a DMRS subcarrier is
``z = y_a * conj(r_u)``. The two users' references are orthogonal only over
the pair of DMRS symbols of a subframe, so one symbol cannot separate them.
Symbol 3 therefore writes its terms to the history bank as held values.
Symbol 10 reads them back and forms the pair mean ``p = (z3 + z10) / 2``,
which is the least-squares estimate for that subframe. The pair mean is
folded across subframes as ``h = h + (p - h) * 2^-k``, where k = 0 keeps
only the newest pair. After a restart the pair mean replaces ``h``.

5.3 Equalization
================

On a data subcarrier the lane reads the 4 x 2 channel matrix H and forms the
regularized Gram matrix ``G = H^H H + noise * I`` and the matched filter
output ``v = H^H y``. Both users' values are then ``x = adj(G) v / det(G)``.
The reciprocal of the determinant starts from a normalized seed table and
takes two Newton steps. This loop is the hardest path of the lane. The back
end that holds it works on one subcarrier while the Gram unit forms the
next, which hides its latency.

A data subcarrier needs 87 real products on four 16 x 16 multipliers, which
is 54% of the 160 multiplier cycles of a 40-cycle period. Each multiplier
has registered operands and product, and their shares are given in
Equalizer lane, section 3.2.

==========
6 Memories
==========

6.1 Macros
==========

The 18 SRAMs are IHP single-port macros behind the wrappers
``cap_sram_512x64`` and ``cap_sram_256x32``, with the BIST inputs tied off
and ``A_DLY`` tied to 1. They are listed below.

================= ================================= ===== ==================
Memory            Macro                             Count Bank or use
================= ================================= ===== ==================
history bank      RM_IHPSG13_1P_512x64_c2_bm_bist   8     subcarrier mod 8
IDFT buffer       RM_IHPSG13_1P_256x32_c2_bm_bist   2     one narrowband
                                                          symbol each
accumulator bank  RM_IHPSG13_1P_512x64_c2_bm_bist   8     narrowband
================= ================================= ===== ==================

The 512x64 macro is 784.48 x 191.34 um and the 256x32 macro 416.64 x
118.78 um. Both bring all their pins out on one long edge. A read is
captured in a register beside the macro with no logic in between, and the
timing of the macro's paths is derived in section 11.3.

6.2 Maps and capacity
=====================

The history map is given in the Capelin-MUD interface, section 4.3. Words 0
to 3 of a subcarrier hold the history of one antenna each, with both users
at 16-bit I/Q, and words 4 to 6 hold the eight symbol-3 terms at 12-bit I/Q.
An IDFT buffer holds both users of one narrowband symbol at 16-bit I/Q. An
accumulator word holds four soft symbols of one user, and each data symbol
of each user has one more word for its block exponent. The word maps of the
buffers and banks are given in Output side, sections 1.1 and 3.1. The use of
each memory is derived below.

================= ============================================== ===== =====
Memory            Words used                                     Used  Words
================= ============================================== ===== =====
history bank      72 subcarriers x 7                             504   512
IDFT buffer       72 points x 2 users                            144   256
accumulator bank  2 users x 12 symbols x (72 / 4 + 1)            456   512
================= ============================================== ===== =====

6.3 Control pins
================

Each wrapper drives the macro's control pins from its ``enable`` and
``write`` inputs as given below. The macro samples them at the rising
clock edge.

========= ======================================
Pin       High when
========= ======================================
``A_MEN`` ``enable``
``A_WEN`` ``enable`` and ``write``
``A_REN`` ``enable`` and not ``write``
========= ======================================

The table gives the function from release 1.2.1 on. Releases 1.0 to 1.2
drove ``A_WEN`` from ``write`` and ``A_REN`` from its inverse, also while
``enable`` was low, so one of the two was high in almost every disabled
cycle. The macro makes no access while ``A_MEN`` is low, so the read
data, the contents and the function at the ports are the same in every
release. Its typical Liberty charges a clock edge with ``A_MEN`` low and
``A_REN`` or ``A_WEN`` high, which the gating avoids. Release 1.2.1 made
the gating in metal only, with two spare AND2 gates at each macro, and
later releases synthesize it from the RTL. In every release ``A_REN`` is
low during a write, so a write leaves the last read word on ``rdata``.

==================
7 History crossbar
==================

7.1 Latency
===========

The crossbar ``cap_xbar`` joins the four lane history ports to the eight
history banks in both directions, 64 bits wide. A read passes five register
stages: the lane ingress register in the crossbar hub, the bank request
register in the bank's pin channel, the SRAM's input latch, the read capture
register in the pin channel and the return register in the hub, before the
lane input register takes the data. The stages are listed with their edges
in Input side and history crossbar, section 4.1.

An uncontended read therefore returns in 5 cycles from any bank, against
the specification's limit of 6. The spare cycle is kept for a repeater
register, which the layout may need on the longest run between the hub and a
bank. The measurement of the latency at the lane port is defined in the
Capelin-MUD interface, section 4.3.

7.2 Contention and ordering
===========================

Each bank arbitrates round-robin among the four lanes and serves requests in
grant order, so a request waits at most 3 cycles. The distributor holds a
fence after each DMRS symbol, so a history read never overtakes the write it
depends on. The rules are given in the Capelin-MUD interface, section 7.

Because bank = s mod 8, consecutive subcarriers fall in consecutive banks and
the load spreads evenly. The bank load below assumes four lanes at their
peak rate.

================= ============================== ==========================
Symbol            Accesses per subcarrier        Bank occupancy
================= ============================== ==========================
data              4 reads                        2 per 40 cycles (5%)
DMRS symbol 3     3 writes                       1.5 per 40 cycles (4%)
DMRS symbol 10    7 reads and 4 writes           5.5 per 40 cycles (14%)
================= ============================== ==========================

===========
8 Floorplan
===========

8.1 Regions
===========

The data flows in a U. The input pins sit on the west half of the north
edge, the input runs down the west side to the distributor, and the lanes
sit in a row along the south edge, placed R0, MY, R0, MY with plain
channels between them. The lane channel above the row carries the deal bus,
the lane side of the crossbar and the collector. The SRAM field fills the
middle in two columns of eight 512x64 macros, history banks in the lower
four rows and accumulator banks in the upper four, with the crossbar hub in
the spine between the columns. Results climb the east side through the IDFT
to the combiner and the output pins on the east half of the north edge. The
coordinates of the regions, lanes and macros are given in Top-level
floorplan, sections 3 to 5.

8.2 SRAM field
==============

Macros face in pairs across pin channels of 160 um, the lower macro of a
pair placed MX and the upper R0, so that both bring their pins to the
channel. A pin channel holds the request and capture registers of its
banks. The plan estimated about 280 wires at the spine end of a channel.
The placed design has about 440 at the channel of history pair 0, because
part of each bank's request selection is placed beside its register, so
the channels and the spine were widened (Top-level floorplan, section 5).
The macros' Metal4 pins reach 45 um into the macro, where Metal5 can drop
onto them.

Eight macro rows and four pin channels take nearly the whole height of the
field, so the side regions take all units that need not sit in a pin
channel. Metal5 runs east-west and is the only signal layer over a macro,
so the north-south buses run in the spine or in a side region.

8.3 Pins
========

The wide interfaces are on the north edge, the input in the front end's pin
order and the output after it in the decoder's. Clock, reset and scan pins
are on the south edge. A lane has its interface pins on its north edge and
its clock, reset and scan pins on its south edge. The pin groups are given
in Top-level floorplan, section 6.

8.4 Spare cells
===============

From release 1.2 both levels carry spare cells in their base layers, so
that a late logic change can be made in the metal and via layers alone.
Spares sit in clusters. A cluster holds the gates that a small fix needs,
with every input tied low through a tie cell of the cluster (eight pins a
tie, the kit's fanout limit) and every output open. A change in metal cuts
a tie and wires a signal to the gate. The mix of one cluster is given
below.

=================== ====================== ===== ===========================
Kind                Cell                   Count Use
=================== ====================== ===== ===========================
AND2                ``sg13g2_and2_2``      4     gating an enable or request
NAND2, NOR2         ``sg13g2_nand2_1``,    2 + 2 general logic
                    ``sg13g2_nor2_1``
inverter            ``sg13g2_inv_1``       2     polarity
OR2, MUX2, XOR2     ``sg13g2_or2_1``,      1 + 1 general logic
                    ``sg13g2_mux2_1``,     + 1
                    ``sg13g2_xor2_1``
AOI21, OAI21        ``sg13g2_a21oi_1``,    1 + 1 general logic
                    ``sg13g2_o21ai_1``
strong buffer       ``sg13g2_buf_8``       1     a long new branch
antenna diode       ``sg13g2_antennanp``   2     mending an antenna that a
                                                 new wire makes
scan flip-flop      ``sg13g2_sdfrbpq_1``   1 in  a new state bit
                                           four
tie cell            ``sg13g2_tielo``       4 or  the cluster's own ties
                                           5
=================== ====================== ===== ===========================

A metal-only change can neither resize a cell nor add one. The AND2 is
therefore the two-times drive of the kit, since it may drive a macro
control pin up to 130 um away (section 8.5); the strong buffer drives a
long new branch; and the diodes mend an antenna in metal. Gates, ties,
diodes and the tie nets are held from removal and sizing by every later
step.

The scan flip-flop takes part like any other register. Its clock pin is on
the level's clock net ahead of any clock gate, so the tree builder gives
it a sink of the free-running clock; its scan enable is on ``scan_en``;
scan stitching, which follows the clusters, puts it on a chain; and only
its data input is tied. Its reset pin is on the reset net of the nearest
register that has one, a branch of the synchronized reset at the top and
of the lane's reset in the lane, so that a state bit that a fix adds
resets with the logic around it, on a short wire, and needs no wire to the
reset tree. The flip-flop is not held, since a held register stops the
tree builder.

The clusters are placed by a script after global placement and before
scan stitching and the clock tree, and are then fixed. At the top, the
script reads the regions from the placed macros: the SRAM field of two
columns with the spine between, the lane channel under the field, the
west and east sides, and the pin channels between facing macros, the IDFT
buffers' channel among them. Each of the nine pin channels gets one
cluster in its middle, level with the mean x of the two macros' A_MEN
pins, whose four AND2 serve both macros of the pair. The other clusters
go to the regions in proportion to the placed standard cells of each, and
within a region to equal shares of its cells along the longer side of
their spread, each at the median of its share. The lowest rows of the
lane channel are kept for the deal bus repeaters. In the lane, whose gates
keep no unit names, a gate belongs to the unit that holds most registers
in its 25 um square of the placement, and the clusters go to the units in
proportion to their cells. A cluster stands in three rows, about 26 um
wide, on the free rows nearest its wanted centre, within 150 um. The
counts are given below.

======== ======== ============ ========== ======================================
Level    Clusters Spare cells  Tie cells  Clusters by region or unit
======== ======== ============ ========== ======================================
capelin  48       876, 12 of   204        pin channels 9, lane channel 2,
                  them                    west 7, spine 15, east 15
                  flip-flops
eq_lane  20       365, 5 of    85         u_slots 6, u_apply 3, u_gram 3,
                  them                    u_recip 3, u_ls 2, u_mult0 1,
                  flip-flops              u_mult1 1, u_hist_port 1
======== ======== ============ ========== ======================================

The spares are 2.0% of the top's 44,342 placed cells and of the lane's
18,639, fill and taps aside (release 1.2.3, run capelin-31). Every
spare is listed with its cluster, place, state and nets in the spare
report of the layout (``spares.tsv`` of each level's build and of the
hand-off), which also lists, for every macro, the free AND2 gates within
130 um of its A_MEN pin and fails unless each macro has two. Spares change
no function and no port. The gates draw leakage only and each spare
flip-flop the power of one clocked register, so the power report gives
the spares apart.

8.5 Distance of a spare gate from a macro pin
=============================================

A spare AND2 that drives an SRAM's ``A_WEN`` or ``A_REN`` after a
metal-only change sits at most 130 um, Manhattan, from that SRAM's
``A_MEN`` pin, and is a ``sg13g2_and2_2``. Its inputs are ``A_MEN`` and
the old net, and a metal-only change can resize neither the gate nor the
cells that drive it, so the distance is set when the spare cells are
placed. The rule is derived below from the layout of release 1.1 at the
slow corner with sign-off's parasitics (run record pins-01).

The slew limit of the control pins is 0.5952 ns in the SRAM Liberty's
thresholds, 30% to 70% derated by 0.5, which read an edge 1.333 times
slower than the cell Liberty's 20% to 80%. A gate at distance d adds d of
wire and two gate inputs to the ``A_MEN`` net and drives d of wire to its
pin. The wire is taken at 0.207 fF/um, the most of any control net of 50
um or more in the extracted layout, and at 0.287 fF/um, a wire between
neighbours at minimum spacing in the PDK's extraction rules, both at 0.44
ohm/um. The worst figures over the 18 SRAMs are given below in ns, for
the measured wire and then the dense one.

=================================== ============= ============= =============
Figure                              d = 80 um     d = 130 um    d = 200 um
=================================== ============= ============= =============
``A_WEN``, ``A_REN`` slew, and2_2   0.132, 0.157  0.172, 0.212  0.227, 0.292
``A_WEN``, ``A_REN`` slew, and2_1   0.197, 0.248  0.281, 0.366  0.400, 0.532
``A_MEN`` slew                      0.356, 0.409  0.441, 0.526  0.559, 0.692
setup slack, and2_2                 1.968, 1.907  1.870, 1.774  1.738, 1.595
=================================== ============= ============= =============

The slew at ``A_MEN`` binds first. At 130 um it stays within 0.531 ns,
the limit less the largest error of the slew model against the timer
(12%), with the dense wire. It is set by the SRAM's own ``A_MEN`` driver,
a single-strength register at history bank 4, and not by the gate, since
both AND2 sizes load ``A_MEN`` with 2.4 fF. Setup binds only beyond 490
um, because every control pin has at least 2.2 ns of slack. The
``sg13g2_and2_2`` keeps the pin slew under 0.3 ns up to 205 um with the
dense wire, where the ``sg13g2_and2_1`` exceeds it beyond 100 um. A cluster
in the middle of a pin channel lies about 80 um from the ``A_MEN`` pins
of both macros of its pair.

==================
9 Power and layers
==================

The layers and the power grid of each level are given below.

============= =============== ===============================================
Level         Signal layers   Grid
============= =============== ===============================================
``eq_lane``   Metal1 to       Metal1 rails, vertical Metal4 straps of 2 um
              Metal4          every 50.4 um for each supply (8% of Metal4),
                              horizontal Metal5 straps as the block's pins
``capelin``   Metal1 to       Metal1 rails, TopMetal1 and TopMetal2 straps,
              Metal5          Metal5 straps over each SRAM crossing its
                              Metal4 supply pins, TopMetal1 over each lane
                              joined to its Metal5
============= =============== ===============================================

Metal1 and Metal5 both run east-west, so the lane's Metal4 straps are what
join its rails to its Metal5 pins. The static IR drop limit of 3% per rail
is shared out as 2% at the top and 1% in the lane, because the drops of the
two levels add. The widths and pitches of the top grid are given in
Top-level floorplan, section 8.

===================
10 Size and outline
===================

10.1 Starting utilization
=========================

Starting utilization is the area of the netlist entering placement, with
scan cells in and before buffering and the clock tree, over the core area.
SRAMs and lane outlines count at their full size. The specification sets it
at 53% for the top and 58% for the lane. The outline is fixed at RTL freeze
from the measured areas and does not move afterwards.

10.2 Area arithmetic
====================

The estimate below takes the planned cell counts, with IHP scan flip-flops
at 64 um2 against 49 um2 for the plain flip-flop with reset.

==================== ==================================== ===============
Term                 Derivation                           Area
==================== ==================================== ===============
lane cells           17,000 cells                         0.31 mm2
lane core            0.31 / 0.58, about 690 x 765 um      0.53 mm2
top cells            16,000 cells                         0.29 mm2
history and          16 x 784.48 x 191.34 um              2.40 mm2
accumulator macros
IDFT buffers         2 x 416.64 x 118.78 um               0.10 mm2
lane outlines        4 x 690 x 765 um                     2.11 mm2
top core             (0.29 + 2.50 + 2.11) / 0.53          9.25 mm2
==================== ==================================== ===============

The planned top core is therefore about 3,040 um square, and the lane row
fits its width, since 4 x 690 + 3 x 40 = 2,880 um. The placed-cell target is
about 84,000 (four lanes and the top), counted without fill and taps. The
floorplan recomputes the outline from each synthesized netlist with the
same definition, as Top-level floorplan, section 2, shows, until the outline
is frozen.

10.3 Outline at RTL freeze
==========================

The RTL was frozen at the rework of the IDFT. One fault was fixed after
the freeze, in the collector's release of an IDFT buffer (section 2.3 and
run record rate-01), and it moved the top's netlist by a few tens of cells. The
outline below follows from the frozen netlists by the definition of
section 10.1. The layout flow holds it as fixed figures, so it no longer
moves. Starting utilization is measured on the floorplan database, before
placement. The gated netlists of release 1.1 keep this outline and fill
it less (Capelin-MUD checks, section 5.1).

========= ===================== ============ ===================== ============ ===========
Level     Die (um)              Die (um2)    Core (um)             Core (um2)   Starting
                                                                                utilization
========= ===================== ============ ===================== ============ ===========
eq_lane   806.40 x 842.94          679,747   796.80 x 835.38          665,631   57.4%
capelin   3,444.96 x 3,311.28   11,407,227   3,424.80 x 3,288.60   11,262,797   52.9%
========= ===================== ============ ===================== ============ ===========

The top core takes the width of the lane row, four lanes and five plain
channels of 39.84 um, and the height that keeps 53%, so it is 1.041 times
as wide as it is high. The lane core is held at 796.80 um wide so that the
row fits, and is 1.048 times as high as it is wide.

10.4 Size at RTL freeze
=======================

The first estimate of section 10.2 left out most of the top's 7,405
registers, so the planned size is corrected to what the frozen netlists
hold. No function was added or removed to meet either figure. The sizes
are given below beside the first estimates. Placed cells are counted
without fill and tap cells.

============================ ============== ================ ====================
Quantity                     First estimate Frozen netlists  Source
============================ ============== ================ ====================
lane, synthesized cells      17,000         17,000 (17,082)  run capelin-21
top, synthesized cells       16,000         36,000 (36,042)  run capelin-21
all levels, synthesized      84,000         104,000          4 lanes and the top
lane, placed cells           \-             about 20,300     run capelin-16
top, placed cells            \-             about 50,000     run capelin-16
all levels, placed cells     84,000         about 131,000    4 lanes and the top
============================ ============== ================ ====================

The top's cells are shared among its units as listed below, from the
synthesis trial of run record synth-01 that kept the hierarchy (36,747
cells in all, against 35,999 for the same RTL synthesized flat).

=========================================== ========
Unit                                        Cells
=========================================== ========
IDFT (``cap_idft``)                         12,008
history crossbar (``cap_xbar``)             6,116
combiner (``cap_combine``)                  5,384
ingress and its skid buffers                3,564
distributor and its configuration           2,539
accumulator banks, 8                        2,468
collector (``cap_collect``)                 2,324
history banks, 8                            1,112
egress (``cap_egress``)                     596
SRAM wrappers, 18                           568
top level, reset synchronizer, clock gates  68
=========================================== ========

The layout adds about 14,000 cells to the top, mostly repair buffers on the
long wires between the SRAM field and the lanes, tie cells at the SRAMs'
pins and the clock tree (run capelin-16, section 4). Run capelin-21, with
the lane edge diodes, placed 20,338 cells in each lane and 52,764 at the
top, 134,116 in all. The size limits of
sign-off are set at twice these corrected sizes.

=================
11 Timing budgets
=================

11.1 Corners and margins
========================

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, in both modes, with 5% OCV derates early and late. Setup
uncertainty is 250 ps and hold uncertainty 50 ps.

11.2 Top ports
==============

Every top port is registered close to its pin. In mode ``func`` the outside
budgets leave the inside shares below for the port register, its wire to
the pin and its setup or clock-to-output delay. In mode ``shift`` each port
has half of the 40 ns period.

============ ============ ============================== ==============
Port kind    Outside      Derivation                     Inside share
============ ============ ============================== ==============
input        3.3 ns       8.333 - 3.3 - 0.25             4.783 ns
output       4.2 ns       8.333 - 4.2 - 0.25             3.883 ns
============ ============ ============================== ==============

The reset input is asynchronous and has no input delay. Its path to the
synchronizer is bounded by a maximum delay of one period.

11.3 SRAM paths
===============

A read from a history or accumulator bank takes at most 6.7 ns at the slow
corner, or 7.1 ns with the 5% late derate. With the SRAM clocked at the same
time as its capture register, the period less the setup uncertainty leaves
under 1 ns for the capture register's setup, the wire and the clock skew.
The clock tree must therefore take the SRAM clock pins about 1 ns ahead of
the bank registers. The same lead covers 1 ns of the macro's input hold of
up to 1.05 ns, and the launch register's clock-to-output delay covers the
rest with the 50 ps hold uncertainty. The cost is 1 ns less for the paths
into the macro, whose launch registers sit in the same pin channel.

11.4 Lane ports
===============

Lane port budgets are derived from the top floorplan, one set for all four
placements and taken from the worst of them. The budgets and their
derivation are given in Lane port budgets. Flat timing of the top with the
lanes' parasitics checks them in all four placements (section 12.2).

===============
12 Verification
===============

12.1 Testbench
==============

The reference model in Python defines the arithmetic bit for bit. It
writes the input stream of each test case and the output stream that it
expects, and the self-checking testbench ``capelin_tb`` compares the
design's output with it beat by beat. A monitor on each lane's history port
measures the read latency. Each run is selected by a ``+test`` argument and
is repeated on the synthesized and final netlists. The runs are
listed below.

================ ===========================================================
Run              What it checks
================ ===========================================================
``workload``     all eight narrowbands at 6 PRBs with renewals, the
                 sustained rate against 6.9 M data resource elements per
                 second, and the activity for power
``latency``      each lane reading each bank, uncontended within the
                 specification's limit of 6 cycles and contended within 8
``reset``        a reset of the minimum length at a random beat in
                 mid-traffic, the ports during reset and release, and the
                 framing after it
``resets``       repeated resets at random symbols and beats, DMRS symbols
                 included, and an erased first repetition after reset
``config``       a packet right after reset, packets in every subframe of a
                 block, and 0 PRBs set in mid-block
``users``        user changes and swaps on unchanged PRBs at every weight k
``sizes``        all IDFT sizes, renewals that change the allocation, and
                 a rejected repetition code
``repeat``       32 repetitions beside a narrowband that is renewed and
                 then left to end
``backpressure`` the decoder stalling and then holding ``out_ready`` low
                 until the input stalls
``cut``          cut symbols, a cut subframe, a one-point symbol and a
                 rejected allocation
``extremes``     strong, zero and collinear channels, zero noise, a packet
                 inside a symbol and beats of the reserved kind
``wrap``         a record whose sequence number has wrapped to that of a
                 free buffer's last symbol, reaching the collector ahead of
                 its first result
``cycles``       each of the eleven runs from ``workload`` to ``extremes``
                 again, ending in exactly the cycle that the RTL of
                 release 1.0 reaches in it
================ ===========================================================

The runs ``wrap`` and ``cycles`` are extra benches of the top's sign-off
configuration. Sign-off counts them toward coverage and mutants, but does
not repeat them on the netlists and leaves them out of a release, which
judges the other eleven runs alone. The runs of ``cycles`` use the bench
``capelin_cycles_tb``, which holds ``capelin_tb`` unchanged and takes the
count that each run must reach from the configuration with ``+cycles``.
Release 1.1 keeps the function of release 1.0 cycle for cycle, so the
counts are those of release 1.0. They hold for sign-off's two-state
simulation. A four-state simulation ends most runs in other cycles, for
both releases alike, mainly because it orders the testbench's two draws of
random stalls within a clock edge differently (run record bench-06).

The faults found in the design review and the runs that cover them are
listed in the Capelin-MUD design review.

12.2 Project scripts
====================

The project's own scripts cover what the sign-off command does not
measure:

- a short four-state simulation in which no control output is unknown after
  reset, on RTL and netlists,
- a scan shift simulation through all chains of both levels,
- flat timing of the top with the lanes' extracted parasitics, in each mode
  and corner, which proves that the one lane constraint set holds in all four
  placements,
- the starting utilization against the specification's, and the clock
  arrival spread and clock slew on the final layout,
- a check that every clock gate opens in scan shift,
- the history latency runs and the sustained rate of the workload,
- the enable duty of every clock gate and SRAM in the workload, against a
  baseline,
- a stricter reading of the antenna rules on the top's GDS,
- a check of the placed design and the flow settings against the floorplan
  and scan targets (utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers), run by ``make floorplan-check``.

All but the last, with their pass rules and make targets, are given in
Capelin-MUD checks.

12.3 Sign-off
=============

Each level is signed off by the installed sign-off command with a
configuration of its own, the lane first and then the top. The command
checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in each mode and corner
with extracted parasitics, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
The measured rate is a sign-off goal of the top, and the worst
uncontended history read is held to its bound by the project's latency
runs. The design is signed off when one run from a clean checkout gives a
pass at both levels and the scripts above pass.

Each landing is checked in CI by the sign-off command's lock, design and
bench checks, by its early checks on each level's placed design, by the
flow through global placement with the floorplan check, and by an
equivalence proof of the last netlist of that flow against the RTL.

.. include:: front.rst

.. include:: lane.rst

.. include:: back.rst

.. include:: floorplan.rst

.. include:: budgets.rst

.. include:: checks.rst
