.. =====================================================================
.. pins-01.rst
.. SRAM control pins and the distance of a spare gate
.. =====================================================================

==================================================================
pins-01: SRAM control pins on the release 1.1 layout
==================================================================

1 Run
=====

Release 1.2.1 will drive the ``A_WEN`` and ``A_REN`` pins of every SRAM
from a spare AND2 of release 1.2, with ``A_MEN`` on one input and the old
net on the other. A metal-only change can resize neither the gate nor
the cells behind it, so this run measured the setup slack and slew at the
18 SRAMs' control pins on the layout of release 1.1 (run capelin-22,
commit ``2c4f6c4``) and derived from them how far the gate may sit from
its pin.

The new check ``check-macro-pins`` timed the top's final database of
capelin-22 at the slow corner in mode ``func``, with sign-off's
parasitics of that corner and the lane's slow timing view. The arithmetic
``pin-distance`` then read its table. The design and constraint files of
this checkout equal those of commit ``2c4f6c4``. The commands were::

    make check-macro-pins \
      CHECK_FINAL_capelin=RELEASE/capelin/orfs/results/ihp-sg13g2/capelin/base/6_final.odb \
      CHECK_SPEF_capelin_slow=RELEASE/signoff/capelin/parasitics/slow_1p08V_125C.spef \
      CHECK_BLOCK_LIB_slow=RELEASE/eq_lane/eq_lane_slow.lib
    make pin-distance CHECK_SPEF_capelin_slow=RELEASE/signoff/capelin/parasitics/slow_1p08V_125C.spef

where ``RELEASE`` is the build folder of capelin-22. The check took under
a second and 0.4 GB. It passed with the summary line::

    macro pins capelin func slow: 18 macros, 54 pins, A_MEN slack 2.202 slew 0.245 ns,
      A_WEN slack 3.750 slew 0.299 ns, A_REN slack 4.125 slew 0.207 ns, PASS

The 54 setup slacks equal those of sign-off's own report of capelin-22
for the same pins to within 2 ps.

2 Slack and slew at the pins
============================

The worst figures of each pin kind are given below. The limit of every
pin is 0.5952 ns, read from the ``max_transition`` of each macro's slow
Liberty.

======= ======================= ========================== =========== ===========================
Pin     Worst slack (ns)        at                         Worst slew  at
                                                           (ns)
======= ======================= ========================== =========== ===========================
A_MEN   +2.202                  IDFT buffer 1              0.245       IDFT buffer 0
A_WEN   +3.750                  IDFT buffer 0              0.299       history bank 3
A_REN   +4.125                  IDFT buffer 0              0.207       IDFT buffer 1
======= ======================= ========================== =========== ===========================

The pins of each macro are listed below in compact form, slack then slew
in ns, with the place of ``A_MEN`` and the cell that drives it. The full
table has one line per pin with the columns of Capelin-MUD checks,
section 13.1.

====================== ================= ============= ============= ============= ========================
Macro                  A_MEN x, y (um)   A_MEN         A_WEN         A_REN         A_MEN driver, fanout,
                                                                                   length
====================== ================= ============= ============= ============= ========================
``u_hist_bank0``       1024.96, 1242.05  4.983 0.104   4.836 0.195   5.189 0.081   dlygate4sd3_1, 1, 23.9
``u_hist_bank1``       2409.76, 1242.05  6.033 0.108   5.720 0.184   5.969 0.082   buf_2, 1, 144.2
``u_hist_bank2``       1024.96, 1402.51  4.403 0.123   4.360 0.148   4.584 0.128   dlygate4sd3_1, 1, 42.0
``u_hist_bank3``       2409.76, 1402.51  6.035 0.113   5.415 0.299   5.668 0.100   buf_2, 1, 150.0
``u_hist_bank4``       1024.96, 1793.93  6.225 0.188   5.648 0.229   5.911 0.086   sdfrbpq_1, 2, 78.2
``u_hist_bank5``       2409.76, 1793.93  4.268 0.124   4.352 0.121   4.254 0.099   dlygate4sd3_1, 1, 34.8
``u_hist_bank6``       1024.96, 1954.39  5.747 0.153   5.874 0.146   6.143 0.077   buf_1, 1, 109.8
``u_hist_bank7``       2409.76, 1954.39  5.228 0.097   4.905 0.065   5.215 0.068   dlygate4sd3_1, 1, 21.9
``u_acc_bank0``        1024.96, 2345.81  6.189 0.185   6.184 0.162   6.486 0.077   sdfrbpq_1, 2, 94.5
``u_acc_bank1``        2409.76, 2345.81  6.078 0.125   5.862 0.209   6.135 0.081   buf_2, 1, 155.5
``u_acc_bank2``        1024.96, 2506.27  6.280 0.157   6.030 0.186   6.310 0.082   sdfrbpq_1, 2, 50.4
``u_acc_bank3``        2409.76, 2506.27  6.100 0.111   5.866 0.079   6.175 0.169   buf_2, 1, 154.0
``u_acc_bank4``        1024.96, 2897.69  5.681 0.138   5.782 0.184   6.107 0.077   dlygate4sd3_1, 2, 29.4
``u_acc_bank5``        2409.76, 2897.69  5.826 0.095   5.830 0.083   6.043 0.062   dlygate4sd1_1, 1, 26.9
``u_acc_bank6``        1024.96, 3058.15  5.438 0.057   5.397 0.124   5.753 0.075   buf_1, 1, 9.8
``u_acc_bank7``        2409.76, 3058.15  5.507 0.090   5.352 0.198   5.658 0.083   dlygate4sd3_1, 1, 14.0
IDFT buffer 0          3221.36, 1290.45  2.930 0.245   3.750 0.159   4.125 0.080   a21o_2, 1, 254.5
IDFT buffer 1          3221.36, 1349.59  2.202 0.230   3.773 0.079   4.259 0.207   a21o_2, 1, 252.3
====================== ================= ============= ============= ============= ========================

The IDFT buffers are ``u_collect.g_buffer[0]`` and ``[1]``. Every pin is
on Metal2 at the macro's pin edge, and ``A_WEN`` and ``A_REN`` lie 2.55
and 3.06 um east of ``A_MEN``. The ``A_MEN`` pins of a facing pair are
160.46 um apart at the same x, so a cluster in the middle of the pin
channel lies about 80 um from both.

In the SRAM field the worst path to ``A_MEN`` starts at the bank's
``request_valid`` register and those to ``A_WEN`` and ``A_REN`` at its
``request_write`` register, with 0 to 5 cells in between, hold delay
cells, repair buffers and the wrapper's inverter on ``A_REN``. The least
slack in the field is +4.254 ns, at history bank 5. The IDFT buffers'
paths start at the collector's buffer state registers and pass 5 to 12
cells. Sign-off's hold at the fast corner at the same 54 pins is at least
+0.262 ns (``u_acc_bank2`` ``A_MEN``). A gate in front of ``A_WEN`` and
``A_REN`` only adds delay there, so hold was not analysed further.

3 The check seen to fail
========================

The check was run on the same build with broken inputs, each in a folder
of its own given by ``PINS_DIR``. The disconnected pin was made by a short
script on a copy of the database, kept outside the repository. The results
are given below.

=============================================== ====================================================
Input                                           Result
=============================================== ====================================================
``PINS_LIMIT_OVERRIDE=0.25``                    FAIL, slew 0.299 ns over 0.25 ns at
                                                ``u_hist_bank3`` ``A_WEN``
``A_WEN`` of ``u_hist_bank3`` disconnected      FAIL, ``u_hist_bank3.u_sram.u_macro/A_WEN``
                                                unconnected
constraints with a period of 4.0 ns             FAIL, 8 problems, first setup slack -1.403 ns at
                                                IDFT buffer 0 ``A_MEN``
``PINS_MACRO_COUNT=17``                         FAIL, 18 macros of the two masters, 17 expected
table in a folder that cannot be made           FAIL, exit 1 (the timer's error on the folder)
the lane's parasitics given as the top's        FAIL, 43330 loaded drivers without parasitics
=============================================== ====================================================

4 Wires and slew thresholds
===========================

Sign-off's extraction reads the PDK's OpenRCX pattern rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``) and sets 20 ohm
for each cut of Via1 to Via4. Its parasitics of the slow corner carry a
capacitance unit of 1.12 pF, so every capacitance of the rules counts 1.12
times at that corner. The rules give, for a 0.2 um wire between the
layers above and below it, a coupling capacitance to each neighbour and a
capacitance to ground at each spacing. The figures per um at the slow
corner are given below. Dense is a wire with neighbours on both sides at
the minimum spacing of 0.21 um, and sparse one without neighbours within
2.5 um.

======= ============= ============== ==========
Layer   Dense (fF/um) Sparse (fF/um) Ohm/um
======= ============= ============== ==========
Metal2  0.286         0.088          0.440
Metal3  0.285         0.086          0.440
Metal4  0.285         0.085          0.440
Metal5  0.287         0.069          0.440
======= ============= ============== ==========

The 23 control nets of 50 um or more have 0.153 fF/um of wire capacitance
at the median and 0.207 fF/um at most in sign-off's parasitics. The
derivation therefore uses two wires: the measured 0.207 fF/um and the
dense bound of 0.287 fF/um, both at 0.44 ohm/um.

The slew that the timer reports at a macro pin is in the macro's
thresholds, not the cells'. The cells' Liberty measures slew from 20% to
80% of the swing, while the SRAMs' measures it from 30% to 70% and
derates it by 0.5, so the same edge reads 1.333 times larger at the
macro pin. The pin limit of 0.5952 ns is in the macro's thresholds. The
model of section 5 takes the driver's transition from the cell Liberty at
the net's full load, adds the wire's delay in quadrature and scales the
result to the macro's thresholds. On the 54 pins of this layout, with
their own drivers, input slews and loads, the timer read 0.88 to 1.12
times the model's slew, 0.97 at the median. The largest ratio is at
IDFT buffer 0 ``A_MEN`` (0.219 ns in the model against 0.245 ns).

5 Distance of a spare AND2
==========================

For a gate at Manhattan distance d from its macro's pins, the model takes
the following for every macro and both gated pins:

- a wire of d from the gate to the pin, with six via cuts,
- up to d of extra wire on the old ``A_WEN`` or ``A_REN`` net to reach the
  gate, whose input replaces the macro pin there,
- a branch of d and two gate inputs added to the ``A_MEN`` net,
- the gate's input slew taken as the worse of the two nets' slews,
- the setup time of the macro pin read from its Liberty at the new slew,
  at whichever clock slew of the table moves it most.

The slack after the change is the measured slack less the added delay of
the old driver, the gate, the wire and the setup time, and the path
through ``A_MEN`` and the gate is counted as well. The worst figures over
all 18 macros are given below. Each slew cell gives the measured wire
and then the dense bound, in ns, in the macro's thresholds.

====== ============= ============= ============= ============= =============
d (um) Pin slew,     Pin slew,     ``A_MEN``     Slack after,  Added delay,
       ``and2_1``    ``and2_2``    slew          ``and2_1``    ``and2_1``
====== ============= ============= ============= ============= =============
0      0.069 0.069   0.065 0.065   0.264 0.264   2.142 2.142   0.180 0.180
80     0.197 0.248   0.132 0.157   0.356 0.409   1.900 1.810   0.508 0.630
130    0.281 0.366   0.172 0.212   0.441 0.526   1.755 1.604   0.702 0.886
150    0.314 0.414   0.188 0.234   0.475 0.574   1.696 1.518   0.776 0.986
200    0.400 0.532   0.227 0.292   0.559 0.692   1.544 1.300   0.957 1.238
300    0.570 0.770   0.311 0.410   0.730 0.929   1.227 0.849   1.322 1.748
500    0.913 1.246   0.481 0.647   1.071 1.403   0.576 -0.037  2.053 2.759
====== ============= ============= ============= ============= =============

The farthest distance at which each figure holds its bound is given
below, in steps of 5 um. The reduced limit of 0.531 ns is the pin limit
divided by the model's largest error of 1.12.

============================== ========== ========== ========== ==========
Bound                          ``and2_1`` ``and2_1`` ``and2_2`` ``and2_2``
                               measured   dense      measured   dense
============================== ========== ========== ========== ==========
pin slew 0.3 ns                140        100        285        205
pin slew 0.5952 ns             310        225        630        455
pin slew 0.531 ns              275        195        555        400
``A_MEN`` slew 0.5952 ns       220        155        220        155
``A_MEN`` slew 0.531 ns        180        130        180        130
setup slack 0                  680        490        1065       775
============================== ========== ========== ========== ==========

The slew at ``A_MEN`` binds first, at history bank 4, whose
``request_valid`` register (``sg13g2_sdfrbpq_1``) drives ``A_MEN`` and one
other load over 78 um, with 0.188 ns at the pin already. It does not
depend on the gate's size, because both AND2 sizes have an input of 2.4
fF. Setup binds far later, at 490 um or more, because every pin has at
least 2.2 ns of slack and the gate adds 0.18 ns at d = 0.

The gate may therefore sit at most 130 um, Manhattan, from its macro's
``A_MEN`` pin. At that distance every slew keeps the reduced limit on the
dense bound. A cluster in the middle of a pin channel, about 80 um from
both macros of the pair, meets it. The cluster's AND2 should be
``sg13g2_and2_2``, which keeps the pin slew under the planned 0.3 ns up to
205 um on the dense bound (0.212 ns at 130 um), where ``sg13g2_and2_1``
passes 0.3 ns beyond 100 um. It costs 1.8 um2 more a gate and adds no
load to ``A_MEN``.

6 Comparison with the plan
==========================

The plan allowed 200 um and estimated a slew near 0.3 ns there and about
0.63 ns at 500 um for ``sg13g2_and2_1``. With the measured wire the model
gives 0.300 and 0.685 ns in the cells' thresholds, which agrees with the
plan's figures. At the macro pin these read 0.400 and 0.913 ns, and on the
dense bound 0.532 and 1.246 ns. The plan's comparison against the macro's
0.595 ns therefore mixed the two thresholds. The plan also left out the
load that the branch adds to ``A_MEN``, which at 200 um brings history
bank 4 to 0.559 ns with the measured wire and 0.692 ns on the dense
bound.

7 Not run
=========

Only the slow corner in mode ``func`` was timed. The fast corner, where
slews are smaller, and mode ``shift`` were not run, and hold at these pins
was read from sign-off's reports only. No layout of the change was built,
so the model of section 5 was checked against the 54 existing pins only
and not against a placed gate and its routed branch. It assumes a branch
as long as the Manhattan distance, so a detour adds its length. The wire
capacitance of the new branch was bounded by the rules, not extracted.
The check is not a step of ``make checks`` and was run on release 1.1
only. The lane was timed as its slow view, so no control pin inside it
exists or was measured.
