603: release 1.3, make signoff from a clean checkout with the release bars
===========================================================================

A clean clone of commit cdfec0a, with an empty build folder, ran ``make
-j4 THREADS=4 signoff SIGNOFF_ARGS=--release`` from 20:42 to 23:47 (UTC):
every layout of revisions A, B and C in both grades, then the seventeen
sign-off configurations in one call (eight partitions, six at once; the
three tops of revision A, then the six of revisions B and C, two at once;
``-j 7`` each), then every own check of every revision and grade. The
layouts took 7 minutes (the first sign-off run started at 20:49), and every final DEF came out byte-identical to run
600's and 602's (SHA-256 as listed in run 600), revision B's and C's tops
to revision A's.

Sign-off
--------

All seventeen configurations gave SIGNOFF PASS with the release bars
(``release`` true in each report), and ``record`` passed in every run, so
each figure lies within 2% of ``runs/signoff.csv``:

=========================  =======  ==================  =======  ============  =======  =======================
Configuration              Passed   Setup / hold (ps)   Cells    IR VDD / VSS  Power    Mutants, lines
=========================  =======  ==================  =======  ============  =======  =======================
``vrt_stripe``             27       +15.1 / +14.0       15,941   0.41 / 0.38%  50.68    100% and 90%, 99.5%
``vrt_proj``               26       +34.9 / +14.1       7,087    0.13 / 0.13%  3.84     100% and 100%, 100%
``vrt_stripe_1150``        27       +13.8 / +13.5       16,068   0.44 / 0.40%  53.28    100% and 90%, 99.5%
``vrt_proj_1150``          26       +39.4 / +13.2       7,170    0.14 / 0.13%  4.19     100% and 100%, 100%
``vrt_proj_b``             28       +31.1 / +11.0       7,402    0.14 / 0.14%  4.01     100% and 100%, 100%
``vrt_proj_1150_b``        28       +37.3 / +12.4       7,484    0.15 / 0.15%  4.36     100% and 100%, 100%
``vrt_stripe_c``           29       +15.1 / +14.0       15,941   0.41 / 0.38%  50.68    100% and 90%, 99.5%
``vrt_stripe_1150_c``      29       +13.8 / +14.3       16,068   0.44 / 0.40%  53.29    100% and 90%, 99.5%
``shuksan_vrt``            29       +73.0 / +14.6       23,468   1.26 / 1.29%  215.22   93.3% and 95%, 99.7%
``shuksan_vrt_eco``        30       +28.9 / +15.5       23,154   1.26 / 1.29%  215.28   93.3% and 95%, 99.7%
``shuksan_vrt_1150``       29       +80.1 / +9.3        23,887   1.32 / 1.35%  227.17   93.3% and 95%, 99.7%
``shuksan_vrt_b``          30       +73.0 / +14.6       23,468   1.26 / 1.29%  215.38   93.3% and 95%, 99.5%
``shuksan_vrt_eco_b``      30       +28.9 / +15.5       23,154   1.26 / 1.29%  215.45   93.3% and 95%, 99.5%
``shuksan_vrt_1150_b``     30       +80.1 / +9.3        23,887   1.32 / 1.35%  227.34   93.3% and 95%, 99.5%
``shuksan_vrt_c``          30       +73.0 / +14.6       23,468   1.26 / 1.29%  215.40   93.3% and 95%, 99.7%
``shuksan_vrt_eco_c``      30       +28.9 / +15.5       23,154   1.26 / 1.29%  215.47   93.3% and 95%, 99.7%
``shuksan_vrt_1150_c``     30       +80.0 / +9.3        23,887   1.32 / 1.35%  227.36   93.3% and 95%, 99.7%
=========================  =======  ==================  =======  ============  =======  =======================

Cells are the level's placed cells, spares included; power is in mW, as
sign-off counts it (the tops with each memory's Liberty power and the
specification's macro figure). Each verdict line reads, for example::

  SIGNOFF PASS vrt_stripe_c: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS shuksan_vrt_b: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS shuksan_vrt_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone that has no locked limits beside it,
and sign-off says so and compares nothing; ``signoff lock``
in the project's own folder at the same commit passed (9 locked files, 0
missing or changed; 0 open rows off the locked list). The kit has no
antenna rules, no configuration lists a rebuilt view or a fault, and only
the configurations with a frozen start (revisions B and C and the late
change) run ``frozen`` (7 of 7 items in each): revision B's and C's tops with 0
changes, revision C's stripes with the layers that the ECO leaves
unchanged held and the metal-only goals at 0 (cells added, removed, moved
and resized).

This is the first whole release call of the driver that runs at most two
tops at once: no run was killed (the kernel logged no out-of-memory kill).

Own checks
----------

The own checks ran after the seventeen runs, in the same call. Every one
passed but the two items listed in ``signoff/pending``, which failed as
listed, and make ended with an error, as it must while an own check
fails:

* ``revision_b_placed_utilization``: the front end's placed utilization
  in revision B's and revision C's targets (both use revision B's front
  end), in both grades::

    utilization vrt_proj: 77.4% placed, 58.0% synthesized, start 58% (within 2 points), placed at most 75%: FAIL
    utilization vrt_proj: 77.6% placed, 58.1% synthesized, start 58% (within 2 points), placed at most 75%: FAIL

* ``release_1_2_supply_grid``: the floorplan comparison with release 1.2
  of ``shuksan_vrt``, ``shuksan_vrt_eco`` and ``shuksan_vrt_1150``, 8
  supply items each (VDD and VSS on M2 to M5), for example::

    compared 1003 items of tests/cases/release_1_2/shuksan_vrt_eco.digest (1 design, 1 units, 1 outline, 2 rows, 5 block, 963 pin, 4 order, 26 supply): 8 differ

  The partitions' comparisons passed in both grades.

What passed, with its figures:

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
spare check                        every level of both grades and revisions, the late change
                                   (1,216 spares, 87 islands, 12.47 um) and revision C's
                                   stripes (28 used spares exempt from the ties)
scan shift                         stripe 4 of 4 chains (3,529 flops), front end 4 of 4
                                   (1,665; revision B 1,733), top 24 of 24 in every revision
                                   and grade
flat timing ``func``               revision A +30.7 / +13.2 ps, skew 44.0 ps; late change
                                   +30.7 / +11.8 ps; grade +17.2 / +9.8 ps, 37.2 ps;
                                   revisions B and C +26.0 / +11.6 ps, 42.0 ps (grade
                                   +17.2 / +9.8 and +17.0 / +9.8 ps)
flat timing ``shift``              every setup above +6,340 ps, hold as in ``func``
SLVT                               1.1% of the design's cells (grade 1.8%)
IR drop of the levels added        1.670 / 1.668% (grade 1.761 / 1.759%), at most 3%
budgets                            late change 677 of 1,500; revision B's front end 315 of 348
                                   and 314 of 352, 0 of 200 at each top, no stripe cell
equivalence                        revision B's routed front end equal to its RTL in both
                                   grades (EQUIVALENT)
clock latency (revision C)         3,537 sinks within 1.0 ps of the start: largest +0.489 ps
                                   (grade +0.212 ps)
four-state                         revisions A, B and C
=================================  ==========================================================

CI
--

``.ci/run`` in a fresh clone of commit 8d7df65 (build inputs as cdfec0a),
with an empty ``HOME`` and a bare environment, passed 13 of 13 steps in 22
minutes (21:51 to 22:13), beside this call, revision C's bench on its RTL
(``function_c``) among them.

Hand-off
--------

``make handoff`` in a working build copied from this call's layouts wrote
every revision's and grade's views (revision C's base and late change
among them, now with revision B's front-end abstract that keeps the wires'
own shapes on M2 to M5) without an error, at commit 8d7df65.
