.. =====================================================================
.. base-01.rst
.. Rebuilt base of release 1.1 at three thread counts
.. =====================================================================

=====================================================================
base-01: rebuilt base of release 1.1 at three thread counts
=====================================================================

1 Run
=====

The metal-only change of release 1.2.1 starts from a rebuild of the
release 1.2 layouts, which must equal the release build (Capelin-MUD
integration notes, section 7.5). Release 1.2 is not built yet, so release
1.1 stands in as the base, with commit ``2c4f6c4`` and 8 threads in
``flow/eco/base.mk``. ``flow/eco/base.sha256`` was written by ``make
eco-base-sums`` from the build folder of run capelin-22. Its DEF sum of
the top equals the one in that run's hand-off manifest.

``make eco-base`` then ran three times, each time in a build folder of its
own, with the thread count below. Each call cloned the repository, checked
out ``2c4f6c4`` and ran ``make all`` there, so synthesis and the layout of
both levels ran from nothing. The logs of every layout stage show the
thread count asked for (32 stage logs each). The three builds ran one
after the other, with no other build beside them.

=== ========================== ========= ============ =====================
Run Command                    Wall time Largest      Result
                                         process
=== ========================== ========= ============ =====================
a   ``make eco-base``          2 min 35  0.97 GB      4 of 4 files equal,
    (8 threads)                                       PASS
b   ``make eco-base            2 min 46  0.93 GB      4 of 4 files equal,
    ECO_BASE_CORES=4``                                PASS
c   ``make eco-base            4 min 06  0.91 GB      4 of 4 files equal,
    ECO_BASE_CORES=1``                                PASS
=== ========================== ========= ============ =====================

The summary lines were::

    eco base: commit 2c4f6c4 at 8 threads against the release build at 8, 4 of 4 files equal, PASS
    eco base: commit 2c4f6c4 at 4 threads against the release build at 8, 4 of 4 files equal, PASS
    eco base: commit 2c4f6c4 at 1 threads against the release build at 8, 4 of 4 files equal, PASS

A second call of run a, with nothing changed, took 27 s and rebuilt no
synthesis or layout stage. It wrote the DEF, the netlist copy and the
timing report again and merged the GDS again, because the flow's GDS
merge depends on a check target that always runs. The DEF and the netlist
came out the same, and the call passed.

2 Result
========

Run b was expected to fail, because the plan assumed that another thread
count moves cells. It did not. All three rebuilds equal the release build
byte for byte, in the four compared files and also in the synthesized
netlists, the SPEF, the SDC, the LEF and the Liberty views of all three
corners, at both levels. Their GDS
differ from the release's only in the date records of the library and of
each cell, and the timing reports only in the folder paths that they
print. The flow's own timing report gave the figures of capelin-22 in
every run.

=================== ========================= =========================
Figure              ``eq_lane``               ``capelin``
=================== ========================= =========================
setup, slow         +0.233 ns                 +0.615 ns
hold, slow and fast +0.209 ns, +0.090 ns      +0.191 ns, +0.095 ns
cell area           394,761 um2, 18,569 cells 816,738 um2, 41,684 cells
=================== ========================= =========================

These are the flow's figures with its own parasitics, not sign-off's.
An earlier layout of the same files at six threads had also given the
GDS of capelin-22 but for its dates (run record drc-01). For release 1.1
the thread count therefore does not change the layout. The base is still
rebuilt at the count of its release build, because nothing in the flow
promises this for another commit, and the checksums decide in any case.

3 Failing inputs
================

Because no thread count made the comparison fail, it was run on bad sums
instead, on the base of run b with ``ECO_SUMS`` pointing to a changed
copy of the sums file. Each call failed as listed below.

==================================== ===================================
Bad input                            Result
==================================== ===================================
one digit of the top's DEF sum       lines naming ``capelin/final.def``
changed, the lane netlist's line     as differing and
deleted                              ``eq_lane/final.v`` as having no
                                     sum, 2 of 4 files equal, FAIL
sums of the release 1.0 build        all four files named as differing,
(capelin-21) under the commit of     0 of 4 files equal, FAIL
release 1.1
sums of release 1.0 under its own    failed before the build: the sums
commit ``6ca1a8d``                   are of commit ``6ca1a8d``, not of
                                     ``2c4f6c4``
``ECO_BASE_COMMIT`` empty            failed at once, naming the two
                                     variables
==================================== ===================================

The thread count record that the hand-off reads was checked on the lane of
the working tree, whose RTL and layout scripts are those of ``2c4f6c4``.
A new layout at 4 threads recorded 4, and a second call at 2
threads that rebuilt nothing kept 4. After the final stage's results were
deleted, a call at 2 threads rebuilt that stage alone and recorded
``mixed``. With the record deleted and nothing to rebuild it recorded
``unknown``. With every stage's database deleted, a layout at 4 threads
recorded 4 again and gave the DEF of run a. ``make handoff`` failed on a
missing count, on ``mixed``, and on counts of 8 and 4 for the two levels.
On a folder that linked the files of capelin-22's build and held a count
of 8 for each level, it gathered 50
files, the 48 of that run's hand-off with ``eq_lane/eq_lane.def`` and
``BUILD.csv``, and every hand-off check passed. Of the 48 files that both
hand-offs share, 36 had the same sums. The other 12 are logs. The eight
logs of the hand-off checks print the folder paths, and the four flat
timing logs of that build folder were written again after its hand-off.

4 Not run
=========

The release 1.2 base was not built, because release 1.2 does not exist
yet, and ``flow/eco/base.sha256`` holds the sums of release 1.1 until it
does. Sign-off was not run on any rebuilt base. The metal-only change
itself does not exist yet, so nothing yet stops it on a failed
comparison. No thread count was found at which the layout differs, so
the case that the review asked for, a comparison seen to fail on a base
built at another thread count, could not be shown.
