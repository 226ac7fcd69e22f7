504: make signoff from a clean checkout, both revisions and grades, with the release bars
========================================================================================

A clean clone of commit 8cfb34c, with an empty build folder, ran ``make
-j4 THREADS=4 signoff SIGNOFF_ARGS=--release``. It built both revisions of
every level in both grades in 18 minutes, then ran the twelve sign-off
configurations and every own check. The first call, at commit ea641aa,
stopped after a minute::

  make: *** No rule to make target 'build/shuksan_vrt_eco/constraints/shuksan_vrt_func.sdc',
  needed by 'build/revision_b/shuksan_vrt_eco/.final.sum'.  Stop.

The late change's patched constraints are made by the rule of their
``.patched`` stamp, which a parallel make had not yet reached. Commit
8cfb34c gives the file a rule behind that stamp, and the serial builds of
runs 501 and earlier had never met the gap.

Every final DEF came out byte-identical to run 501's (the SHA-256s listed
there), in both revisions and grades.

Verdicts
--------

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
``shuksan_vrt_1150``       SIGNOFF PASS   29 passed
``shuksan_vrt_eco``        SIGNOFF PASS   30 passed, run again alone (below)
``shuksan_vrt_b``          SIGNOFF FAIL   28 passed; failed: frozen, goals
``shuksan_vrt_eco_b``      SIGNOFF FAIL   28 passed; failed: frozen, goals
``shuksan_vrt_1150_b``     SIGNOFF FAIL   28 passed; failed: frozen, goals
=========================  =============  ====================================

The ``lock`` check had nothing to compare in the clone, as in run 402, and
``record`` passed wherever it ran: every figure matches the one recorded in
``runs/signoff.csv``. The figures of the passing runs are those of run 501
(table of the README).

Revision B's tops fail only on the two open items of ``signoff/pending``,
which the release bars do not let stand::

  ERROR frozen       0 of 1 items passed, 28 s
          error run: frozen.start is the final layout itself [open: tool: ...]

``goals`` then lacks the cell count that ``frozen`` would measure. Every
other check of the three tops passed, among them routing, LVS, DRC, IR,
power (215.01, 215.09 and 226.55 mW), the bench, coverage (99.5% of lines,
99.0% of branches) and mutants (93.3% and 95%). The same stop was seen
again with sign-off 1.6d on its own (``--only frozen,goals``), and with
release 1.1's ``6_final.odb`` as the start the command could not read the
database::

  error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The late change's run was killed by the kernel's out-of-memory killer a
few minutes in, while the base's and the grade's tops ran beside it together
with three DRC draws of revision B's tops started by hand (below)::

  Out of memory: Killed process 6486 (python3) total-vm:9384400kB, anon-rss:5454012kB

It was run again alone in the same checkout, ``signoff run
signoff/shuksan_vrt_eco.toml -j 8 --release``, once the call had ended,
and passed in 38 minutes with run 501's figures (+32.5 ps, +12.6 ps,
214.93 mW)::

  SIGNOFF PASS shuksan_vrt_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Without the release bars
------------------------

The three tops of revision B were then run without the release bars in
the working build at commit 583c124 (the same layouts, ``-j 5`` each, own
``--out``), to see the verdict with the open items listed. All three gave
SIGNOFF OPEN, with the figures above::

  SIGNOFF OPEN shuksan_vrt_b (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
  SIGNOFF OPEN shuksan_vrt_eco_b (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
  SIGNOFF OPEN shuksan_vrt_1150_b (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Here ``lock`` compared the project with the locked limits and passed.

Own checks
----------

Every own check of both revisions and grades passed but revision B's
targets, on the placed utilization of its front end (run 503)::

  utilization vrt_proj: 76.2% placed, 58.0% synthesized, start 58% (within 2 points), placed at most 75%: FAIL
  utilization vrt_proj: 77.2% placed, 58.1% synthesized, start 58% (within 2 points), placed at most 75%: FAIL

The rest gave run 501's figures: the late change's budget (690 of 1,500
top cells) and flat timing (+22.0 ps, +13.2 ps); revision B's budgets (302
of 349 and 344 of 359, 0 of 200 at each top), scan shifts (4 of 4, 24 of
24), flat timing (+22.0/+9.6 ps base and late change, +15.7/+11.1 ps
grade), equivalence of the routed front ends with the patched RTL
(EQUIVALENT in both grades), SLVT, IR and the four-state check; revision
A's scan shifts, flat timing (+22.0/+12.8 ps base, +17.4/+11.1 ps grade),
SLVT (1.2%, 2.7%), IR added (1.695/1.755%, 1.759/1.756%) and targets.

Not done
--------

A second draw of the DRC windows on revision B's tops (``--only drc --seed
2``, one core each) was started beside the call and stopped after 33 of
103 windows on each top, to give the call back its memory; those windows
were not read. The release bars cannot pass while ``signoff/pending``
holds revision B's three tool rows, so release 1.2 is not signed off.
