.. =====================================================================
.. capelin-05.rst
.. Global route overflow at the history pin channels
.. =====================================================================

=================================================
capelin-05: global route of the crossbar buses
=================================================

1 Cause
=======

With the spine at 300 um (run 05a, with the lane before tie sharing and
a core of 3,463.20 x 3,390.66 um), global routing overflowed by 17,265
tracks. The congestion map put nearly all of it in
the lower spine and at the spine end of the pin channel of history pair
0. The nets there were the lane ingress buses of the crossbar
(``u_xbar.ingress_wdata``, each bit to all eight banks), the read data of
every history bank (``u_hist_bankN.rsp_data``) and the selection logic
between them::

    [INFO GRT-9011] Tightest area (1584.0, 1670.4) (1612.8, 1699.2) um: 136% of what
    detailed routing can fill; 1.3% of the die is above 100%.

A density limit of 30% on the spine pushed the hub's selection logic into
the pin channels instead, and global routing stopped::

    [WARNING GRT-1285] 1342 nets must cross the edge of the area from (1317.6, 1519.2)
    to (1504.8, 1634.4) um, but at these settings the router counts 628 tracks across it

Counted on the placement, about 440 nets leave the west half of the pin
channel of pair 0 towards the spine, against 280 in the plan, because
part of each bank's request selection is placed beside its register.

2 Fix
=====

Every change below was judged at global route on the congestion map. The
spine and the pin channels were widened, the global router's reserve was
cut from 30% to 10% in its own stage (the channels and the spine hold long
straight runs with few pin accesses), and the placement density was
lowered so that the hub spreads over the spine. Region adjustments of the
router only cut capacity further and were dropped.

====== ======== ========= ========= ========= ============ ============
Run    Spine    Pin       Reserve   Density   Overflow     Setup at
       (um)     channel                                    global route
====== ======== ========= ========= ========= ============ ============
05a    300      100       30%       0.45      17,265       +0.161
05b    420      100       30%       0.45      9,626        -0.016
05c    420      100       15%       0.45      1,947        +0.273
05d    420      140       15%       0.45      956          -0.005
05e    420      140       10%       0.45      311          +0.007
05f    420      140       10%       0.35      103          +0.236
05g    480      140       10%       0.35      32           +0.172
05h    480      160       10%       0.35      7            +0.118
05i    540      160       10%       0.35      4            -0.008
====== ======== ========= ========= ========= ============ ============

Setup is the flow's worst slack at the slow corner after its repair at
global route, in ns. Hold met at both corners in every run but one. A pin
channel of 140 um at a reserve of 30% gave 9,327, no better than 100 um,
and a density of 0.30 gave 213, worse than 0.35. Run 05i, with the lane channel at 207.90 um, was taken to the end as
capelin-06. Its four remaining tracks
lie on gcells beside the grid's via stacks in the spine, one track each,
and the detailed router left no violation.

3 Not checked
=============

The residue of 4 tracks was not removed. Wider channels are limited by
the lane channel, which falls to its floor of 150 um at a pin channel of
about 175 um.
