500: revision B's front end as an ECO
=====================================

Revision B's front end was made from release 1.1's routed front end of each
grade by ``make vrt_proj_b`` (and ``GRADE=1150``) with ``THREADS=4`` to 6.
The start layouts were first rebuilt from committed files: the front ends,
the base's top and the late change came out byte-identical to runs 200, 204,
300 and 401 (``6_final.def`` checksums against the recorded ones).

The patched front end synthesizes to 6,041 cells, against revision A's 5,773.
Its 1,715 registers hold revision A's 1,647 under the same names. The
register-by-register comparison finds the four ``cand_keep`` registers of
the lanes changed and 68 registers new, and nothing else.

Attempts
--------

The first patch followed the plan's compare at the queue head. It copied 348
cells beside 72 flops, over the budget of 349 changed cells before any
repair. Most of the copy rebuilt the queue's read multiplexer for the 16
confidence bits, which revision A never forms on their own. The compares
were moved to the item register, where the field floors stand still while a
block item waits (Specification, Revision B), and the copy fell to 230 cells
and 68 flops.

Joining the old nets by their values under random vectors alone was wrong.
Sign-off's equivalence check failed on the floor registers::

  FAIL  equiv        4 of 5 items passed
        fail registers: 64 of 1715 registers' next states differ from the
        synthesised netlist: u_src_next.field_floor[0], ...

Nets that differ only when a field opens, which random vectors almost never
make true, had been taken for each other. A first fix checked every join on
a second set of vectors with a different density of ones in each block, and
still left 23 registers failing. The joins now also require the same
support (the registers and inputs that a net reads), and four further sets
of vectors check every join and every gate that the patch makes. The
equivalence check then passed, and no join had to be barred.

One of the false joins had hung 27 new loads on a single ``INVx1`` of the
other stream's control logic, which read -329.5 ps at global route. The
repair that followed changed the threshold of 371 cells of the start. The
start's cells are now held during repair, an old net with four or more new
loads drives them through one new buffer, and ``cand_keep`` takes one gate
over its old next-state net and a new term (two cells a register, where the
first copy took 40 cells for the four and swept 32). Hold repair runs only below the routed
margin, since it otherwise padded paths of the start between 10 and 15 ps.

The first sign-off of revision B's tops failed LVS on the top's own nets::

  FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: net1041 to net1251 to net1400 to net1482

The tops route over the front end wherever its abstract leaves a track
free (1,210 top segments on M5 and 266 on M4 cross it), and a new wire of
the ECO had been laid across some of them. The ECO now reads the base's and
the late change's top DEFs (the grade's top in the grade), and holds their
wires and vias over the front end as routing obstructions. Held whole, the
wires that land on a front-end pin gave the router 1,697 violations against
the pins themselves. Left out whole, they left a 9 um M5 wire of the grade's
top to the pin ``src_prev_data[63]`` unguarded, and the grade's top failed
LVS again (``net6406 to the inside of u_proj``). Such a wire is now cut back
only within 0.06 um of the pin: 4,576 shapes held in the base (479 cut
back) and 6,691 in the grade (568 cut back), and the router left no
violation in either. The held shapes are removed once the router is done:
left in the database, they went into the front end's abstract as
obstructions, and the late change's top then failed its routing check on
5,811 markers of its own wires against them. With them gone, the same
check still found 618 shorts against the front end's abstract, whose
obstructions are the wires bloated and merged: revision A's gaps, where the
tops' wires run, had closed round some new wires (604 on M5, 14 on M4).
Without any bloat the abstract held 250,000 rectangles, and the routing
check spent more than 25 minutes on the tile over the front end. The
abstract that revision B's tops read then took the wires' own shapes on M4
and M5, where the tops run over the front end (7,564 rectangles in the
base), and revision A's bloated shapes on the other layers. The base's top
and the late change then passed the routing check, but the grade's top
failed it on three M2 wires of its own near the front end's north edge
(``net6286``, ``net6287`` and ``net6341`` against ``inst:u_proj``), where
the bloated M2 obstruction had grown round new wires. M2 takes the wires'
own shapes too: the final abstract holds 35,918 rectangles on M2, 6,401 on
M4 and 1,163 on M5 in the base, and 36,217, 6,571 and 1,257 in the grade
(``build/revision_b/views/vrt_proj.lef`` and the grade's).

Result
------

==========================  ===================  ===================
Front end                   1.06 GHz             1.15 GHz
==========================  ===================  ===================
cells copied                234 (12 buffers)     227 (10 buffers)
new flops                   68                   68
repair buffers              0                    48
cells changed, budget       302 of 349           344 of 359
top wires held              4,576                6,691
start, setup and hold       +34.7 ps, +13.6 ps   +17.4 ps, +14.1 ps
after the ECO, extracted    +33.8 ps, +9.7 ps    +15.7 ps, +13.5 ps
chain lengths               411, 433, 450, 421   415, 435, 447, 418
==========================  ===================  ===================

Setup at SS and hold at FF in the flow's own timing, extracted. The start's
chains held 411, 412, 412 and 412 flops. In the grade, repair at 869.6 ps
isolated the old queue-entry nets that the new floor logic reads, one
buffer a net. Placement moved 64 and 57 new cells over up to 12 rows to
free sites, and the router left no violation. No start cell was resized or
removed, and one moved in the grade.

The front end's ECO cells are marked in red in
``doc/images/revision_b/vrt_proj_eco.png``.

Not done here: the top's sign-off, which reads these views (run 501).
