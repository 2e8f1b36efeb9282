.. =====================================================================
.. checks.rst
.. The project's own checks beside sign-off
.. =====================================================================

=====================
Capelin-MUD checks
=====================

1 Checks
========

Sign-off judges most of what the layout must meet. Four checks of the
project cover the rest: a four-state simulation of reset, a scan shift
through every chain, timing of the flat design across both levels, and a
report of utilization and of the clock tree. Each runs from the
repository's root once the build exists, reads only files of the build and
of the PDK, and writes its logs to ``build/checks``. The commands stand in
``tools/checks.mk``, and the tools' own README names the tool of each step.

The make targets are given below.

======================== ================================ =====================
Target                   Runs                             Section
======================== ================================ =====================
``check-xprop``          reset simulation, both levels    2
``check-scan``           chain trace and shift            3
``check-flat-timing``    timing of the flat top           4
``check-clocks``         utilization and clock tree       5
``checks``               all four
======================== ================================ =====================

A run passes only when its tool exits with 0 and its log holds the pass
line of the check. A missing input, a crash, a time-out (30 minutes a run)
and a log that cannot be read therefore fail the run. Every run uses at
most 4 threads.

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
- the SCE pin of a chain flip-flop is not driven by ``scan_en`` through
  buffers,
- the longest and shortest chains differ by more than 10% of the longest.

The trace writes each chain's length and inversion for the simulation.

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
therefore fails.

The targets are ``check-scan-eq_lane`` (4 chains) and ``check-scan-capelin``
(8 chains).

4 Flat timing
=============

``checks/flat_timing.tcl`` reads the top's final netlist and the lane's,
links ``capelin``, and reads the top's parasitics and the lane's for each of
``u_lane0`` to ``u_lane3`` at its instance path. It then reads the top's
constraints of the mode with the clock tree built, so the port budgets
count from the mean clock arrival, and times the flat design with
propagated clocks. Each mode and corner is a session of its own, as listed
below.

================================ ======= ======= ============
Target                           Mode    Corner  Checks
================================ ======= ======= ============
``check-flat-timing-func_slow``  func    slow    setup, hold
``check-flat-timing-func_fast``  func    fast    hold
``check-flat-timing-shift_slow`` shift   slow    setup, hold
``check-flat-timing-shift_fast`` shift   fast    hold
================================ ======= ======= ============

The parasitics are those that sign-off extracts for each corner, in
``build/signoff/NAME/parasitics``. The constraints are
``constraints/capelin_func.sdc`` and ``constraints/capelin_shift.sdc``.
Setup covers recovery, and hold covers removal. Each session prints the
worst slack and total negative slack of each check and its three worst
paths.

A session fails on any of the following:

- a negative slack,
- a lane instance that is missing, or was linked without its netlist,
- a driver whose net is not wholly annotated,
- constraints without a clock,
- a register without a clock, an unconstrained endpoint, a combinational
  loop, or a register clocked by more than one clock.

Note that a top SPEF must hold the resistors of each net up to the lane's
pin. Where it does not, the lane's side of the net cannot be joined to its
driver, and the driver counts as annotated in part.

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
scan flip-flops in and before any buffering and the clock tree. It must lie
within 1 point of the starting utilization that the specification sets,
58% for the lane and 53% for the top. The
final utilization is taken on the final DEF and is only reported.

5.2 Clock tree
--------------

On the final DEF, with the extracted parasitics and the constraints of the
mode, the report gives the earliest and latest clock arrival at the
register clock pins and their difference. Derates are included, so the
difference is larger than the register-to-register skew that sign-off
reports. Each level is reported in both modes at the slow and fast corners
(``check-clocks-LEVEL-MODE_CORNER``), and the slow corner gives the figures
of record.

Where the constraints of the mode limit the clock slew
(``set_max_transition -clock_path``), every pin of the clock network is
read at that corner and mode. The run then fails at any pin over the
limit. Without such a limit the slew is not judged, and the log says so.

6 Inputs
========

The inputs come from the build by default and can be set on the make
command line. The variables are listed below.

=============================== ==============================================
Variable                        Default
=============================== ==============================================
``BUILD_DIR``                   ``build``
``CHECK_NETLIST_LEVEL``         ``build/LEVEL/final.v``
``CHECK_SYNTH_LEVEL``           ``build/LEVEL/synth.v``
``CHECK_DEF_LEVEL``             ``build/LEVEL/final.def``
``CHECK_START_LEVEL``           floorplan database of the level's layout flow
``CHECK_SPEF_LEVEL_CORNER``     ``build/signoff/LEVEL/parasitics/CORNER.spef``
``CHECK_SDC_LEVEL_MODE``        ``constraints/LEVEL.sdc`` or
                                ``constraints/capelin_MODE.sdc``
``FLAT_LEVEL``                  ``capelin``
``CLOCK_LEVELS``                ``eq_lane capelin``
=============================== ==============================================

7 State
=======

The results at the time of writing are given below. Each was run on the
lane's first complete layout and on the top's first placement, whose
netlist was written from the placed database in place of a final one.

=============================== ============================================
Check                           Result
=============================== ============================================
Reset simulation, lane          pass on RTL, synthesized and final netlists
Reset simulation, top           failed on RTL and on the placed netlist,
                                because ``out_first`` and ``out_last`` came
                                from data registers without reset; passes
                                on RTL with ``test_mode`` at 0 and at 1
                                since the egress head register is reset
Scan shift, lane                pass, 4 chains of 1,011 flip-flops
Scan shift, top                 pass on the placed netlist, 8 chains of
                                2,736 flip-flops
Flat timing, lane alone         pass in both modes at both corners
Flat timing, top                not run, no routed top
Utilization and clock, lane     pass, final utilization 58.1%, clock
                                arrival 1.086 to 1.307 ns at the slow corner
Utilization and clock, top      not run on a final layout
=============================== ============================================
