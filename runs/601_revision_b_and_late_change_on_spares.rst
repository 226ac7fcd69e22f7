601: revision B's front-end ECO and the late change on release 1.3's spare base
===============================================================================

Both changes were run again, unchanged in their scripts but for the spares,
on release 1.3's routed layouts of run 600 (same build inputs; every final
DEF byte-identical to run 600's, SHA-256 as listed there). The figures
below were read from a working build copied from the release call's
layouts at commit cdfec0a (run 603), where ``make revision_b-budget``,
``shuksan_vrt_eco-budget`` and ``revision_b-area-trials`` (and
``-1150``) ran with ``THREADS=4``.

Revision B's front end
----------------------

The spares are left out of the register match and of the anchors that the
patch joins its logic to, so that no spare flop is taken for a register of
revision A and no spare gate drives new logic. The patch then makes the
same edits as on release 1.2's front end::

  registers compared: 1715, changed: 4, added: 68

in both grades: the four ``cand_keep`` registers of the lanes take new
logic and 68 registers are new, the floor and keep flops of release 1.2.

=====================================  ==============  ==============
Figure                                 base            1.15 GHz
=====================================  ==============  ==============
cells copied by the patch              234 (12 buf.)   227 (10 buf.)
cells added at the edit stage          302 (68 flops)  295 (68 flops)
cells changed, budget (5% of start)    315 of 348      314 of 352
release 1.2's budget figure            302 of 349      344 of 359
worst setup / hold after the edit      +23.4 / +11.9   +25.9 / +12.2
router violations after the ECO route  0               0
placed utilization after the ECO       77.42%          77.55%
release 1.2's                          76.2%           77.2%
=====================================  ==============  ==============

The worst slacks are the edit stage's own report (ps, setup at SS, hold at
FF). The budget is 5% of the start's cells without its 126 spares; every
spare stays in place, tied, and the spare check passes on both grades
(9 islands, 126 spares; run 600's table). The own budget check read::

  PASS  vrt_proj: 315 cells changed of 7087 (at most 348): 315 added, 0 removed, 0 resized, 0 moved
  PASS  vrt_proj: 1665 of 1665 flops on their clock leaf, 0 flops moved
  PASS  vrt_proj: 68 of 68 added flops on a leaf of the start's tree
  PASS  vrt_proj: 4 chains through 1733 flops, 4 in their base order

Placed utilization trials
-------------------------

The front end's placed utilization after the ECO lies over the flow's own
ceiling of 75% in both grades (77.42% and 77.55%; revision A on the spare
base: 74.1% and 74.2%). The three trials of run 503 ran again on the edit
stage's database, each judged at global route (``make
revision_b-area-trials`` and ``revision_b-area-trials-1150``):

=====================  =========  ===========  =========  ===========
Figure                 base       base budget  1.15 GHz   grade budget
=====================  =========  ===========  =========  ===========
edit stage (the ECO)   77.42%     315 of 348   77.55%     314 of 352
trial 1                77.18%     302          77.31%     303
trial 2                77.05%     348          77.19%     352
trial 3                77.10%     315          77.22%     319
lowest within budget   76.66%                  76.91%
=====================  =========  ===========  =========  ===========

Trial 1 downsized 61 and 65 of the ECO's cells and removed 13 and 11 of
its 23 and 29 buffers; trial 2 downsized 46 and 49 of the start's cells,
trial 3 removed 13 and 16 of its buffers. Setup and hold at global route
stayed at +23.4 ps SS setup and +36.2 ps SS hold, +11.9 ps FF hold, in the
base, and at +25.6 to +26.0 ps, +34.4 ps and +12.2 ps in the grade, in every
trial. The bound that ``eco/revision_b/area_bound.py`` gives, with timing
set aside::

  placed utilization 77.42% (1213.77 of 1567.87 um2)
  change: 315 cells, 52.14 um2; without its buffers and at smallest sizes 292 cells, 49.94 um2
  budget 348 cells, 56 left for the start's cells, which can give back 9.64 um2
  lowest placed utilization within the budget: 76.66%

and 76.91% in the grade (314 cells, 53.10 um2; 67 cells left, 7.45 um2).
The spares take 18.0 um2 of the front end's core, so the ceiling now
leaves about 14 um2 above revision A's cells, where the 68 new scan flops
alone take 24.8 um2. No change within the budget can meet the ceiling: the
ECO stands as routed, and the item is listed in the open items
(``revision_b_placed_utilization``) with the best trial's figures.

The late change
---------------

The late change ran on release 1.3's routed top within its budget of
1,500 cells. Its exit buffers are moved into the room below read-return
stage 2, as in release 1.2, and one island of spares is added in that room
once they stand (gates and ties only, 12 cells, ``spare_i86``)::

  room for the exit's buffers: 232.19 0.54 239.044 30.576
  exit buffers: 321 moved into the room, 326 removed
  spare island spare_i86 at (233.982, 7.29) um, gates and ties

The own budget check read::

  PASS  top: 677 cells changed of 23468 (at most 1500): 12 added, 326 removed, 18 resized, 321 moved
  PASS  top: 6627 of 6627 flops on their clock leaf, 0 flops moved
  PASS  top: 24 chains through 6627 flops, 24 in their base order
  PASS  vrt_stripe: 0 cells changed of 15941 (at most 312): 0 added, 0 removed, 0 resized, 0 moved
  PASS  vrt_proj: 0 cells changed of 7087 (at most 139): 0 added, 0 removed, 0 resized, 0 moved

against 690 of 1,500 in release 1.2 (324 removed, 45 resized, 327 moved).
The 12 added cells are the island. The late change's top holds 1,216 spares
in 87 islands, largest distance 12.47 um (run 600). Its sign-off figures
are run 600's and run 603's.
