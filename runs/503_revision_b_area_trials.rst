503: revision B's front end, trials at its placed utilization
==============================================================

Revision B's front end is placed at 76.2% in the base and 77.2% in the
grade after the ECO, over the flow's own ceiling of 75% for the front end
(``max_placed_utilization`` in its settings). Revision A's front end stands
at 73.0% and 73.6%. The ECO's added cells were counted against release
1.1's front end, base grade::

  51.09 um2 in 302 cells: 68 SDFHx1 24.79, 40 OA332x1 6.42, 32 OAI22x1 4.67,
  24 OA331x1 3.50, 59 INVx1 2.58, 14 OA22x2 2.04, 12 AO32x1 1.40,
  12 BUFx4 1.22, 41 others 4.47

The ceiling leaves 31.7 um2 above revision A's cells on the core's
1,567.87 um2. The 68 floor and keep flops alone take 24.8 um2, and SDFHx1
is the smallest scan flop of the kit, so the ceiling can be met only if
the rest of the change, about 26 um2, shrinks to a few um2 or the start's
cells give area back. Each grade's budget of 5% of the front end's cells
(349 and 359) leaves 47 and 15 cells after the ECO for the start's cells.

Trials
------

``make revision_b-area-trials`` (and ``revision_b-area-trials-1150``) runs
three trials on the edit stage's database (``7_1_eco_edit.odb``), each
judged at global route, at commit 0c36ec8 with one thread, and again with
the same figures at commit fbd2b94. A change stands only if neither worst
slack falls, at SS or FF, and no slew, load or fanout limit breaks. Cells
of the start that drive clock or scan pins, its port buffers, flops and
clock gates are left alone, since the trials do not time the shift mode.

1. The ECO's own cells at their smallest size that holds the timing, and
   its buffers for old nets with four or more new loads removed where the
   timing allows. This costs no budget.
2. Trial 1, then cells of the start downsized, largest first, until the
   budget is spent.
3. Trial 1, then buffers of the start removed, largest first, until the
   budget is spent or no buffer is left whose removal holds the timing.

=====================  =========  ===========  =========  ===========
Figure                 base       base budget  1.15 GHz   grade budget
=====================  =========  ===========  =========  ===========
edit stage (the ECO)   76.23%     302 of 349   77.16%     344 of 359
trial 1                76.05%     295          76.79%     308
trial 2                75.89%     349          76.66%     359
trial 3                75.79%     343          76.63%     330
lowest within budget   75.58%                  76.26%
=====================  =========  ===========  =========  ===========

Setup and hold at global route, in ps (SS setup, FF hold; SS hold was
34.0 to 35.7 throughout):

=====================  ============  ============
Run                    base          1.15 GHz
=====================  ============  ============
edit stage             +30.5, +10.1  +15.4, +12.0
trial 1                +30.5, +10.1  +12.7, +12.0
trial 2                +30.7, +10.1  +16.1, +12.0
trial 3                +30.5, +10.1  +12.7, +12.0
=====================  ============  ============

Trial 1 removed 7 of the base's 12 buffers and downsized 47 cells, and 36
of the grade's 58 buffers (10 of the patch, 43 from the ECO's setup repair
and 5 from its hold repair) with 84 cells downsized. Trial 2 downsized 54
and 51 cells of the start, gates of the logic all but two. Trial 3 removed
48 of the base's buffers (37 from setup repair, 11 from hold repair) and
22 of the grade's (all from setup repair), on paths whose slack stays
above the worst. In
the grade, trials 1 and 3 lost 2.7 ps of setup once the changed nets were
routed globally, which the estimate at the time of each change did not
show. The project's budget and target scripts read the same figures from
the trials' DEFs (``scripts/eco_budget.py``: 349 and 343 cells of 349;
``scripts/targets.py``: 75.8% placed for trial 3).

The last row is ``eco/revision_b/area_bound.py``: with timing set aside,
every buffer of the change removed and every other cell of it at its
smallest size, and the budget that is left spent on the largest savings
among the start's cells, the front end cannot go below 75.58% and 76.26%.
No trial of sizing or removal within the budget reaches the ceiling.

Outcome
-------

No trial was taken into the ECO. The best gains 0.4 and 0.5 points, still
over the ceiling, and spends the whole budget on cells of the frozen front
end that the change does not need. The ECO stays as routed in run 501, and
the miss stands in ``signoff/pending`` with these figures and the budget
as its limit. A lower figure needs either a larger budget for the start's
cells or more core area, which the ECO keeps as built.

Not done: detailed routing, sign-off or the own checks on any trial.
