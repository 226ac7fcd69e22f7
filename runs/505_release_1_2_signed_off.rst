505: revision B's tops with a database start for frozen, and make signoff from a clean checkout with the release bars
====================================================================================================================

Frozen start
------------

No cell of revision B's tops changes, so each top's DEF is byte-identical
to release 1.1's, and sign-off's ``frozen`` check, given that DEF as its
start, stopped with "frozen.start is the final layout itself" (runs 501
and 504). Its start may also be a database; the router's ``6_final.odb``
could not be read (schema 0.139 written, 0.129 read). Commit 81fac5f makes
each top's start with the open tool, which reads release 1.1's routed top
from its DEF, with revision A's partition abstracts, and writes
``frozen_start.odb`` beside revision B's top
(``eco/revision_b/frozen_start.tcl``, part of ``make
revision_b-layouts``). The three configurations name that database.

In the working build, ``signoff run signoff/NAME.toml --only frozen,goals
-j 4`` with its own ``--out`` gave, for each of ``shuksan_vrt_b``,
``shuksan_vrt_eco_b`` and ``shuksan_vrt_1150_b``::

  PASS  frozen       7 of 7 items passed, 142 s
          pass ports: 0 changes
          pass logic: 0 changes
          pass clock_tree: 0 changes
          pass placement: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
  figures: ... eco_cells_changed=0

together with the note "nothing fails under the pending row
shuksan_vrt_b:frozen in signoff 1.6d: remove the row if its fault is
mended". The six ``tool:`` rows of ``frozen`` and ``goals`` were taken out
of ``signoff/pending``, and the same runs with ``--record`` wrote
``eco_cells_changed = 0`` for each top to ``runs/signoff.csv`` (the other
goals of those runs need the bench and the outline, which ``--only``
left out, so those calls ended SIGNOFF FAIL on ``goals`` and recorded only
that figure).

Release run
-----------

A clean clone of commit 81fac5f, with an empty build folder, ran ``make
-j4 THREADS=4 signoff SIGNOFF_ARGS=--release`` from 00:06 to 02:59 (UTC).
It built both revisions of every level in both grades in 15 minutes, and
every final DEF came out byte-identical to run 501's (and to the working
build's) in both revisions and grades, as did the three start databases'
sizes.

=========================  =============  ====================================
Configuration              Verdict        Note
=========================  =============  ====================================
``vrt_stripe``             SIGNOFF PASS   27 passed
``vrt_proj``               SIGNOFF PASS   26 passed
``vrt_stripe_1150``        SIGNOFF PASS   27 passed
``vrt_proj_1150``          SIGNOFF PASS   26 passed
``vrt_proj_b``             SIGNOFF PASS   28 passed
``vrt_proj_1150_b``        SIGNOFF PASS   28 passed
``shuksan_vrt``            SIGNOFF PASS   29 passed
``shuksan_vrt_eco``        SIGNOFF PASS   30 passed
``shuksan_vrt_1150``       SIGNOFF PASS   29 passed
``shuksan_vrt_b``          SIGNOFF PASS   30 passed, run again alone (below)
``shuksan_vrt_eco_b``      SIGNOFF PASS   30 passed
``shuksan_vrt_1150_b``     SIGNOFF PASS   30 passed
=========================  =============  ====================================

Revision B's tops pass ``frozen`` (7 of 7 items, 0 changes) and ``goals``
(5 of 5, ``eco_cells_changed`` 0 of 200) under the release bars::

  SIGNOFF PASS shuksan_vrt_b: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS shuksan_vrt_eco_b: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS shuksan_vrt_1150_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` passed wherever it ran (20 of 20 items on each of revision B's
tops), so every figure is the one recorded in ``runs/signoff.csv``: run
501's, which the README's tables give.

The call ran revision B's three tops at once, and the kernel's
out-of-memory killer stopped the base's during its ``design`` check, with
nothing else running beside them::

  Out of memory: Killed process 4424 (python3) total-vm:9543368kB, anon-rss:5608120kB

It was run again alone in the same checkout, ``signoff run
signoff/shuksan_vrt_b.toml -j 7 --release``, once the call had ended, from
03:03 to 04:15, and passed with run 501's figures (setup +61.3 ps, hold
+12.3 ps, 215.01 mW, IR 1.256% / 1.286%, mutants 93.3% and 95%, coverage
99.5% of lines and 99.0% of branches)::

  PASS  frozen       7 of 7 items passed, 368 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS shuksan_vrt_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

Commit 8e9053d therefore caps the tops that ``make signoff`` runs at once
at two (``scripts/signoff_groups.sh``; the partitions run six at once as
before). It changes only the order in which the configurations start: no
build step, configuration or check reads it.

Own checks
----------

Every own check of both revisions and grades passed but revision B's
targets. In the base grade those failed twice: on the front end's placed
utilization, as in run 504, and on the IR drop of the levels added, whose
top figure is read from ``shuksan_vrt_b``'s report, which the killed run
had not written::

  utilization vrt_proj: 76.2% placed, 58.0% synthesized, start 58% (within 2 points), placed at most 75%: FAIL
  IR drop shuksan_vrt: no sign-off report build/signoff/shuksan_vrt_b/report.json
  IR drop added: a level's figure is missing: FAIL

With that report written, ``make revision_b-targets`` in the same
checkout failed on the utilization alone::

  IR drop VDD added: 1.695% (top 1.256% and worst partition 0.439%, at most 3%): PASS
  IR drop VSS added: 1.755% (top 1.286% and worst partition 0.469%, at most 3%): PASS
  targets: 1 failed (utilization vrt_proj): FAIL

In the 1.15 GHz grade only the utilization failed (77.2%). The rest gave
run 501's figures: the late change's budget (690 of 1,500 top cells) and
flat timing (+22.0/+13.2 ps); revision B's budgets (302 of 349 and 344 of
359 in the front ends, 0 of 200 at each top, no stripe cell, every flop on
its leaf and the chains in their old order), scan shifts (4 of 4, 24 of
24), flat timing (+22.0/+9.6 ps for the base and the late change,
+15.7/+11.1 ps for the grade), skew (33.8 and 35.4 ps), equivalence of the
routed front ends with the patched RTL (EQUIVALENT in both grades), SLVT,
and the four-state checks.

The call ended with make's error, as it must while an own check fails.

Second DRC draw
---------------

After the call, with the working build's layouts (the same DEFs and GDS),
``signoff run signoff/NAME.toml --only drc --seed 2 -j 3`` with its own
``--out`` ran on each of revision B's tops side by side, from 04:18 to
04:58, beside CI for its first 16 minutes. All three passed on 103 further
windows of 512::

  shuksan_vrt_b       PASS  drc          3 of 3 items passed, 2371 s
  shuksan_vrt_eco_b   PASS  drc          3 of 3 items passed, 2339 s
  shuksan_vrt_1150_b  PASS  drc          3 of 3 items passed, 2314 s

Each also noted the markers of the 13 rules that sign-off does not judge
(60,749, 60,352 and 61,875), as the first draws do. The other 306 windows
of each top were not drawn.
