.. =====================================================================
.. capelin-01.rst
.. Width of the spine between the SRAM columns
.. =====================================================================

=========================================
capelin-01: width of the spine
=========================================

1 Runs
======

The first synthesis of the top (29,210 cells, 5,712 registers) was taken
through placement, clock tree and global route twice, with the spine
between the SRAM columns at 190 um (capelin-01a) and at 300 um
(capelin-01b). Everything else was the same. The lanes were an abstract of
the planned 690.24 x 765.24 um with assumed port timing (setup 0.35 ns,
clock to output 0.9 ns), so the timing figures are estimates. The core was
3,131.52 x 3,133.62 um at 53.0% starting utilization.

2 Cause
=======

At 190 um the global route left 19,499 tracks over the planned capacity,
all in the lower spine, where the crossbar hub sits, and at the spine end
of the pin channel of history rows 0 and 1::

    [INFO GRT-9010] 8130 gcell edges exceed the adjusted capacity by 19499 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1656.0, 1209.6) (1684.8, 1238.4) um: 139% of what
    detailed routing can fill; 1.4% of the die is above 100%.

Every bus between the lanes and the eight history banks runs north-south
in the spine, because Metal2 to Metal4 are closed over the macros. The
worst setup path at global route was a bank request input that crossed
the hub (``u_xbar.ingress_full[0]`` to ``u_hist_bank4.request_wdata[29]``,
-0.128 ns), held up by a 2.3 ns edge on its long wire.

3 Fix
=====

The spine was widened to 300 um, which the side regions gave up. The
overflow halved and the bank request path met. The hot spot that is left
is the spine end of the same pin channel.

============= ========= ========= ========= ========== ============ ===========
Run           Spine     Setup     Hold      Overflow   Over 100%    Cell area
============= ========= ========= ========= ========== ============ ===========
capelin-01a   190 um    -0.128    +0.081    19,499     1.4% of die  706,021
capelin-01b   300 um    +0.126    +0.070    10,305     0.5% of die  711,831
============= ========= ========= ========= ========== ============ ===========

Setup is at the slow corner and hold at either corner, in ns, with the
wires of the global route, after the flow's repair at that stage.

A third run with the pin channels of the history pairs widened from 100 to
130 um, at a spine of 300 um, overflowed by 12,797 tracks and was dropped.

4 Not checked
=============

Detailed routing was not run, so whether the router clears the remaining
hot spot is open. The accumulator banks have no read path yet, because the
combiner RTL is not complete.
