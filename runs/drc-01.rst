.. =====================================================================
.. drc-01.rst
.. The kit's extra DRC rules on the top GDS
.. =====================================================================

=====================================================================
drc-01: the kit's extra DRC rules on the top
=====================================================================

1 Run
=====

Sign-off runs the kit's 590 base rules on the top and leaves out its
extra rules, which take over an hour on a die of 11.4 mm2
(``extra_rules = false`` in signoff/capelin.toml). The lane's own sign-off
runs all 862 rules. The extra rules were therefore run alone on the
assembled top GDS of each release, with ``extra_rules = true`` in a copy
of the top's configuration outside the repository and ``--only drc``, at
four threads, with nothing else running on the machine but small jobs.
The lanes and the SRAMs are black boxes in the top's run, the lanes
because their own sign-off passed all 862 rules on the same GDS.

2 Results
=========

The result of each run is given below.

=============== ========================== ======= ======== ==========
Release         Layout                     Rules   Markers  Time
=============== ========================== ======= ======== ==========
1.0             capelin-21, ``6ca1a8d``    862     0        4,435 s
1.1             capelin-22, ``2c4f6c4``    862     0        3,518 s
=============== ========================== ======= ======== ==========

On release 1.1 the same run was started on the GDS of a layout of the
release commit's content (the same files, built at six threads), whose
GDS equals that of run capelin-22 but for the dates in its header. It ran
at one thread beside capelin-22's sign-off and was stopped after about 35
minutes, at 15.7 GB, to keep that sign-off clear of the machine's memory
limit. A second run, alone on the GDS of capelin-22 itself at four
threads, started after that run's hand-off and found no marker. Only
``drc`` ran, so sign-off calls the run partial::

    PASS  drc          3 of 3 items passed, 3518 s
            note: black boxes, not checked inside: eq_lane (passed in build/signoff/eq_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL capelin_extra (not signed off): 1 passed; not run: ...

The run on release 1.0 ended as follows::

    PASS  drc          3 of 3 items passed, 4435 s
            note: black boxes, not checked inside: eq_lane (passed in build/signoff/eq_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL capelin_extra (not signed off): 1 passed; not run: ...

3 Not run
=========

The kit's density rules were not run, since the block carries no fill
and fill is left to the chip (Capelin-MUD integration notes).
