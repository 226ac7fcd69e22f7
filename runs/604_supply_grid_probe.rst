604: the tops' supply grid against release 1.2's, a probe
==========================================================

The own floorplan check finds the tops' supply grid of release 1.3
different from release 1.2's in 8 items (VDD and VSS on M2 to M5) in every
top of both grades, at rail and strap ends next to the partitions (runs
600 and 603). The top's power grid stage cuts its rails and straps at the
partitions' abstract obstructions, which follow each partition's own
wiring. This probe asks whether the top could keep release 1.2's grid on
release 1.3's partitions. It changed no committed layout: it ran in
scratch copies of run 603's build, and nothing of it is in the release.

Steps
-----

1. Release 1.2's partitions were built from their own commit (81fac5f, the
   commit of run 505) in a clean clone: ``make build/views/vrt_stripe.lef
   build/views/vrt_proj.lef`` and ``make layouts-1150``. The 1.15 GHz
   top's final DEF of that build passes the floorplan comparison with
   release 1.2's digest (0 of 1,002 items differ), so these are release
   1.2's layouts.
2. In a copy of run 603's build, the routed partition abstracts
   (``build/views`` and ``build/1150/views``) were replaced by release
   1.2's, and the top's flow rerun to its power grid stage
   (``2_3_pdn``). The stages that follow were not run.
3. ``scripts/grid_conflicts.tcl`` (openroad) lists every supply shape of
   the top on M1 to M5 and V1 to V4 that overlaps a partition's
   obstruction or pin, or faces one closer than the layer's spacing, read
   against release 1.3's abstracts. The top's own connections to the
   partitions' straps are listed too, so each grid is judged by what it
   adds to the list of release 1.3's own grid.

Results
-------

====================================  ==================  ==================
Figure                                base grade          1.15 GHz grade
====================================  ==================  ==================
grid stage with release 1.2's         0 of 1,002 differ   0 of 1,002 differ
abstracts, against release 1.2's
digest
release 1.3's grid, shapes listed     3,534 of 79,330     3,534 of 79,296
release 1.2's grid, shapes listed     3,534 of 79,259     3,549 of 79,379
shapes listed beyond release 1.3's    0                   15
====================================  ==================  ==================

With release 1.2's partition abstracts, the top's grid stage gives release
1.2's grid exactly in both grades. In the base grade that grid meets
nothing of release 1.3's partitions that release 1.3's own grid does not
meet. In the grade it does: one VDD strap on M5 at x 164.352 to 164.472 um
overlaps, in 15 shapes, a wire of ``u_stripe2`` that runs the stripe's
full height 0.48 um inside its west edge (net ``_03551_``, an SRAM's read
output, from y 0.49 to 84.97 um in the stripe's DEF)::

  overlap VDD M5 (164352 4674 164472 82962) with u_stripe2 (164400 1045 164424 85571)

The probe was seen to fail the other way round: release 1.3's base grid
read against release 1.2's abstracts lists 4 shapes more than release
1.2's own grid: M5 strap ends of VDD and VSS at x 184.7 and 184.9 um that
run into the front end's obstructions there (y 151.3 to 155.1 um).

A second attempt kept release 1.3's abstracts in the top and added release
1.2's partition obstructions on M1 to M5 and V1 to V4 as block
obstructions while the grid was made (``scripts/grid_keepout.tcl``, 7,271
obstructions, destroyed again after ``pdngen``), base grade only. The grid
stage then differed from release 1.2's in 5 of the 8 supply items (VDD
M5, VSS M2 to M5) instead of all 8: release 1.3's own obstructions still
cut some ends where release 1.2's did not, so the union is no way to keep
release 1.2's grid.

What it means
-------------

The open item's earlier reason, that no layout of the partitions with
spare cells can give release 1.2's grid ends, is wrong for the base grade:
there the top can keep release 1.2's grid, cut against release 1.2's
obstructions, without a conflict that this probe sees. The second attempt shows that the grid stage would have to
read release 1.2's abstracts alone, and the later stages release 1.3's. In
the grade the stripe's router would also have to keep the band under that
strap free. Both
change every top's layout (and the grade's stripe), and so need the
layouts, the late change and revisions B and C to be laid out and signed
off again in a new release call. That has not been done; the item stays
open in ``signoff/pending`` with these figures.

The probe reads abstracts, not the partitions' full layouts, and judges
overlap and side-by-side spacing only; sign-off's routing, LVS and DRC
checks have not been run on such a top.
