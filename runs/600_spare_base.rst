600: release 1.3's spare base, every level of both grades
==========================================================

Every layout of revisions A, B and C in both grades was built from an
empty build folder by ``make -j4 THREADS=4 layouts layouts-1150
shuksan_vrt_eco-gds revision_b-layouts revision_b-layouts-1150
revision_c-layouts revision_c-layouts-1150`` at commit a82f700 with the
working tree's documents (no build input differs from commit 298e9cb). The
final DEFs (SHA-256, first 16 digits):

======================================================  ================
DEF                                                     SHA-256
======================================================  ================
``vrt_stripe``                                          13071538e82b94d7
``vrt_proj``                                            362711007be2c155
``shuksan_vrt``, and revision B's and C's top           77aa8754f13a436b
``shuksan_vrt_eco``, and revision B's and C's           167a7344f4d7337e
``1150/vrt_stripe``                                     7e25e37bee9fda09
``1150/vrt_proj``                                       294cfff0be7e0924
``1150/shuksan_vrt``, and revision B's and C's          4d093e114f897f3a
``revision_b/vrt_proj``                                 7c984a4bb821db01
``1150/revision_b/vrt_proj``                            a084f27a68788162
``revision_c/vrt_stripe``                               60b85db562e8c385
``1150/revision_c/vrt_stripe``                          19d078b8d11c36af
======================================================  ================

Spares
------

The own spare check (``make spare-check``, ``owncheck-1150``,
``shuksan_vrt_eco-spares``, ``revision_b-owncheck``) passed on every level
and grade. Each island holds one each of INVx2, BUFx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, TIELOx1 and TIEHIx1 and
two SDFHx1, so the count of each type is the island count (twice that for
SDFHx1), except for the late change's island below read-return stage 2,
which holds the gates and ties alone.

====================  =======  ===============  =====  ================  ==================
Level                 Islands  Spares (SDFHx1)  Share  Largest distance  Placed utilization
====================  =======  ===============  =====  ================  ==================
``vrt_stripe``        22       308 (44)         1.97%  11.83 um          68.1%
``vrt_proj``          9        126 (18)         1.81%  11.77 um          74.1%
``shuksan_vrt``       86       1,204 (172)      5.41%  12.47 um          25.9%
``shuksan_vrt_eco``   87       1,216 (172)      5.54%  12.47 um          not checked
``vrt_proj_b``        9        126 (18)         1.73%  11.77 um          77.4%
``vrt_stripe_1150``   22       308 (44)         1.95%  11.85 um          68.4%
``vrt_proj_1150``     9        126 (18)         1.79%  11.71 um          74.2%
``shuksan_vrt_1150``  87       1,218 (174)      5.37%  12.56 um          26.6%
``vrt_proj_1150_b``   9        126 (18)         1.71%  11.71 um          77.6%
====================  =======  ===============  =====  ================  ==================

Shares are of the placed standard cells without spares, taps, fill and
decap. The placed utilization is the own ``targets`` check's (standard
cells over the core less macros and halos). Pictures of each level with the
islands marked: ``doc/images/spares/`` (``make spare-pictures``).

Sign-off against release 1.2
----------------------------

Sign-off runs of this build (``signoff run signoff/NAME.toml --record``,
``-j 2`` to ``-j 5``); release 1.2's figures are those of runs 200, 401 and
501 (README of release 1.2). Placed cells include spares.

=====================  ==============  ==================  ===================  ==========================  ==================
Level                  Verdict         Setup / hold (ps)   Placed cells         IR VDD / VSS                Power (mW)
                                       1.3 (1.2)           1.3 (1.2)            1.3 (1.2)                   1.3 (1.2)
=====================  ==============  ==================  ===================  ==========================  ==================
``vrt_stripe``         SIGNOFF PASS    +15.1 / +14.0       15,941 (15,628)      0.41 / 0.38% (0.44 / 0.47)  50.68 (50.57)
                                       (+12.5 / +14.8)
``vrt_proj``           SIGNOFF PASS    +34.9 / +14.1       7,087 (6,996)        0.13 / 0.13% (0.11 / 0.11)  3.84 (3.78)
                                       (+39.9 / +12.9)
``vrt_stripe_1150``    SIGNOFF PASS    +13.8 / +13.5       16,068 (15,545)      0.44 / 0.40% (0.44 / 0.40)  53.28 (53.19)
                                       (+15.6 / +11.4)
``vrt_proj_1150``      SIGNOFF PASS    +39.4 / +13.2       7,170 (7,186)        0.14 / 0.13% (0.15 / 0.13)  4.19 (4.15)
                                       (+22.6 / +13.8)
=====================  ==============  ==================  ===================  ==========================  ==================

The tops of revision A, whose DEFs equal revision C's tops' (no top cell
changes in revisions B and C), were signed off on these layouts with
``--record`` before this build (``runs/signoff.csv``: ``shuksan_vrt``
SIGNOFF PASS, 29 passed; ``shuksan_vrt_1150`` 28 passed, failing
``levels`` only on a partition report written before the partition's own
pass, then ``--only levels`` PASS; ``shuksan_vrt_eco`` SIGNOFF PASS, 30
passed). Their recorded figures against release 1.2's:

=====================  ==================  ===================  ==================
Top                    Setup / hold (ps)   Placed cells         Power (mW)
                       1.3 (1.2)           1.3 (1.2)            1.3 (1.2)
=====================  ==================  ===================  ==================
``shuksan_vrt``        +73.0 / +14.6       23,468 (23,243)      215.22 (214.85)
                       (+61.3 / +12.3)
``shuksan_vrt_eco``    +28.9 / +15.5       23,154 (22,919)      215.28 (214.93)
                       (+32.5 / +12.6)
``shuksan_vrt_1150``   +80.1 / +9.3        23,887 (24,132)      227.17 (226.38)
                       (+91.7 / +11.1)
=====================  ==================  ===================  ==================

The tops' static drop in this build, read from revision C's top runs of
the same DEFs (run 602): 1.26 / 1.29% (base and late change) and 1.32 /
1.35% (grade), as in release 1.2. The grade top's hold slack fell from
+11.1 to +9.3 ps, within the 8 ps uncertainty's margin and passing.

Own checks
----------

``make owncheck`` and ``owncheck-1150``: scan shift through every chain
(stripe 3,529 flops, front end 1,665, top 22,408 and 22,410), flat timing
``func`` +30.7 / +13.2 ps with 44.0 ps skew (grade +17.2 / +9.8 ps, 37.2
ps), SLVT 1.1% of the design's 94,319 cells (1.2% without spares; grade
1.8%), utilization, spare checks and the floorplan check of the partitions
passed. Two items failed:

* ``floorplan compare shuksan_vrt`` and ``shuksan_vrt_1150``: 8 supply
  items differ from release 1.2's DEF (listed in ``signoff/pending``,
  ``release_1_2_supply_grid``).
* ``IR drop added``: the check reads the top's sign-off report under
  ``build/signoff/shuksan_vrt``, which this build's runs did not write
  (revision A's tops were not run again in it).
