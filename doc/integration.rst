Integration notes
=================

Shuksan-VRT is delivered as one hard block, ``shuksan_vrt``, with its two
hardened partitions inside: the front end ``vrt_proj`` and four copies of
the stripe ``vrt_stripe``. The SoC instantiates it once. It ships in two
revisions. The base is the routed design. The late change is an ECO on the
routed base that moves the read-return exit and tightens the output budgets.
Both revisions have the same outline, partition outlines, supply grid and
clock trees. Revision B of the function adds the vector floor to the front
end and is built on both of them (see Revision B), while the base and the
late change of releases 1.0 and 1.1 are revision A. Release 1.3 adds spare
cells to every level (see Spare cells), and revision C uses them to make the
confidence of a filled block the count of its valid neighbours, as a
metal-only change of the stripes (see Revision C). This manual gives what
the chip needs beyond the ports of Interface.

Connections
-----------

=================  =================================================  ===========
Ports              Connects to                                        Clock
=================  =================================================  ===========
``src_prev_*``     motion estimation, the previous field's stream     ``clk``
                   (valid/ready, a 64-bit block a word)
``src_next_*``     motion estimation, the next field's stream         ``clk``
``out_*``          the consumer of the retimed vectors (valid/ready,  ``clk``
                   two blocks a beat)
``rr_in_*``        the interpolator's read-return bus, on the west    ``fab_clk``
                   side of the block
``rr_out_*``       the same bus on its way on, two ``fab_clk``        ``fab_clk``
                   stages later
``clk``            core clock
``fab_clk``        the interpolator's fabric clock
``rst_n``          reset of the core domain, active low
``fab_rst_n``      reset of the fabric domain, active low
``scan_*``         the SoC's test controller, with ``test_mode``
``VDD``, ``VSS``   the SoC's M8 grid
=================  =================================================  ===========

The read-return bus has no function inside the block. It is carried across
the die in two register stages, with a valid bit, and nothing reads it.

Clocks and resets
-----------------

===========  ========  =========  =========================================
Clock        ``func``  ``shift``  Reaches
===========  ========  =========  =========================================
``clk``      943 ps    10 ns      all logic except the read-return pipeline
``fab_clk``  1250 ps   10 ns      the two read-return stages only
===========  ========  =========  =========================================

The two clocks are asynchronous. No signal crosses between them inside the
block, so the SoC may time them as separate groups. Each clock's tree is
built inside the block. The Liberty views give its insertion delay to the
registers as the clock tree paths of ``clk`` and ``fab_clk``, at each
corner.

Both reset pins are asserted asynchronously and released through a
two-stage synchronizer of their own clock, and neither reset disturbs the
other domain. The minimum pulse, and the edges at which each reset acts at
the ports, are given in Interface, Resets.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. A register of the SoC that drives or
captures a port must therefore be clocked at the same time as the block's
port registers, whose arrival the Liberty views give as the insertion delay
of each clock. Every ``-min`` delay is 0, every input is taken as driven by
``BUFx4_ASAP7_75t_R``, and every output as driving 4 fF.

=====================  ===========  =======  ========  =======  ========
Ports                  Clock        Base in  Base out  Late in  Late out
=====================  ===========  =======  ========  =======  ========
``src_*`` inputs       ``clk``      420                420
``src_*_ready``        ``clk``               420                420
``out_*`` outputs      ``clk``               360                470
``out_ready``          ``clk``      360                470
``rr_in_*``            ``fab_clk``  500                500
``rr_out_*``           ``fab_clk``           500                625
``scan_*[22:0]``       ``clk``      420      420       420      420
``scan_*[23]``         ``fab_clk``  500      500       500      500
=====================  ===========  =======  ========  =======  ========

Times are in ps, as output and input delays in the ``func`` mode. In that
mode the scan ports carry no data, so setup from ``scan_in`` and to
``scan_out`` is not checked, while hold is. ``rst_n`` and ``fab_rst_n``
have no budget of their own. Each is bounded by a maximum delay of one
period of its clock from the pin (943 and 1250 ps), without clock latency,
and has no hold check. In the ``shift`` mode every port but the resets and
the scan controls, which are held at 1, has 3000 ps in and out at the 10 ns
period, and each reset pin is bounded by one shift period from the pin, as
in ``func``, with no hold check.

The base budgets are those of ``constraints/shuksan_vrt_func.sdc``. The late
change keeps them except on the output stream and on ``rr_out_*``.

Pins
----

=======================================  ===================================  =====
Pins                                     Place                                Layer
=======================================  ===================================  =====
``src_*``, ``clk``                       north edge, over the front end       M5
``rst_n``, ``scan_*``, ``test_mode``     north edge                           M5
``out_*``                                east edge, in the north band         M6
``rr_in_*``, ``fab_clk``, ``fab_rst_n``  west edge, over stripe 0             M6
``rr_out_*``                             base: east edge, over stripe 3       M6
                                         late change: eastern third of the
                                         south edge
``VDD``, ``VSS``                         straps over the whole die            M7
=======================================  ===================================  =====

The place of every signal pin is in the pin-order file of each revision
(see Views). Floorplan gives the spans of each group.

Supplies
--------

The block brings its supplies out on M7 straps that run north to south over
the whole die. The SoC's M8 grid feeds the block where its straps cross
them. Below M7 the block has M6 straps east to west, joined to the M7
straps above and to the partitions' M5 straps below.

=====  ======  =====  =====  ============================  ==========================
Layer  Width   Gap    Pitch  Positions (x or y, um)        Use
=====  ======  =====  =====  ============================  ==========================
M7     0.544   0.128  6.0    ``VSS`` at 3.268 + 6n, 49;    the block's supply pins,
                             ``VDD`` at 3.940 + 6n, 48     full height of the die
M6     0.288   0.096  6.0    whole die                     joins M7 to the partitions
=====  ======  =====  =====  ============================  ==========================

The ends of the M6 straps show in the abstract as supply pins on the east
and west edges. The SoC need not connect them.

The sign-off configuration names no feed points, so sign-off feeds each
rail over its block pins, which holds every M7 strap at the supply over its
whole length. A real M8 grid feeds the straps only at its crossings. The drop
along the straps between crossings, and the drop in the SoC's own grid, come
on top of the block's figures. The specification's limit of 3% static drop per rail is shared
between the levels, whose drops add: 2.4% for the top and 0.6% for each
partition.

Power
-----

The block draws its power from ``VDD`` and returns it on ``VSS``. The
memories' supply pins are named ``VDD`` and ``VSS`` in their LEF as well,
and join the block's nets, so the block has no other supply. Each figure
below is therefore the draw of ``VDD`` and the return on ``VSS`` alike.

The figures are release 1.2's, from sign-off's power check in run 505
(commit 81fac5f), until release 1.3's are measured. Sign-off measures each
level's routed netlist, with extracted parasitics, at the typical corner
(0.7 V, 25 C) in ``func``, with the activity of the testbench's
``workload`` run: three fields of natural motion on both streams at full
rate, with ``out_ready`` high. The run has no cell delays, so glitches are
not counted. The top counts each partition instance with its partition's
figure, so the four stripes all carry stripe 0's activity. Each memory is
counted with the power of the kit's Liberty view, which is typical only, and
sign-off adds the specification's figure to it (4 mW for each
``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64``, 76 mW in all),
because the partitions' sign-off configuration states that figure as the
macros' power.

==============================  =======  =======  =======  =======  =======  =======
Figure (mW)                     A, base  A, late  A, 1.15  B, base  B, late  B, 1.15
                                         change   GHz               change   GHz
==============================  =======  =======  =======  =======  =======  =======
standard cells                  44.01    44.09    47.69    44.17    44.25    47.86
memories, Liberty views         94.84    94.84    102.70   94.84    94.84    102.70
each memory counted once        138.85   138.93   150.38   139.01   139.09   150.55
specification's memory figure   76.00    76.00    76.00    76.00    76.00    76.00
as sign-off counts it           214.85   214.93   226.38   215.01   215.09   226.55
==============================  =======  =======  =======  =======  =======  =======

The figure as sign-off counts it is the power at which the static drop of
every level was signed off. It is the one to budget the SoC's grid and IR
drop with, and it lies above the block's expected draw, since each memory
counts twice. At 0.7 V it is about 307 mA on each rail (323 to 324 mA in the
1.15 GHz grade). The figure with each memory counted once is the best estimate of
the heat that the block gives off, for thermal budgets. Both are estimates,
because the memories' views are typical only.

Release 1.3's figures as sign-off counts them, for revisions A, B and C
on the spare cells, are these (runs 600 and 602). Revision A's and B's
lie 0.35 to 0.79 mW (0.17 to 0.35%) above release 1.2's. At 0.7 V they are 307.5 to 307.8 mA
on each rail, and 324.5 to 324.8 mA in the 1.15 GHz grade.

==========  =======  ============  ========
Revision    base     late change   1.15 GHz
==========  =======  ============  ========
A           215.22   215.28        227.17
B           215.38   215.45        227.34
C           215.40   215.47        227.36
==========  =======  ============  ========

Spare gates are tied and draw leakage only. Spare flops are on the
clock tree and draw its power as well.

The 1.15 GHz grade
------------------

The 1.15 GHz grade is a second implementation of the base revision for the
SoC's faster speed grade, with ``clk`` at 869.6 ps. It is built from the same
RTL, and its outline, partition outlines, macro places, pins and supply grid
are those of the base, so it drops into the same floorplan. What differs is
the placement, the partitions' pin order, the clock trees, the repair and
sizing inside every level, and so the netlists, the layouts and the timing
views.

For the SoC, the grade's views differ from the base's views as follows.

================================  ==========================================
Item                              Grade
================================  ==========================================
``clk`` in ``func``               869.6 ps
``rst_n``                         bounded by one ``clk`` period, 869.6 ps
the top's pins, port budgets,     as in the base (the top's pin-order files
``fab_clk``, ``shift`` mode,      of the two grades are identical)
supplies
the partitions' pin order         the grade's own, which only the top sees
Liberty views                     the grade's clock insertion delays and arcs
GDS, netlists, SPEF               the grade's own layouts
================================  ==========================================

The late change is not built on the grade.

Revision B
----------

Revision B adds the vector floor of the Interface manual (Vector floor) to
the front end. It is built as an ECO on revision A's routed front end in each
grade, and its tops are revision A's routed tops with revision B's front end
merged into their GDS. The stripes and the top's own cells are revision A's.

The one change at the ports is the meaning of configuration opcode 2.
Revision A takes such a word and ignores it, and revision B takes it as a
floor word. A source that sent opcode 2 words to revision A therefore sets
floors in revision B. A floor word carries the foreground floor in bits 7:0
and the background floor in bits 15:8. It sets the floors of its own stream
for the fields that open after it on that stream, so it must be sent ahead of
the field-start word of the first field that it is meant for. A record whose
``conf`` is below its layer's floor is dropped before projection, and a block
that only such records reach is filled from its neighbours. A core reset sets
every floor to 0, and with every floor at 0 revision B gives revision A's
output. A floor word takes one cycle of its stream, as an ignored word does
in revision A.

For the SoC, revision B differs from revision A as follows, in the base, the
late change and the 1.15 GHz grade alike.

================================  ==================================================
Item                              Revision B
================================  ==================================================
configuration opcode 2            the floor word (revision A ignores it)
ports and pins                    revision A's
pin order                         revision A's, in the front end and the top
outline and supply grid           revision A's
clock ports and port budgets      revision A's, in both modes
front end netlist, layout, SPEF   its own, with 68 more flops
top netlist, SPEF and abstract    revision A's
top GDS                           revision A's, with revision B's front end merged
Liberty views                     the front end's and the top's own arcs and clock
                                  insertion delays
constraints views                 revision A's budgets (the front end's may name
                                  another reference register)
stripe views                      revision A's
================================  ==================================================

The late change of revision B is built on the 1.06 GHz grade only, as that
of revision A is. Its views are listed under Views.

Revision C
----------

Revision C makes the confidence of a filled block the number of valid
neighbours that its median was taken from, 1 to 8 (Interface, Output). It
is revision B with its stripes changed by a metal-only ECO on release 1.3's
routed stripe of each grade, with spare cells only. Its tops are release
1.3's tops with revision B's front end and revision C's stripes, and no top
cell changes.

The one change that the SoC sees is the ``conf`` of a filled block, 0 to 8
where revision B gives 0. A block with no valid neighbour keeps confidence 0
and the zero vector. A fill with ``n`` valid neighbours reads the same as a
stored record of depth 15, confidence ``n`` and ``src`` 0. Under revision B
a floor of 1 or more kept fills apart from stored records, and under
revision C only a floor of 9 or more does, on the layer of the previous
field's stream (Interface, Output).

For the SoC, revision C differs from release 1.3's revision B as follows,
in the base, the late change and the 1.15 GHz grade alike.

================================  ==================================================
Item                              Revision C
================================  ==================================================
``conf`` of a filled block        the count of valid neighbours, 0 to 8
ports, pins and pin order         revision B's
top abstract                      revision B's
outline and supply grid           revision B's
clock ports and port budgets      revision B's, in both modes
stripe netlist, layout, SPEF      its own, with the cells and places of revision
                                  B's stripe and some spares connected
front end views                   revision B's
top netlist                       revision B's
top GDS                           with revision C's stripes and revision B's front
                                  end merged
Liberty views                     revision B's ports; the stripe's and the top's
                                  own arcs and clock insertion delays
================================  ==================================================

The late change of revision C is built on the 1.06 GHz grade only, as those
of revisions A and B are.

Spare cells
-----------

From release 1.3 every level of both grades holds spare cells, in every
revision. They stand in islands of 14 RVT cells (``INVx2``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, two ``SDFHx1`` scan flops,
``TIEHIx1`` and ``TIELOx1``), and no standard cell is farther than 15 um
from an island. Every spare instance's name begins with ``spare_``.

===========  ===========================================  ==========================
Level        Place of the islands                         Spares (estimate)
===========  ===========================================  ==========================
stripe       between the macro columns, around the lanes  about 235
             and the readout
front end    across the whole front end                   105
top          north band, crossbar regions, collector,     about 650, in about 50
             read-return channels                         islands
===========  ===========================================  ==========================

The late change adds one island in the room below read-return stage 2, which
its exit buffers fill. The Specification (Spare cells) gives the rules and
the measured counts.

The gates' inputs and the flops' ``D`` are tied low and the outputs are
open, so the spares have no function until a change uses them. A spare flop
is clocked by ``clk`` on a leaf of the tree with no clock gate ahead of it,
has ``SE`` on ``scan_en``, and is stitched into its level's chains, so the
chains of release 1.3 are longer than the lengths under Test, which are
release 1.2's. Release 1.3's lengths, in flops, read by the own scan-shift
check of each top (run 600):

=====================  ======================  ==================  ==================
Chains                 Revision A              Revision B and C,   Revision B and C,
                                               1.06 GHz            1.15 GHz
=====================  ======================  ==================  ==================
0 to 15 (stripes)      882 (883 in 3, 7, 11    as revision A       as revision A
                       and 15)
16 to 19 (front end)   416, 416, 416, 417      416, 437, 453, 427  419, 436, 451, 427
20 to 22 (``clk``)     1,993, 1,994, 1,994     as revision A       as revision A
                       (1.15 GHz: 1,994,
                       1,994, 1,995)
23 (``fab_clk``)       646                     646                 646
=====================  ======================  ==================  ==================

A change that uses a spare
connects its inputs and outputs with metal and cuts its tie connections. No
cell is added, moved, removed or resized, so only metal and via masks
change, and a used spare flop keeps its place in its chain.

The outline, partition outlines, macro places, pins and pin order and the
supply grid are those of release 1.2, so the block's abstract changes only
inside.

Test
----

Full scan with 24 chains: 16 in the stripes, 4 in the front end, 3 in the
top's ``clk`` domain and 1 in its ``fab_clk`` domain, which is
``scan_in[23]`` to ``scan_out[23]``. Chains invert, since the scan flops
have only an inverted output. Shift with ``scan_en`` and ``test_mode`` at 1
and both clocks at up to 100 MHz.

The front end's chain ``n`` is the top's chain ``16 + n``, from
``scan_in[16+n]`` to ``scan_out[16+n]`` with no flop of the top in it.
Revision B puts each of its 68 new flops into a front-end chain just ahead of
an existing flop, so the order of revision A's flops is kept but the chains
grow. The late change has the front end of its own revision. Every other
chain is the same in both revisions.

=====  =============  ==========  ================  ================
Chain  Top chain      Revision A  Revision B,       Revision B,
                                  1.06 GHz          1.15 GHz
=====  =============  ==========  ================  ================
0      16             411         411               415
1      17             412         433               435
2      18             412         450               447
3      19             412         421               418
all                   1,647       1,715             1,715
=====  =============  ==========  ================  ================

Lengths are in flops, and revision A's are the same in both grades.

Views
-----

``make handoff`` writes the views of every revision and level into
``build/handoff/FOLDER/LEVEL/``, with the folders below. The views come from
the routed databases as they stand, and make lays out nothing for them.

========================  =========================================  ===============================
Folder                    Views of                                   Target
========================  =========================================  ===============================
``base``                  revision A, base                           ``make handoff-base``
``eco``                   revision A, late change                    ``make handoff-eco``
``revision_b/base``       revision B, base                           ``make handoff-revision_b-base``
``revision_b/eco``        revision B, late change                    ``make handoff-revision_b-eco``
``1150/base``             revision A, 1.15 GHz grade                 ``make handoff-1150``
``1150/revision_b/base``  revision B, 1.15 GHz grade                 ``make handoff-revision_b-1150``
``revision_c/base``       revision C, base                           ``make handoff-revision_c``
``revision_c/eco``        revision C, late change                    ``make handoff-revision_c``
``1150/revision_c/base``  revision C, 1.15 GHz grade                 ``make handoff-revision_c-1150``
========================  =========================================  ===============================

``make handoff-revision_b`` writes the three folders of revision B, and ``make handoff-revision_c`` the three of revision C, after revision B's, whose front end it takes. The grade's
revision B folder is written after the grade's revision A folder, whose
stripe views it takes.

====================  ==================================================  ===================================================
Folder                Layouts                                             Constraints
====================  ==================================================  ===================================================
``base``              ``build/LEVEL/6_final.*``                           ``constraints/LEVEL_func.sdc`` and ``_shift.sdc``
``eco``               the top in ``build/shuksan_vrt_eco/``,              the top's in ``HANDOFF_ECO_SDC``: the base's
                      a partition that the change touches in              ``func`` and ``shift`` files with the late change's
                      a folder of its name below that                     patch applied, as the change's build writes them in
                                                                          ``build/shuksan_vrt_eco/constraints/``; a
                                                                          partition's as in the base
``revision_b/base``   the top in ``build/revision_b/shuksan_vrt/``,       as in the base
                      the front end in ``build/revision_b/vrt_proj/``
``revision_b/eco``    the top in ``build/revision_b/shuksan_vrt_eco/``    the top's as in ``eco``, a partition's as in the
                                                                          base
``revision_c/base``   the top in ``build/revision_c/shuksan_vrt/``,       as in the base
                      the stripe in ``build/revision_c/vrt_stripe/``,
                      the front end as in ``revision_b/base``
``revision_c/eco``    the top in ``build/revision_c/shuksan_vrt_eco/``,   the top's as in ``eco``, a partition's as in the
                      the partitions as in ``revision_c/base``            base
====================  ==================================================  ===================================================

The grade's folders take their layouts from the same places below
``build/1150/``. A partition
that a revision leaves alone takes the views of the revision that it is made
on. The late change and revision B's base take the base's stripe, and
revision B's late change takes revision B's front end and the base's
stripe. The make variable ``HANDOFF_ECO_PARTITIONS`` lists the partitions
that revision A's late change touches, and is empty by default. The first
file of ``HANDOFF_ECO_SDC`` is the functional mode, and each file's mode is
the last word of its name.

Each level's folder holds:

=====================  =========================================================
File                   Contents
=====================  =========================================================
``LEVEL.gds``          the layout. The top's has both partitions merged. The
                       memories (``fakeram_256x64``, ``fakeregfile_64x64``) are
                       empty cells, since the kit has no layout of them.
``LEVEL.lef``          the abstract: outline, pins and obstructions, cut back
                       0.1 um around each signal pin. The top's closes M1 to M7
                       over the whole die, so that the SoC routes over it on M8
                       and above only. A partition's keeps the shapes of its
                       wires, since the top routes across it.
``LEVEL_CORNER.lib``   timing model at SS 0.63 V 100 C (``ss``), TT 0.70 V 25 C
                       (``tt``) and FF 0.77 V 0 C (``ff``). Each is written in a
                       session that holds its own corner alone, from the
                       ``func`` constraints less their drivers. The top's model
                       reads the partitions through their views at the same
                       corner.
``LEVEL.v``            the routed netlist, without taps and fillers. The top's
                       instantiates ``vrt_proj`` and ``vrt_stripe``, whose
                       netlists are in their own folders.
``LEVEL_CORNER.spef``  extracted parasitics of the level alone. The kit's
                       extraction rules have one model, so the three files carry
                       the same parasitics and differ only in a comment line
                       that names their corner.
``LEVEL_MODE.sdc``     the constraints of ``func`` and ``shift`` as the timer
                       reads them on the routed level at SS and FF. Every port
                       budget names the register whose clock arrival is nearest
                       the mean, so the file needs nothing else.
``LEVEL_pins.txt``     the pin order, below
=====================  =========================================================

The pin-order file has one line for each signal port of the netlist, and
the supply pins are left out. Make stops if a port has no pin on the outline
or a pin is no port.

=========  ==================================================================
Column     Meaning
=========  ==================================================================
``pin``    port name, one bit a line
``edge``   ``north``, ``east``, ``south`` or ``west``
``layer``  layer of the pin shape
``order``  place along its edge, from 1, west to east on the north and south
           edges and south to north on the east and west edges
``x y``    centre of the pin shape in um, from the lower left corner
=========  ==================================================================

Make checks each layout before it writes a view. It stops, naming the file,
when a database, netlist, SPEF, GDS or constraints file is missing. It also
stops when the GDS was not streamed from the database beside it, or, at the
top, from the partitions' GDS of the same revision. It reads that from the
checksums that the GDS step recorded (``.gds.sum``), or from the files'
dates where there is no record. At revision B's tops the front end's GDS
must therefore be revision B's and the stripe's revision A's, both as they
stand. ``make handoff`` checks every layout of the 1.06 GHz grade first, so
it fails at once while one of them is not laid out.
