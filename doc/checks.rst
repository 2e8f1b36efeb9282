.. =====================================================================
.. checks.rst
.. The project's own checks beside sign-off
.. =====================================================================

=====================
Capelin-MUD checks
=====================

1 Checks
========

Sign-off judges most of what the layout must meet. The project's own
checks cover the rest: a four-state simulation of reset, a scan shift
through every chain with a check that every clock gate opens in shift,
timing of the flat design across both levels with
every lane pin held to its port budget, a report of utilization and of
the clock tree, the history latency runs, the sustained rate of the
workload, the enable duty of the clock gates and SRAMs in the workload,
and a stricter antenna reading of the top's GDS.
Each runs from the repository's root once the build exists, reads only
files of the build and of the PDK, and writes its logs to ``build/checks``
(the latency and rate runs to ``build/latency`` and ``build/throughput``).
The commands stand in
``tools/checks.mk`` and ``tools/bench.mk``, and the tools' own README names
the tool of each step.

``make signoff`` builds both levels, runs sign-off on ``eq_lane`` and then
on ``capelin``, and then runs every check with ``make checks``. The
stricter antenna reading, which takes most of an hour, runs beside the two
sign-off runs instead of after them. The flat
timing and the clock report read the parasitics that these sign-off runs
extract, one file a corner under ``build/signoff/NAME/parasitics``. Every
step runs even after an earlier one has failed, and the make fails if any
step failed.

The make targets are given below.

==================================== ================================ =========
Target                               Runs                             Section
==================================== ================================ =========
``check-xprop``                      reset simulation, both levels    2
``check-scan``                       chains, clock gates and shift    3
``check-flat-timing``                timing of the flat top           4
``check-clocks``                     utilization and clock tree       5
``latency``, ``latency-netlist``     history latency, RTL and netlist 6
``throughput``                       sustained rate, RTL              11
``power-duty``                       clock gate and SRAM enables, RTL 12
``check-antenna-capelin``            stricter antenna reading         10
``units``                            unit testbenches                 9
``checks``                           all of the above, one by one
``check-macro-pins``                 SRAM control pins, top           13
``pin-distance``                     spare gate distance, arithmetic  13
``power-split``                      power by kind, spares apart      12
==================================== ================================ =========

The last three are run by hand and are not steps of ``make checks``.

A run passes only when its tool exits with 0 and the last summary line of
its log ends in ``PASS``. A missing input, a crash, a time-out (30 minutes
a run) and a log without a summary line therefore fail the run. Each run
prints one line, its label followed by its figures and the verdict, for
example::

  flat timing capelin func fast: hold 0.058 ns, PASS
  scan trace eq_lane: FAIL: 1 problems, first eq_lane: 1 scan flops on no chain, ...

``make checks`` ends with a count of the runs that passed and failed and
the names of those that failed. Every run uses at most 4 threads.

2 Four-state reset simulation
=============================

2.1 Bench
---------

The benches ``checks/xprop/xprop_lane_tb.sv`` and
``checks/xprop/xprop_top_tb.sv`` instantiate ``eq_lane`` and ``capelin``.
Every register starts unknown, as the simulator gives it in four states.
Every input is held at a known value throughout, as listed below.

=============================== ======================================
Input                           Value
=============================== ======================================
``in_valid``, ``sub_valid``,    0
``hrsp_valid``
``out_ready``, ``res_ready``,   1
``hreq_ready``
data, kind, tag and markers     0
``scan_en``, ``scan_in``        0
``test_mode``                   0, or 1 in the test-mode runs
=============================== ======================================

``rst_n`` falls 1.3 cycles after the start, between two edges of ``clk``,
so that the asynchronous clear is seen to act without a clock. It stays low
for exactly 4 cycles, the minimum that the Capelin-MUD interface gives in
section 6.2, and rises 0.2 cycles before an edge. The clock runs at
8.333 ns.

2.2 Pass rule
-------------

From the first rising edge after ``rst_n`` falls, the control outputs are
sampled at every falling edge of ``clk`` for 404 cycles. The run fails if
any of them is X or Z at any sample. The outputs are listed below.

=========== ==============================================================
Level       Control outputs
=========== ==============================================================
capelin     ``in_ready``, ``out_valid``, ``out_first``, ``out_last``
eq_lane     ``sub_ready``, ``res_valid``, ``hreq_valid``, ``hreq_write``,
            ``dmrs_busy``
=========== ==============================================================

Note that a register without reset whose next value is set by reset
registers is known after the first edge and passes. Only one that keeps
its unknown value is caught.

2.3 Runs
--------

The runs are listed below. The RTL runs take the file lists of
``designs/eq_lane.json`` and ``design.json``, with the PDK's model of the
clock gate cell and its SRAM models in their functional form. The netlist
runs take the synthesized netlists (``build/LEVEL/synth.v``) or the final
ones (``build/LEVEL/final.v``) with the PDK's cell models, with specify
paths and timing checks off. The top's netlist runs read the lane's netlist
of the same kind.

====================================== =====================================
Target                                 Design
====================================== =====================================
``check-xprop-eq_lane-rtl``            lane RTL
``check-xprop-capelin-rtl``            top RTL, lanes as RTL
``check-xprop-capelin-rtl-test``       top RTL, ``test_mode`` at 1
``check-xprop-eq_lane-KIND``           lane netlist, KIND is synth or final
``check-xprop-capelin-KIND``           top and lane netlists
``check-xprop-capelin-KIND-test``      the same, ``test_mode`` at 1
====================================== =====================================

``check-xprop-rtl`` runs the first three and needs no netlist.
``check-xprop-synth`` and ``check-xprop-final`` run the netlists of one
kind, and ``check-xprop`` runs all nine.

3 Scan shift
============

3.1 Chain trace
---------------

``checks/scan/scan_chains.py`` reads the final netlists of a level, and of
the lane for the top, with the PDK's cell models for pin directions. It
follows each ``scan_out[k]`` backwards through buffers and inverters to the
Q output of a scan flip-flop, then on from that flip-flop's SCD input, until
it reaches an input port. At the top, a path that enters a lane at
``scan_out[j]`` continues from the lane's own ``scan_in`` of that chain, and
counts the lane chain's length. The trace fails if any of the following
holds:

- the path passes any other cell, a constant, an undriven net or a loop,
- chain k does not start at ``scan_in[k]``, or holds no flip-flop,
- a scan flip-flop of the level lies on no chain,
- a register of the level has no scan input,
- a chain of a lane instance lies on no chain of the top, or on more than
  one,
- the SCE pin of a chain flip-flop is not driven by ``scan_en`` through
  buffers,
- the longest and shortest chains differ by more than 10% of the longest,
- a pattern given with ``--list`` matches no flip-flop on a chain.

``make checks`` lists the spare flip-flops (``spare_*_flop_*``, Capelin-MUD
specification, section 8.4) with their level, chain and place from the
chain's input.

The log lists, for each chain of the top, its own flip-flops and the lane
chains that it passes. The trace writes each chain's length and inversion
for the simulation.

3.2 Shift simulation
--------------------

``checks/scan/scan_lane_tb.sv`` and ``checks/scan/scan_top_tb.sv`` hold
``scan_en`` at 1, ``test_mode`` at 1 at the top and ``rst_n`` at 1, and run
the clock at 40 ns, as in mode ``shift``. Every other input is 0. The
module ``scan_shift`` drives a pseudo-random bit into every chain at once on
each falling edge and reads every ``scan_out`` on the same edge, before it
drives. The run fails unless every chain of length L returns, at each step,
the bit that was driven L steps earlier, over L + 64 steps. A chain whose
length is off by one, or that loses or repeats a bit behind the clock tree,
therefore fails. The trace does not look at clock pins, so a chain
flip-flop without a clock passes the trace and fails here.

3.3 Clock gates
---------------

``checks/scan/scan_gates.py`` reads the same netlists as the trace. In
every level it follows the SCE pin of each clock gate cell
(``sg13g2_slgcp_1``) back through buffers and inverters, and the source
must be the level's ``scan_en`` port, not inverted. The gate's CLK pin
must come from the ``clk`` port in the same way. The clock pin of every
register must come from ``clk`` or from the GCLK output of a gate, and a
gate that clocks no register fails. At the top, the ``clk`` and
``scan_en`` pins of each lane instance must come from the top's ports.
With ``scan_en`` at 1 every gate is then open, so every gated register
takes the shift clock whatever its functional enable. The log lists each
gate with the number of registers that it clocks.

The check was run on the lane's final netlist of the RTL at commit
``e133b6b``, on the top's final netlist, whose RTL was still that of
release 1.0, with that lane, on the top's final netlist of the gated RTL
at commit ``7c905d2``, and on copies made wrong on purpose. The results
are given below.

========================================= =====================================
Input                                     Result
========================================= =====================================
lane                                      pass, 66 gates on 3,542 registers,
                                          502 registers on ``clk``
top, with that lane                       pass, 17 gates on 576 registers,
                                          6,829 registers on ``clk``
top at ``7c905d2``, with that lane        pass, 92 gates on 4,359 registers,
                                          3,046 registers on ``clk``
lane of release 1.0                       pass, 42 gates on 2,600 registers
lane, one SCE tied to 0                   fail on ``u_result.u_result_gate``
lane, one gate's CLK from its enable net  fail on ``u_recip.u_mant_gate``
top, ``scan_en`` of ``u_lane2`` tied to 0 fail on that pin, while the trace
                                          passes
========================================= =====================================

On the gated top of ``7c905d2`` the chain trace and the shift simulation
passed as well, with 24,093 bits compared and none wrong.

The shift simulation of the lane copy with one SCE tied to 0 also failed,
with 2 of 4 chains returning unknown bits. It fails only where the gate's
functional enable is low during the shift, which this check does not
depend on.

3.4 Targets
-----------

The targets are ``check-scan-eq_lane`` (4 chains) and ``check-scan-capelin``
(8 chains). Each runs the trace, the clock gate check and then the
simulation, and stops at the first that fails.

4 Flat timing
=============

4.1 Session
-----------

``checks/flat_timing.tcl`` reads the top's netlist and the lane's, links
``capelin``, and reads the top's parasitics and the lane's for each of
``u_lane0`` to ``u_lane3`` at its instance path. The netlists are those
that sign-off writes from each level's final layout, in
``build/signoff/NAME/layout/final.v``, because its parasitics are extracted
from the same layout and every net name then matches. The flow's own final
netlist names some tie nets apart from the layout and leaves out the
antenna diodes.

The session then reads the top's constraints of the mode with the clock
tree built, so the port budgets count from the mean clock arrival, and
times the flat design with propagated clocks. Each mode and corner is a
session of its own, as listed below.

================================ ======= ======= ============
Target                           Mode    Corner  Checks
================================ ======= ======= ============
``check-flat-timing-func_slow``  func    slow    setup, hold
``check-flat-timing-func_fast``  func    fast    hold
``check-flat-timing-shift_slow`` shift   slow    setup, hold
``check-flat-timing-shift_fast`` shift   fast    hold
================================ ======= ======= ============

The constraints are ``constraints/capelin_func.sdc`` and
``constraints/capelin_shift.sdc``. Setup covers recovery, and hold covers
removal. Each session prints the worst slack and total negative slack of
each check and its five worst paths in each path group. For each lane
instance it also prints the worst path that ends at the lane's registers
and the worst path that crosses the lane's pins.

``checks/lane_budgets.tcl`` then holds every signal pin of each lane
instance to the lane's port budgets, so the one lane constraint set is
seen to hold in each of the four placements. The budgets are read from
``constraints/eq_lane.sdc`` in the mode of the session, in an interpreter
of their own that only records the SDC commands. Each pin's share of the
top level counts from the instance's own mean register clock arrival,
with the rules and sign conventions of Lane port budgets, section 6.1.
The session prints the instance's mean, the worst input and output pin of
each check with its margin, the pins that were not compared and why, and
every pin over its budget. ``FLAT_BUDGET_OVERRIDE`` replaces budgets for
one run (for example ``FLAT_BUDGET_OVERRIDE=input_max=22.0``), to see the
check fail.

4.2 Pass rule
-------------

A session fails on any of the following:

- a negative slack,
- a lane instance that is missing, or was linked without its netlist,
- a driver with loads whose net is not wholly annotated,
- constraints without a clock,
- a register without a clock, an unconstrained endpoint, a combinational
  loop, or a register clocked by more than one clock,
- a lane pin outside its budget, or timed at the top while the lane's
  constraints hold it constant,
- a lane constraint that the recorder does not understand, a lane clock
  at another period than the top's, or a timer report line that is not
  understood.

A driver whose net has no load carries no wire and has no parasitics. Such
drivers are listed in the log and do not fail the run.

Note that a top SPEF must hold the resistors of each net up to the lane's
pin. Where it does not, the lane's side of the net cannot be joined to its
driver, and the driver counts as annotated in part. A top net that leaves
a lane and enters the same lane again (the links between a lane's own scan
chains) has two entries in the lane's parasitics, which the timer adds.

With ``FLAT_LEVEL=eq_lane`` the same sessions time the lane alone, with its
own constraints.

5 Utilization and clock tree
============================

5.1 Utilization
---------------

``checks/clock_report.tcl`` counts the area of every instance except fill,
decap and tap cells, with SRAMs and lane outlines at their full size, over
the core area of the layout. The starting utilization is taken on the
floorplan database, whose netlist is the one that enters placement, with
scan flip-flops in and before any buffering and the clock tree. The
outline was fixed at the RTL freeze of release 1.0 from the starting
utilization that the specification sets, 58% for the lane and 53% for the
top, and is held to that size. The gated netlists of release 1.1 are
smaller and fill the same outline less, so the starting utilization may
not exceed the specification's by more than 1 point, and the floorplan
check holds each core to its frozen size. Given a copy of the lane's
targets with a core of 806.40 um and a target of 50%, the floorplan check
reported both misses and failed. The final utilization is taken on
the final database and is only reported. The final DEF is not used,
because it keeps no core area, and read back its core shrinks to the rows,
which at the top stop short of the lane row.

5.2 Clock tree
--------------

On the final database, with the extracted parasitics and the constraints of
the mode, the report reads the earliest and latest arrival of the rising
clock edge at every clock pin of a register, a memory and a lane. The
SRAM clock pins are taken from the tree about 1 ns ahead of the bank
registers, and a lane's clock pin is followed by the lane's own tree, so
each kind is reported apart. The insertion delay and skew of record are
those of the level's own registers. The earliest arrival carries the early
derate and the latest the late one, so this skew bounds the spread under
5% OCV. The registers are then read again with the derates taken off, and
that skew without derates is the figure of the tree itself, which the
project's skew target of 0.3 ns applies to. The run
fails if a loaded driver has no parasitics, because the parasitics would
then belong to another layout.

The level's own registers are also reported in two groups, those behind a
clock gate and the rest, each with its arrival range and mean, and the
mean of all registers, which the port budgets count from. A register is
gated when its clock pin traces back through buffers and inverters to a
clock gate cell, and the run fails on a clock pin that traces to any other
cell. For every SRAM the report gives the lead of its clock over the mean
arrival of the registers that drive its inputs and over that of the
registers that capture its outputs, both through their gates. On the
build of release 1.0 the top's 576 gated registers had a mean arrival of
2.684 ns and the ungated 2.688 ns at the slow corner, and the SRAM leads
were 0.91 to 1.14 ns against both groups.

Each level is reported in both modes at the slow and fast corners
(``check-clocks-LEVEL-MODE_CORNER``), and the slow corner gives the figures
of record.

Where the constraints of the mode limit the clock slew
(``set_max_transition -clock_path``, the value anywhere on the line), every
pin of the clock network is read at that corner and mode. The run then
fails at any pin over the limit, and a limit that cannot be read also
fails. Without such a limit the slew is not judged, and the summary line
says so.

6 History latency
=================

``make latency`` runs the top's testbench on the RTL with the run
``latency``, and ``make latency-netlist`` runs it on the final netlists of
the top and the lane. A monitor bound to every lane measures each history
read from its acceptance to its answer. The testbench fails the run if an
uncontended read takes more than the specification's 6 cycles, a contended
one more than 8, or if any lane has not read every bank uncontended. The
make target also fails if the worst uncontended read exceeds
``LATENCY_BOUND`` (6 unless set tighter), or if the log lacks the worst
contended read or a lane's counts. Its summary line gives the worst
uncontended and contended reads and the number of lane and bank pairs read
uncontended.

The run ``latency`` places one narrowband's subcarriers so that every lane
reads every bank in turn, and its single-point symbols put the lanes'
requests on the same edges, so that reads also contend. The specification's
bound of 6 cycles is a target that sign-off does not measure, because no
testbench at the top's ports can see a lane's history read, and these two
runs are the check that measures it.

The netlist run reads the final netlists of the top and the lane as the
layout flow wrote them, with the kit's cell models and the SRAMs'
behavioural models, in zero-delay simulation with ``-nospecify``. It
therefore shows the function and the cycle count of the routed netlist,
with its scan and repair cells and the SRAM wrappers' tie-offs, but not
its delays, which flat timing judges. The SRAMs run on the kit's
behavioural models, without timing checks.

7 Inputs
========

The inputs come from the build by default and can be set on the make
command line. The variables are listed below.

================================= ============================================
Variable                          Default
================================= ============================================
``BUILD_DIR``                     ``build``
``CHECKS_DIR``                    ``build/checks``
``CHECK_NETLIST_LEVEL``           ``build/LEVEL/final.v``
``CHECK_SYNTH_LEVEL``             ``build/LEVEL/synth.v``
``CHECK_LAYOUT_NETLIST_LEVEL``    ``build/signoff/LEVEL/layout/final.v``
``CHECK_START_LEVEL``             floorplan database of the level's layout
                                  flow
``CHECK_FINAL_LEVEL``             final database of the level's layout flow
``CHECK_SPEF_LEVEL_CORNER``       ``build/signoff/LEVEL/parasitics/CORNER.spef``
``CHECK_SDC_LEVEL_MODE``          ``constraints/LEVEL.sdc`` or
                                  ``constraints/capelin_MODE.sdc``
``FLAT_LEVEL``                    ``capelin``
``CLOCK_LEVELS``                  ``eq_lane capelin``
``LATENCY_DIR``                   ``build/latency``
``LATENCY_NETLISTS``              ``build/capelin/final.v build/eq_lane/final.v``
``LATENCY_BOUND``                 6
================================= ============================================

8 Results
=========

8.1 Run
-------

The results below come from run capelin-21, ``make signoff`` in a clean
checkout of commit ``6ca1a8d``, which ran every check on the parasitics
that the two sign-off runs had just extracted. All 28 runs of ``make
checks`` passed, the four flat timing runs with the pin-by-pin lane
budgets included, and so did the stricter antenna reading beside them.
In run capelin-19 the four flat timing runs had failed on the lane
budgets, which the clock tree fix of run record capelin-20 cured.

Run capelin-22, ``make signoff`` in a clean checkout of commit
``2c4f6c4`` (release 1.1), also passed all 28 runs, the scan gate check
of both levels among them (92 gates on 4,357 registers at the top, 66 on
3,542 in the lane), and the stricter antenna reading. Its flat timing
gave setup +0.283 ns and hold +0.082 ns in mode ``func`` and +2.005 ns and
+0.082 ns in mode ``shift``, and its clock report the skew of 0.302 ns
without derates at the top and 0.132 ns in the lane. Run record
capelin-22 gives its figures in full, and Lane port budgets, section 6.2,
its pin-by-pin results. Section 8.2 gives the flat timing of capelin-21,
with the lane placements of capelin-13, and sections 8.3 and 8.4 the
figures of capelin-21.

8.2 Flat timing
---------------

The worst slack of the flat design in each mode and corner is given below.

======= ======= ============ ============
Mode    Corner  Setup        Hold
======= ======= ============ ============
func    slow    0.449 ns     0.271 ns
func    fast                 0.092 ns
shift   slow    2.132 ns     0.271 ns
shift   fast                 0.092 ns
======= ======= ============ ============

The worst setup path in mode ``func`` runs inside a lane's multiplier,
from ``u_apply.u_mult.b_q[1]`` to ``u_apply.u_mult.product[30]``, with the
same slack in every lane; in mode ``shift`` it is the recovery of an
accumulator bank's register from ``rst_n``. The worst hold path at the
slow corner runs from an accumulator bank's write data register to its
SRAM, and at the fast corner inside every lane, from
``u_accept.fill_slot[0]`` to ``u_slots.g_slot[2].refs_q[2]``, as in the
lane's own sign-off. The lane pins' budgets are reported in Lane port
budgets, section 6.2.

The table below is that of run capelin-13, with the layout before the
route plan of run record route-01.

The worst paths of each lane placement in mode ``func`` at the slow corner
are given below. Paths that end at a lane's registers have the same slack
in every placement, to 1 ps. Paths across the lane pins differ with the
distance to the top's registers and stay positive.

========= ============= ============= ============= ============= =============
Instance  Setup to      Setup across  Hold to       Hold across   Hold across
          registers,    pins, slow    registers,    pins, slow    pins, fast
          slow                        slow
========= ============= ============= ============= ============= =============
u_lane0   0.507 ns      0.424 ns      0.321 ns      0.663 ns      0.191 ns
u_lane1   0.507 ns      0.424 ns      0.321 ns      0.546 ns      0.238 ns
u_lane2   0.507 ns      0.653 ns      0.321 ns      0.526 ns      0.241 ns
u_lane3   0.507 ns      0.445 ns      0.321 ns      0.674 ns      0.245 ns
========= ============= ============= ============= ============= =============

The worst setup path across the pins of every lane runs from ``scan_en`` to
the test enable of a lane clock gate. Hold to the lane's registers is
0.093 ns at the fast corner in every placement, as in the lane's own
sign-off run.

The top's parasitics leave 9 drivers unannotated, all of them leaf clock
buffers whose nets have no load in the layout.

8.3 Scan, reset and latency
---------------------------

The results of the simulations are given below.

================================ ===========================================
Run                              Result
================================ ===========================================
Reset simulation, 9 runs         pass, no control output unknown in 404
                                 cycles, on RTL, synthesized and final
                                 netlists, ``test_mode`` at 0 and 1
Scan trace, lane                 pass, 4 chains of 1,011 flip-flops
Scan trace, top                  pass, 8 chains of 2,947 to 2,948
                                 flip-flops, through all 16 lane chains,
                                 each once
Scan shift, lane                 pass, 4,300 bits compared, none wrong
Scan shift, top                  pass, 24,093 bits compared, none wrong
History latency, RTL             pass, worst uncontended read 5 cycles,
                                 worst contended read 5 cycles
History latency, final netlists  pass, the same figures
================================ ===========================================

In both latency runs every lane read every bank uncontended, and no request
waited more than 1 cycle for ``hreq_ready``. The number of uncontended
reads of each lane from each bank in the RTL run is given below. The
netlist run counted one read more of lane 3 from bank 0 (113).

====== ===== ===== ===== ===== ===== ===== ===== =====
Lane   Bank0 Bank1 Bank2 Bank3 Bank4 Bank5 Bank6 Bank7
====== ===== ===== ===== ===== ===== ===== ===== =====
0      211   108   72    108   207   104   72    96
1      116   207   108   72    108   207   96    68
2      80    108   207   108   72    100   207   96
3      112   72    108   207   108   72    96    199
====== ===== ===== ===== ===== ===== ===== ===== =====

The monitor keeps only the worst latency over all lanes and banks, so the
latency of each pair is not reported.

8.4 Utilization and clock tree
------------------------------

The utilization and the clock arrival of the level's own registers are
given below, with derates, from run capelin-21. The figures are the same
in both modes.

========= ========= ========= ================== ================== =======
Level     Start     Final     Insertion, slow    Insertion, fast    Skew,
                                                                    slow
========= ========= ========= ================== ================== =======
eq_lane   57.36%    61.76%    1.043 to 1.287 ns  0.422 to 0.537 ns  0.244 ns
capelin   52.93%    54.24%    2.296 to 2.894 ns  0.975 to 1.222 ns  0.597 ns
========= ========= ========= ================== ================== =======

Without derates the skew of the lane's registers is 0.128 ns at the slow
corner, inside the project's target of 0.3 ns, and that of the top's
0.339 ns, over it (0.275 ns in capelin-20), which stands in
signoff/pending. The report does not fail on the skew and sign-off does
not judge it; run record capelin-21, section 7, traces the top's latest
and earliest registers. In capelin-19 the top's skew without derates was
0.833 ns, because the wires to six SRAM clock buffers hung on one branch
of the tree (run record capelin-20, section 1).

At the top, the clock reaches the other clock pins as listed below.

====================================== ================== ==================
Clock pins                             Slow corner        Fast corner
====================================== ================== ==================
16 SRAMs of 512 x 64                   1.431 to 1.851 ns  0.597 to 0.807 ns
2 SRAMs of 256 x 32                    1.600 to 1.778 ns  0.682 to 0.758 ns
4 lanes                                1.094 to 1.454 ns  0.498 to 0.623 ns
====================================== ================== ==================

Neither level's constraints limit the clock slew, so it was not judged.

8.5 Checks on bad inputs
------------------------

Each check was run once on an input made wrong on purpose, on the routed
database of capelin-06b unless the row names another run, and failed as
listed below. None of these inputs
is kept in the repository.

========================================== ====================================
Input                                      Result
========================================== ====================================
shift constraints at a 4 ns period         flat timing fails, setup -4.359 ns
lane parasitics missing                    flat timing fails, missing file
lane netlist left out                      flat timing fails, ``u_lane0`` is a
                                           leaf cell
lane flip-flop skipped by its chain        scan trace fails, 1 scan flop on no
                                           chain
lane chain looped on itself at the top     scan trace fails, 1 lane chain on no
                                           chain, chains 33.4% apart
list of a flip-flop name that no chain     scan trace fails, no flip-flop on a
holds (``spare_none_flop_*``)              chain matches
chain flip-flop without a clock            trace passes, shift fails, chain 2
                                           with 1,075 wrong bits
``hreq_write`` without reset, held         reset simulation fails in 404 of
                                           404 cycles
latency bound of 4                         both latency runs fail, worst 5
lane input budget of 21.5 ns in ``shift``  flat timing fails, ``u_lane2/scan_in[0]``
(capelin-19)                               0.385 ns over
lane output budget of 5.9 ns in ``func``   flat timing fails, ``u_lane0/res_tag[10]``
(capelin-20)                               0.059 ns over
clock slew limit of 0.05 ns                clock report fails, 10,689 pins over
clock slew limit of 0.2 ns                 clock report fails, 7 pins over
starting target of 58% at the top          clock report fails, 52.90%
lane parasitics read for the top           clock report fails, 58,239 loaded
                                           drivers without parasitics
collector's ``u_hold_gate`` enable held at enable duty fails, gate open in all
1, RTL of commit ``b4468b0``               136,793 cycles
accumulator banks' SRAM enable held at 1,  enable duty fails on the baseline,
RTL of release 1.1                         each of the eight SRAMs enabled in
                                           128,873 or 129,353 more cycles
accumulator banks' ``u_request_gate``      enable duty fails on the baseline,
enable also high without a request held,   each gate open in 128,257 to 128,973
RTL of release 1.1                         more cycles (99.5% of the run)
a baseline line with a count that is not   enable duty fails, line 5 not
a number                                   understood
a baseline without one gate                enable duty fails, the gate is not
                                           in the baseline
SRAM wrappers of release 1.2, ``A_REN``    enable duty fails, ``A_REN`` or
the inverse of ``A_WEN`` also while        ``A_WEN`` high with ``A_MEN`` low
``A_MEN`` is low                           in 2,217,850 macro-cycles, all 18
                                           macros
========================================== ====================================

9 Unit testbenches
==================

9.1 Benches
-----------

Nine unit testbenches in ``tests/unit`` check one part of the design each,
against the bit-exact models, against a model of their own or against
release 1.0. They are listed below.

===================== =============================== ==========================================
Bench                 Design                          Checks
===================== =============================== ==========================================
``lane_tb``           ``eq_lane``                     results and history words against the lane
                                                      model, with stalls at every port
``lane_response_tb``  ``eq_lane`` at 3 and 6 slots    history responses with no read outstanding,
                                                      every request, fold and result after them
``lane_port_tb``      ``eq_lane``                     handshakes, ``dmrs_busy``, request order
                                                      and result latency at the lane's ports
``lane_gating_tb``    ``eq_lane`` and the lane of     every output in every cycle against the
                      release 1.0                     lane of release 1.0
``capelin_gating_tb`` ``capelin`` and the top of      every output in every cycle against the
                      release 1.0                     top of release 1.0
``front_tb``          ingress and distributor         deals, records and fences against a model
                                                      of the framing and dealing rules
``xbar_tb``           crossbar and history banks      read latency of every lane and bank, and
                                                      read data under colliding traffic
``back_tb``           collector, IDFT, combiner,      beats to the decoder against the IDFT and
                      accumulator banks and egress    combiner models
``idft_tb``           IDFT                            points, their order and their pace against
                                                      the IDFT model
===================== =============================== ==========================================

Code that more than one bench needs is kept once in ``tests/unit/common``,
in the files below. ``lane_port_tb`` has its own vector reader and history
model, and ``front_tb`` and ``xbar_tb`` use none of these files.

===================== ==========================================================
File                  Contents
===================== ==========================================================
``unit_bench.sv``     package with the plusarg reader, the vector file reader
                      and the pass line of the lane benches and both gating
                      benches
``lane_bench.sv``     package with the deal rule, the lane's vector files, the
                      result check and the history bank model of
                      ``lane_tb``, ``lane_response_tb`` and
                      ``lane_gating_tb``
``lane_signals.svh``  port signals of ``eq_lane``, included by ``lane_tb``,
                      ``lane_response_tb`` and ``lane_gating_tb``
``idft_signals.svh``  port signals of the IDFT, included by ``back_tb`` and
                      ``idft_tb``
``output_compare.sv`` comparator of every output in every cycle, used by both
                      gating benches
===================== ==========================================================

``lane_port_tb`` steps through five phases in one run (steady traffic,
stalls, backpressure with late reads, a reset in mid-traffic and
full-scale vectors). ``front_tb`` also resets the input side in
mid-traffic and runs in test mode, and ``idft_tb`` cuts every third job
with a reset when ``+reset`` is given.

``lane_response_tb`` sends the lane one ``hrsp_valid`` pulse of random data
while no read of the lane is outstanding, which the lane must drop
(Equalizer lane, section 4.2). It deals subcarriers 136, 223, 90, 346, 404
and 31 as DMRS symbol 3, as symbol 10 and as two data symbols, with no deal
stall and ``res_ready`` at 1. The history port behaves as the uncontended
crossbar does. A request is taken whenever ``hreq_ready`` is 1,
``hreq_ready`` is 0 in the cycle after each take, and each read is answered
5 edges after the edge that took it. In mode ``between`` the pulse comes
while a symbol-10 slot is between its reads and a fold write of the slot
before it holds the next read back, which happens before word 2 of
subcarrier 90. In mode ``waiting`` the bench holds the read of word 3 of
subcarrier 136 in the lane's request register, with ``hreq_ready`` at 0
until every earlier read has returned, and sends the pulse then. Every read
address is checked in order against the words that the dealt slots need,
every write against its address and the lane model's word, and every
result against the model. The slot count is the bench's parameter
``RE_SLOTS``, and a run fails when it differs from ``+slots``.

``lane_gating_tb`` holds the clock gated lane to the function of release
1.0, cycle for cycle. ``make`` reads the lane's files of commit ``6ca1a8d``
from the repository into ``build/units/release/release_lane.sv``, with
every module renamed with the prefix ``release_``, and a checkout without
that commit fails the run. Both lanes take the same inputs, driven on the
falling clock edge, and every output is compared at every rising edge,
valid or not, unknown bits included. The three case sets ``lane_unit``, ``lane_ports`` and
``lane_extremes`` and a fourth set that the bench draws itself are each
dealt at the five paces below, in percent of cycles, and the last pace is
cut by a reset of 4 cycles at a random beat in mid-traffic, after which
dealing resumes at the next header. The fourth set holds 64 data
subcarriers with a noise level of 1 to 3, weak and sparse channels and
small samples, so the determinant's top bit lies between 0 and 4, where no
case set reaches. Reads return
in order 5 to 8 cycles after they are taken. The data inputs carry random
values whenever their valid is low, so a register that loads outside its
enable changes the outputs wherever a later step reads it.

===== ============== ============== ==============
Pace  Deal stalls    Results taken  Requests taken
===== ============== ============== ==============
1     30             60             70
2     0              100            100
3     0              4              40
4     0              100            20
5     60             15             30
===== ============== ============== ==============

``capelin_gating_tb`` does the same for the top level, with the top of
release 1.0 read from the file list of that commit into
``build/units/release/release_capelin.sv``. It replays the input file of
one case of the top's testbench (``tests/cases/CASE/in.hex``) into both
designs, with its beats, idle gaps, output holds and resets, at the input
and output stall rates of the case's header. The input beat carries random
values whenever ``in_valid`` is low. A run fails on any output that
differs, or when no beat is taken and no result leaves for 40,000 cycles.
It needs no expected results, so it holds the clock gating of both levels
to release 1.0 on every case as soon as the RTL changes.

9.2 Runs
--------

``make units`` writes the vectors of ``lane_tb``, ``lane_response_tb``,
``back_tb`` and ``idft_tb`` from their generators beside the benches into
``build/units/vectors``, one folder for each generator and seed. A set is
written again only when its generator or a model file changes.
``lane_port_tb`` reads its two vector sets from ``tests/cases``, and the
input side benches need no vectors. Every bench then runs in the simulator
with 4 threads, once for each seed of ``UNITS_SEEDS`` (1 to 5) and each
mode below. The seed is given to the simulator, to the generator and to
the bench where it takes ``+seed``.

==================== ============== ================================================
Bench                Mode           Plusargs
==================== ============== ================================================
``lane_tb``          default        none (30% deal stalls, results and requests
                                    taken in 60% and 70% of cycles, reads up to 3
                                    cycles late)
``lane_tb``          steady         ``+stall=0 +ready=100 +hready=100 +contention=0``
``lane_tb``          slow           ``+stall=60 +ready=15 +hready=30 +contention=3``
``lane_response_tb`` between3       ``+case=between +slots=3``, ``RE_SLOTS`` 3
``lane_response_tb`` waiting3       ``+case=waiting +slots=3``, ``RE_SLOTS`` 3
``lane_response_tb`` between6       ``+case=between +slots=6``, ``RE_SLOTS`` 6
``lane_response_tb`` waiting6       ``+case=waiting +slots=6``, ``RE_SLOTS`` 6
``back_tb``          default        none (decoder ready in 6 of 8 cycles)
``back_tb``          backpressure   ``+ready=2``
``back_tb``          open           ``+ready=8``
``idft_tb``          plain          none (combiner always prepared)
``idft_tb``          stall          ``+stall=40``
``idft_tb``          reset          ``+reset``
``idft_tb``          reset_stall    ``+reset +stall=40``
==================== ============== ================================================

``capelin_gating_tb`` runs once, with seed 1 alone, in each of the modes
``workload``, ``latency``, ``reset``, ``config``, ``users``, ``sizes``,
``repeat``, ``backpressure``, ``cut``, ``resets``, ``extremes`` and
``wrap``, which give the case as ``+case=CASE``.

The other benches run in one mode each. A run passes only when the
simulator exits with 0 within ``UNITS_TIMEOUT`` (300 s) and the log holds
the bench's pass line. Each run prints one line with its figures and
verdict, and the target ends with the count of runs that passed and
failed, for example::

  lane_tb slow seed 2: 336 beats, 48 results, 3607 cycles, PASS
  units: 102 passed, 0 failed

Note that ``idft_tb`` compares points with a logical inequality, so an
unknown bit in a point is not caught. With one bit of ``pt_data`` forced
to X from cycle 2,000 on, the bench still printed its pass line.

9.3 Results
-----------

All 82 runs passed in one run from an empty build folder at commit
``15aa41f``, which took 149 seconds. The figures are given below. Those of
the benches that ran before the gating benches were added are those of
two earlier runs, except for ``back_tb``, which took 108,748 to 115,887
cycles before the collector fix of commit ``6d136ab`` (run record
rate-01). Seed 1 of its default mode took 108,778 cycles at that commit's
parent and 76,914 at the commit. With ``lane_response_tb`` added, all 102
runs passed in one run from an empty build folder, which took 214 seconds,
and the lane benches gave the figures below again.

===================== ==== =================================================
Bench                 Runs Figures
===================== ==== =================================================
``lane_tb``           15   336 beats and 48 results each, 3,033 to 3,640
                           cycles
``lane_response_tb``  20   90 reads, 42 writes and 12 results each, 863
                           cycles in ``between`` and 869 in ``waiting``
``lane_port_tb``      5    no error, 15,462 to 16,518 cycles
``lane_gating_tb``    5    48,300 to 49,143 cycles compared, none differs
``front_tb``          5    31,141 to 40,490 deals and 988 to 1,286 records
``xbar_tb``           5    every lane and bank pair read alone in 5 cycles,
                           10,574 to 10,774 reads checked, longest latency
                           8 cycles and longest wait 3 under collisions
``back_tb``           15   2,160 beats each, 76,845 to 82,660 cycles
``idft_tb``           20   30 jobs each
``capelin_gating_tb`` 12   the cycles below, none differs
===================== ==== =================================================

Each run of ``lane_gating_tb`` deals 4,727 to 4,738 beats, with 873 to 883
results, 7,050 to 7,082 history requests and 4 resets in mid-traffic (commit
``2419e33``), and takes about one second. ``capelin_gating_tb`` compares
the cycles below, about 5 seconds a run.

================ ===============
Case             Cycles compared
================ ===============
``workload``     134,182
``latency``      17,104
``reset``        35,281
``config``       47,985
``users``        59,287
``sizes``        70,666
``repeat``       82,081
``backpressure`` 67,808
``cut``          60,588
``resets``       92,092
``extremes``     44,697
``wrap``         5,334
================ ===============

The target was also run on inputs in the build folder that were made wrong
on purpose, and failed as listed below.

========================================== ====================================
Input                                      Result
========================================== ====================================
one lane result of seed 1 changed          the 3 ``lane_tb`` runs of seed 1
                                           fail, result 2 differs, 62 passed
                                           and 3 failed
one result of ``lane_extremes`` changed    ``lane_port_tb`` fails, phase
                                           extremes, result 5 differs
one decoder beat of seed 1 changed         ``back_tb`` fails, 1 error in 2,160
                                           beats
one IDFT point of seed 1 changed           ``idft_tb`` fails, 1 error
IDFT vectors cut after 5,000 lines         ``idft_tb`` fails, stopped at job 18
``UNITS_TIMEOUT`` of 2 s                   ``front_tb`` fails, timed out
copy of the lane RTL with the result       ``lane_gating_tb`` fails, outputs
gate's enable held at 1                    differ from edge 597
copy of the RTL with the result gate's     ``capelin_gating_tb`` fails in
enable held at 1                           ``reset`` and ``config``, passes in
                                           ``workload``
copy of the RTL with the distributor's     ``capelin_gating_tb`` fails in
allocation gates held at 1                 ``config``, passes in ``reset`` and
                                           ``workload``
copy of the RTL with the distributor's     ``capelin_gating_tb`` fails in
pending gates held at 0                    ``reset``, ``config`` and
                                           ``workload``
copy of the lane RTL with bit 1 of the     the 5 ``lane_gating_tb`` runs fail
reciprocal's shift set for a top bit of    in the fourth set, the 15
2 or less                                  ``lane_tb`` and 5 ``lane_port_tb``
                                           runs pass
copy of the lane RTL with the history      the 20 ``lane_response_tb`` runs
port of commit ``bf22652``, which takes    fail, folds from subcarrier 90
a response once the slot has loaded a      (``between``) or 136 (``waiting``)
read                                       on and their results differ, and
                                           ``waiting`` skips a read and times
                                           out
========================================== ====================================

9.4 Clock gate enables
----------------------

Each of the 21 clock gate instantiations in the lane's RTL was given a
constant enable of 0 and then of 1, one copy of the RTL at a time in the
build folder, and ``lane_gating_tb``, ``lane_tb`` in its default mode and
``lane_port_tb`` ran once with seed 1 on each copy. A gate in a generate
loop had the constant in every copy of the loop. Every enable held at 0
failed all three benches. Of the enables held at 1, the ones below failed
at least one bench.

============================================ ================== =========== ================
Gate                                         ``lane_gating_tb`` ``lane_tb`` ``lane_port_tb``
============================================ ================== =========== ================
``u_apply.u_tag_gate``                       fail               pass        fail
``u_apply.u_out_tag_gate``                   fail               pass        fail
``u_apply.g_numerator[*].u_numerator_gate``  fail               fail        fail
``u_apply.g_data[*].u_data_gate``            fail               fail        fail
``u_gram.g_acc[*].u_gate``                   fail               fail        fail
``u_gram.u_hold_gate``                       fail               fail        fail
``u_gram.u_out_gate``                        fail               fail        fail
``u_hist_port.u_request_gate``               fail               fail        fail
``u_ls.u_gate``                              fail               fail        fail
``u_recip.u_recip_gate``                     fail               fail        fail
``u_result.u_result_gate``                   fail               pass        fail
``u_slots.g_slot[*].g_gate[*].u_gate``       fail               fail        fail
============================================ ================== =========== ================

The other nine passed all three benches, because the extra loads are never
read. ``u_accept.u_beat_gate`` loads the deal beat, which is read only
while ``in_valid`` marks it. ``u_hist_port.u_response_gate`` loads the read
data, which is read only in the cycle after ``hrsp_valid``.
``u_apply.u_acc_gate`` loads the accumulator, which restarts from zero on
the first term of each numerator while steps 0 to 11 advance in every
cycle, and ``u_apply.u_shifted_gate`` loads the shifted numerator, which
is read only in the cycle after each of steps 13 to 16.
``u_gram.u_job_gate`` loads the noise and tag of the front slot, which
hold from the start of a job to its last issue, where they are copied. The
reciprocal's ``u_sum_gate``, ``u_det_gate``, ``u_norm_gate`` and
``u_mant_gate`` load registers that are read only in the step after their
own, or reload the same value until the next job. These nine gates save
power without a function that any bench can observe, so a mutant that
holds one of them open survives unless the sign-off command proves it
equivalent. The enable duty run of section 12 fails on such a gate.

The 34 clock gate instantiations of the top's RTL at commit ``7c905d2``
were treated in the same way with ``capelin_gating_tb`` in the cases
``config``, ``resets`` and ``backpressure``, the one in
``cap_gated_words`` standing for every word array. Every enable held at 0
failed at least one case, the IDFT's ``u_hold_gate`` only
``backpressure``. Of the enables held at 1, the nine gates below passed
these three cases and then the other eight as well. Their extra loads
reach no output in any case of the top, and that they never can was not
shown.

========================== ===================================================
Unit                       Gates
========================== ===================================================
accumulator banks          ``u_request_gate``
collector                  ``u_hold_gate``
combiner                   ``u_wdata_gate``, ``u_readout_gate``,
                           ``u_out_address_gate``
IDFT                       ``u_tick_gate``, ``u_v1_gate``, ``u_pair_gate``,
                           ``u_second_tick_gate``
========================== ===================================================

The distributor's ``u_record_gate`` held at 1 passed ``config`` and
``backpressure`` and failed ``resets``, ``repeat`` and ``cut``.

10 Stricter antenna reading
===========================

10.1 Run
--------

Sign-off checks the antennas of the top against the lane's abstract, which
states no antenna figures, so a net that crosses a lane edge is not judged
there. ``make check-antenna-capelin`` covers those nets. It reads the top's
assembled GDS (``ANTENNA_GDS``, by default ``build/capelin/final.gds``)
through both levels with a stricter reading of the PDK's KLayout antenna
deck, in deep mode on 4 threads.

The PDK's deck takes a net as protected when any diffusion is on it, and
then applies the limits with a protection diode to every layer. A driver
that only a higher metal joins therefore protects the lower metals too.
This is the case at a lane edge, because the lane's pins are on Metal4 and
the wires of either level below it meet the other level's driver only
through the pin. The stricter copy takes no net as protected as a whole. A
layer's area counts toward the ratio wherever the net, joined only up to
that layer, has no diffusion of more than 0.16 um², and the limits without
a diode (Ant.b and Ant.d) apply to every net. The copy is made from the
PDK's deck at run time by four edits and is not kept in the repository.

10.2 Pass rule
--------------

The run fails on any marker of any rule. It also fails when one of the
four edits does not change exactly one line of the PDK's deck, when
KLayout or the GDS is missing, when KLayout exits with an error, when the
report is unreadable, names another top cell or lacks one of the deck's 31
rules, and on a time-out (``ANTENNA_TIMEOUT``, 5,400 s). The log is
``build/checks/antenna/capelin.log``. The folder ``capelin`` beside it
holds the edited deck, KLayout's log, the report ``antenna.lyrdb`` and
``markers.txt``, which lists the markers by rule and the 20 worst gate
locations in the top's coordinates. A gate over the limit at one metal is
over it at every higher metal too, so the summary line gives the number of
gate locations beside the number of markers, for example::

  antenna strict capelin: FAIL: 7 markers on 1 gates (Ant.b_Metal1 1, Ant.b_Metal2 1, Ant.b_Metal3 1, 4 more rules), see ...

10.3 Results
------------

On the top's GDS of the layout of capelin-13 to capelin-17, which has 145
antenna diodes at the top and 2 in each lane, the run passed with no
marker. KLayout took 39 minutes, nearly all of it on one core, and at most
8.7 GiB. The outcomes are given below, beside those on two small layouts
made for the check and on broken inputs. The small layouts are written by
``tests/cases/antenna/layouts.py`` (``$PYTHON_EXE layouts.py FOLDER``) and
are read with ``ANTENNA_GDS`` set to one of them.

============================================= ================================
Input                                         Result
============================================= ================================
top of capelin-13 to capelin-17               0 markers in 31 rules, PASS
900 um² of Metal1 on a gate, driver on Metal2 PDK's deck 0 markers, this run
                                              7 markers on 1 gate, FAIL
9 um² of Metal1 on the same gate              0 markers, PASS
PDK deck with its diode test changed          edit 1 changed 0 lines, FAIL
no KLayout, wrong top cell, 1 s time-out      FAIL, each with its reason
report cut short                              FAIL, unreadable report
============================================= ================================

The margin was read once by hand, with the limits of Ant.b and Ant.d
halved. 2,553 gates then exceeded the halved limit. The worst ratio was
199.999 against the limit of 200, on a top net away from the lanes. The
worst net across a lane edge reached 199.3, counted through Metal4 at a
lane gate 5 um inside the north edge of ``u_lane1``. The worst gate of the
top within 20 um of a lane reached 196.4, and its net was not traced.

11 Sustained rate
=================

``make throughput`` runs the top's testbench on the RTL with the case
``workload`` and a rate monitor bound into ``capelin``. The workload sends
two subframes with every narrowband allocated in full, and its input never
stalls. The monitor counts, for every link from the input port to the
output port, the cycles in which a transfer moved, stalled or was idle,
and over the testbench's measuring window the busy cycles of each unit: a
moved beat for the ingress, the distributor, the combiner and the egress,
``sub_ready`` low for each lane's front, both buffers taken for the
collector and a job held for the IDFT. It names the unit with the highest
busy share as the limiting one.

The run passes on the testbench's pass line and a rate of at least
``THROUGHPUT_FLOOR`` (12.0 M data resource elements per second, the
specification's budget for four lanes). A missing figure, a crash or a
time-out fails it. Its summary line gives the rate, the floor, and the
limiting unit with its busy share. It failed at 7.621 M/s on the collector
of the RTL freeze, whose faults run record rate-01 describes. The monitor
reads the collector's buffer states by name, so the run is made on RTL
only.

12 Clock gate and SRAM enables
==============================

``make power-duty`` runs the workload on the RTL and on a flattened copy
of both levels in which a counter stands on the enable of every register
group, clock gate and SRAM (run record power-01 gives the tables). The
copy must run the workload in the cycles of the RTL. The run then fails
where a clock gate is open in every cycle of the workload, or an SRAM is
enabled in a cycle without a read or a write. Either draws power that no
output can show, so no testbench run and no sign-off check finds it. The
nine gates of each level that section 9.4 lists are held to their duty
this way, the lane's in lane 0. The run takes about 15 seconds and is a
step of ``make ci`` and of ``make checks``.

The run also fails where an SRAM has ``A_REN`` or ``A_WEN`` high at a
clock edge with ``A_MEN`` low. The macro then makes no access, but its
typical Liberty charges such an edge 0.30 to 0.55 pJ. The report gives,
for each macro, the cycles with ``A_MEN`` low, those with ``A_WEN`` or
``A_REN`` high among them, and their total over all macros. A pin that
is unknown counts as low. The wrappers of releases 1.0 to 1.2 drive
``A_REN`` as the inverse of ``A_WEN``, and the run fails on them with
2,217,850 such macro-cycles (run record power-03).

The wrappers assert ``A_REN`` in every enabled cycle without a write.
An SRAM enable held at 1 therefore reads in almost every cycle, which
counts as reads and not as idle cycles. In a copy of the RTL of release
1.1 with the enable of every 512 x 64 SRAM held at 1, the first two
rules above failed on one idle cycle in each history bank and saw
nothing in the accumulator banks. The third cannot see such a fault,
since the enable is then never low. A gate open in all but a few cycles
passes them too.

The run therefore also compares each gate's open cycles and each SRAM's
enabled cycles with the baseline ``checks/power/duty_baseline.tsv``, and
fails on a count above the baseline's, on a gate or SRAM that the
baseline does not list, on one of the baseline that was not counted, and
on a line of the baseline that it does not understand. A count below the
baseline's is printed and passes. The workload is one fixed run, so each
count repeats exactly. The baseline holds the 176 gates and SRAMs of both
levels (92 gates and 18 SRAMs of the top, 66 gates of lane 0) and is
written by ``make power-duty-baseline`` from the last duty run. The
committed baseline comes from the RTL of release 1.1. A change meant to move a count
writes it again in the same commit, and the commit says why. A fault
that the RTL of release 1.1 already had stands in the baseline and is
not found this way; run records power-01 and power-02 give the duty of
every group as that release left it.

Each fault of section 8.5 made the run fail as listed there.

``make power-split`` divides sign-off's per-instance power of the
workload at each level by kind, unit and clock sub-tree, and adds the
gating estimate from the last duty run (run records power-01 and
power-02). Every instance named ``spare_*`` counts as a spare cell,
whatever its cell, so the spare clusters of the Capelin-MUD
specification, section 8.4, stand apart from the logic, the ties and the
registers. A table of the spares by cell gives their power and how many
of them switch, and names those that do. The run fails where a netlist
instance is missing from the power file or has another cell there, and
where the kinds do not add up to the file's sum within 0.01 mW.

13 SRAM control pins
====================

13.1 Run
--------

``make check-macro-pins`` reads the top's final database with the
extracted parasitics of the slow corner, the cells' and SRAMs' Liberty of
that corner and the lane's slow timing view, and times the top in mode
``func``. It finds every instance of the two SRAM masters in the layout
and writes one line for each of its pins ``A_MEN``, ``A_WEN`` and
``A_REN`` to ``build/checks/macro_pins/capelin_func_slow.txt``. The
columns are listed below.

=================================================== ==============================================
Columns                                             Contents
=================================================== ==============================================
``layer``, ``x_um``, ``y_um``                       the pin's layer and the centre of its shape
``slack_ns``                                        worst setup slack at the pin
``slew_ns``                                         worst slew at the pin, in the macro's
                                                    thresholds
``limit_ns``                                        the pin's ``max_transition`` in the macro's
                                                    Liberty
``driver``, ``driver_master``, ``drive_kohm``       instance, cell and drive resistance of the
                                                    net's driver
``input_slew_ns``                                   slew at the driver's input on the worst path
``fanout``, ``length_um``, ``wire_pf``, ``load_pf`` loads, routed length, and wire and total
                                                    capacitance of the net
``start``, ``start_master``, ``cells``              register at the start of the worst path, its
                                                    cell and the number of cells up to the macro
=================================================== ==============================================

The log gives the worst slack and slew of each pin kind and the macro
where each lies. The inputs are set by ``PINS_LAYOUT``, ``PINS_SPEF`` and
``PINS_LIBS``, which default to the build's files, so the same target
reads another build's database and parasitics. ``PINS_DIR`` moves the log
and the table.

13.2 Pass rule
--------------

The run fails on a slew over the limit, a negative setup slack, a pin
without a net, a driver or a setup path, a count of SRAMs other than
``PINS_MACRO_COUNT`` (18), a table without one row for each pin, a
loaded driver without parasitics, and constraints without a clock.
``PINS_LIMIT_OVERRIDE`` replaces the Liberty limit for a run, in ns. The
outcomes on the layout of release 1.1 and on broken inputs are given in
run record pins-01.

13.3 Spare gate distance
------------------------

``make pin-distance`` runs ``checks/pin_distance.py`` on the table of the
last run. It reads the cell Liberty, the SRAMs' Liberty, the PDK's
extraction rules that sign-off's extraction reads and the capacitance
unit of the parasitics, and prints the slew and setup slack at each
control pin and the slew at ``A_MEN`` against the distance of a spare
AND2 from the pin. Its output goes to
``build/checks/macro_pins/distance_slow.txt``. It only computes and has
no pass rule. The Capelin-MUD specification, section 8.5, and run record
pins-01 give the derivation.
