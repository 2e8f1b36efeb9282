.. =====================================================================
.. rate-01.rst
.. Sustained rate by unit, and two collector faults
.. =====================================================================

==========================================================
rate-01: sustained rate by unit and two collector faults
==========================================================

1 Observation
=============

The workload run of the top's testbench measured 7.621 M data resource
elements per second in run capelin-16, above the 6.912 M/s needed but far
below the 12 M/s of the specification's budget for four lanes. The
workload sends two subframes with all eight narrowbands allocated in full,
and its input never stalls, so the design alone set the rate.

2 Measurement
=============

A rate monitor bound into ``capelin`` (``make throughput``) counts, for
every link from the input port to the output port, the cycles in which a
transfer moved, stalled or was idle, and the busy cycles of each unit over
the window in which the testbench measures the rate. The busy shares on
the frozen RTL are given below, with those of the fixed RTL of section 4.

============ ===================== =============== ===============
Unit         Busy when             Frozen RTL      Fixed RTL
============ ===================== =============== ===============
ingress      input beat moves      6.9%            12.2%
distributor  deal beat moves       6.9%            12.2%
lane 0 to 3  ``sub_ready`` low     73.3 to 86.6%   58.9 to 76.0%
collector    both buffers taken    95.7%           89.1%
IDFT         job held              52.1%           92.2%
combiner     point moves           12.6%           22.3%
egress       output beat moves     2.5%            3.9%
rate                               7.621 M/s       13.496 M/s
============ ===================== =============== ===============

On the frozen RTL every lane's result port stalled for 118,000 of the
run's 231,000 cycles, while the IDFT was idle for half of them and never
made the collector wait at a hand-over. A trace of the buffer states
showed IDFT buffer 1 taken by the IDFT at cycle 10,132 of the workload and
never released. From then on the collector ran on buffer 0 alone, which
took 503 cycles to fill and 594 in the IDFT for every narrowband symbol.

3 Causes
========

The first fault is a lost release. At cycle 10,132 the IDFT pulsed
``job_done`` for buffer 0 and took buffer 1 at the same edge. In
``cap_collect`` the release came after the hand-over in the register
block, so its clearing of ``idft_has_buffer`` overrode the hand-over's
setting. The IDFT's later ``job_done`` for buffer 1 then found no buffer
to free. Results were still correct, because one buffer suffices for the
function, so every testbench passed.

Releasing before the hand-over brought the workload to 13.496 M/s, but the
testbench's ``latency`` case then failed with unknown output data from
cycle 16,320. Once both buffers circulated, a second fault showed. When a
buffer is handed over at the same edge as the other buffer is allocated to
a new symbol, ``oldest`` stayed on the handed-over buffer, so the next
allocation took the younger symbol for the older one. Jobs then left out
of dealing order (symbol 56 ahead of symbol 48 at cycle 11,267) and the
IDFT read a buffer that was still filling. The lost buffer of the first
fault had kept this case from ever arising.

4 Fix
=====

Both faults are in the collector's buffer bookkeeping, where two events
fall on one edge, and both are fixed in ``cap_collect`` after the RTL
freeze, with this record as the reason:

- The release of the IDFT's buffer is written ahead of the hand-over, so
  a release and a take at one edge both take effect.
- At a hand-over, ``oldest`` moves to the other buffer when that buffer
  is filling or is allocated at the same edge.

The specification's behaviour is unchanged (Output side, section 1), and
the top's netlist grew by 29 cells. The lane is untouched.

5 Result
========

On the fixed RTL the workload runs at 13.496 M/s, 95% above the need and
12% above the budget of four lanes. The IDFT now sets the rate. It holds
a job in 92.2% of the window, one 72-point job every 594 cycles, which is
also the time the four lanes take for the 72 subcarriers of a narrowband
symbol at 33 cycles each. The collector keeps both buffers taken for 89%,
one filling and one in the IDFT. The specification's throughput budget
(section 2.3) is corrected to these rates.

The testbench's eleven cases of the top pass on the fixed RTL with the
simulator, and the 65 unit testbench runs pass. ``make throughput``
passes at a floor of 12.0 M/s, the specification's budget, and fails on
the frozen RTL::

  throughput rtl: 13.496 M/s, floor 12.0, limiting unit idft (busy 92.2%), PASS
  throughput rtl: 7.621 M/s, floor 12.0, limiting unit collector (busy 95.7%), FAIL

The ``latency`` case of the testbench fails on the RTL with the first fix
alone and passes with both.

6 Not run
=========

The rate monitor reads the collector's buffer states by name, so the
throughput run is made on RTL only. Sign-off's bench goal of 6.9 M/s had
passed with both faults in, because the rate was above the need.
