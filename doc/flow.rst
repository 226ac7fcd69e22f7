Implementation flow
===================

Every level of Shuksan-VRT is built by the same sequence of stage scripts,
driven by make from the repository root. Each stage reads the database of
the stage before it and writes its own database, a DEF and a layout picture
into ``build/LEVEL/``. The tools behind each step, with their versions and
options, are listed in ``tools/README.rst``.

Running
-------

``GRADE=1150`` on the command line builds the 1.15 GHz grade instead of the
base, from the same scripts and sources, in ``build/1150/LEVEL/``. The
stages then read the grade's clock period from the constraints
(Constraints, The 1.15 GHz grade). ``make signoff`` builds and signs off
both grades.

==========================  ==================================================
Target                      What it builds
==========================  ==================================================
``make LEVEL-synth``        the synthesized netlist ``1_synth.v``
``make LEVEL-floorplan``    outline, macros, pins, taps, scan flops and grid
``make LEVEL-place``        placement with scan chains stitched, and the
                            timing report after placement
``make LEVEL``              the same as ``LEVEL-place``
``make LEVEL-cts``          clock tree and hold repair
``make LEVEL-groute``       global routes, with timing repaired on them
``make LEVEL-route``        detailed routes, repaired on extracted
                            parasitics
``make LEVEL-final``        fill, and the final database, DEF, netlist and
                            SPEF
``make LEVEL-gds``          ``6_final.gds``
``make LEVEL-views``        the level's LEF abstract and Liberty views in
                            ``build/views/``
``make LEVEL-equiv``        equivalence of the netlist after the scan stitch
                            with the RTL
``make LEVEL-check``        the floorplan and scan check on the placed design
``make LEVEL-clean``        removes ``build/LEVEL``
``make all``                both partitions through placement
``make route``, ``gds``,    both partitions through that step
``views``
``make ci``                 the checks of continuous integration, below
``make signoff``            every level's sign-off run, the late change's,
                            and the own checks (see Sign-off)
``make shuksan_vrt_eco``    the late change, as an ECO on the routed top
``make handoff``            the hand-off views of both revisions in
                            ``build/handoff/``
``make pictures``           the pictures of every level in ``doc/images/``
==========================  ==================================================

``LEVEL`` is ``vrt_stripe``, ``vrt_proj`` or ``shuksan_vrt``. ``THREADS``
(default 4) sets the thread count of every tool, for example
``make vrt_stripe THREADS=8``. A layout repeats exactly at a fixed thread
count. Release 1.3's recorded runs were built with ``THREADS=4`` (the
default), so ``make signoff`` rebuilds the layouts that their figures
describe.

A stage runs again only when the content of one of its inputs changes: its
script, ``flow/scripts/platform.tcl``, the tool hooks, any file in
``flow/LEVEL/``, the level's constraints, the previous stage's output or the
tool's version. Make keeps a checksum of these in ``build/LEVEL/.STAGE.sum``
and rewrites it only when the checksum changes, so touching a file without
changing it rebuilds nothing, and an edit restarts the flow at the first
stage that reads the edited file.

Stages
------

======================  ==================================  ==============================================
Script                  Output                              Work
======================  ==================================  ==============================================
synthesis script        ``1_synth.v``                       netlist and cell reports
``floorplan.tcl``       ``2_1_floorplan.odb``               outline, rows, tracks, macros, pins, taps
``scan_swap.tcl``       ``2_2_scan_swap.odb``               flops swapped to scan flops
``pdn.tcl``             ``2_3_pdn.odb``                     power grid
``global_place.tcl``    ``3_1_global_place.odb``            first global placement
``spares.tcl``          ``3_2_spares.odb``                  spare islands placed and fixed
``scan_stitch.tcl``     ``3_3_scan_stitch.odb``             chains stitched by location, placement refined
``repair.tcl``          ``3_4_repair.odb``                  repair of design and timing
``detail_place.tcl``    ``3_5_detail_place.odb``            legal placement
``report.tcl``          ``reports/placed_timing.rpt``       setup and hold at SS and FF
``clock_tree.tcl``      ``4_1_cts.odb``                     clock tree, memories on it, setup repair
``hold.tcl``            ``4_2_hold.odb``                    hold repair
``global_route.tcl``    ``5_1_global_route.odb``            global routes, repair on them
``detail_route.tcl``    ``5_2_detail_route.odb``            detailed routes
``route_repair.tcl``    ``5_3_route_repair.odb``            repair on extracted parasitics
``fill.tcl``            ``5_4_fill.odb``                    filler cells in every gap
``final.tcl``           ``6_final.odb``                     final DEF, netlist, SPEF and timing report
``gds.py``              ``6_final.gds``                     the kit's cells merged
``abstract.tcl``        ``build/views/LEVEL.lef``           LEF abstract
``timing_view.tcl``     ``build/views/LEVEL_CORNER.lib``    Liberty view of one corner
======================  ==================================  ==============================================

Every database has a DEF and a Verilog netlist beside it
(``2_1_floorplan.def``, ``2_1_floorplan.v`` and so on), a picture in
``images/`` and a log. Reports go to ``reports/``. The netlists leave out
taps and fillers.

Each stage stops with an error when its result is unusable: a name in the
constraints that matches nothing, a macro outside the core, off the
manufacturing grid, overlapping another or not fixed, a supply pin on no
supply net, a grid that ``check_power_grid`` finds open, an illegal
placement, any overflow in global routing, or a row that is not full after
fill. After the scan stitch, ``check_setup`` must find nothing, with the
scan controls held as in the ``func`` mode.

The spare stage places the level's spare islands on their grid, in regions
found by query, and fixes every spare cell, so that the later stages leave
them where they stand. Each island's gate inputs and flop ``D`` pins are
tied to its TIELO cell, and its flops are on ``clk`` and ``scan_en``, so
the scan stitch takes them into the chains like any other flop. The rules
are under Specification, Spare cells. Three settings in each level's
``settings.tcl`` steer it:

=================  ==========================================================
Setting            Use
=================  ==========================================================
``spare_pitch``    the grid's starting pitch, 20 um at every level
``spare_reach``    the distance, 12 um, within which every cell of the first
                   global placement must have an island; islands join where
                   a cell is farther, which leaves room under the 15 um rule
                   for the cells that repair and the tree add
``spare_share``    the least share of the first global placement's cells, in
                   whole islands: 0.02 in the partitions and 0.03 at the top,
                   since repair and the tree grow the count by about 18%;
                   the pitch shrinks by a tenth until it is met
=================  ==========================================================

Clock tree
----------

The memories' clock pins are taken off ``clk`` before the tree is built, so
that the tree builder does not give them a tree of their own. The tree is
built with a skew limit (``clock_max_skew``, 30 ps) and a slew aim at the
register pins (``clock_max_slew``, 50 ps), with clock wires estimated on
M5. Each memory clock pin then gets a buffer of the size of the nearest leaf
buffer that no clock gate follows, fed from that leaf's own input, so that
the memories are clocked at the registers' level. The buffer stands beside
the pin, outside the keep-out.

Once the tree stands, the constraints are read again with
``clock_tree_built`` set, so that the port delays count from the mean clock
arrival at the registers, as sign-off reads them. Setup is then repaired.
From there on the estimates follow the kit's extraction rules.

Hold is repaired at every corner, the FF corner binding, with a margin of
``hold_margin`` (15 ps). The memories ask for 50 ps of hold at each input,
so their input nets carry most of the hold buffers. Setup and hold are
repaired again on the global routes, where any overflow stops the flow.

Routing
-------

The partitions route signals on M2 to M5, with cell pins reached on M1, and
clocks on M4 and M5. Global routing takes 25% off every layer's capacity.
The router's remaining violations are written to ``reports/route_drc.rpt``
and counted in the log (``router violations``). The next stage repairs
setup and hold once more on extracted parasitics, with a hold margin of
``routed_hold_margin`` (10 ps), routes the changed nets again and counts
the violations anew (``reports/route_repair_drc.rpt``). Filler cells of
every threshold voltage then fill every gap, since the rows must be
continuous.

The final stage writes ``6_final.odb``, ``6_final.def`` and ``6_final.v``
before it extracts parasitics with the kit's rules, because extraction
drops the router's patches. It then writes ``6_final.spef`` and
``reports/final_timing.rpt``.

GDS and views
-------------

``6_final.gds`` is streamed by KLayout from the final DEF, with the kit's
layer map and the LEF files named by full path, and the kit's cell GDS
merged in. ``fakeram_256x64`` and ``fakeregfile_64x64`` have no layout in
the kit and stay empty cells. The merge fails on any other cell without
layout.

The views for the level above are written from ``6_final.odb``: the LEF
abstract by ``write_abstract_lef``, and one Liberty file for each of SS, FF
and TT by ``write_timing_model``. Each Liberty view is written in a session
that loads only its own corner's libraries and the extracted SPEF, because
with several corners loaded the fast view takes the slow clock-to-output.
The constraints for the views are the level's ``func`` file less its
``set_driving_cell`` lines, which the model would count into every arc from
the clock port. That file is kept beside the view
(``build/views/LEVEL_CORNER.sdc``).

Sign-off
--------

``make signoff`` builds every level to GDS and runs the sign-off command on
each configuration in ``signoff/`` (``scripts/signoff_groups.sh``): the
partitions of both revisions and grades first, six at once, since a top
takes each partition's power and verdict from the partition's own run
under ``build/signoff/``, then revision A's tops (base, late change,
1.15 GHz grade), then revision B's, each group two at once. Three tops at
once took more than the build machine's 47 GB and the kernel killed one
(run 505); ``SIGNOFF_TOPS_AT_ONCE`` and ``SIGNOFF_PARTITIONS_AT_ONCE`` set
the counts. The project's own checks follow (``make owncheck``, ``make
owncheck-1150`` for the grade, ``make fourstate``, which covers both
grades, since they share the RTL, and revision B's). It passes only when
every run ends in SIGNOFF PASS and every own check passes.
``SIGNOFF_ARGS=--release`` applies the release bars, and ``SIGNOFF_JOBS``
(default 7) sets the cores of each run. Revision C's partitions (the
stripes of both grades) run with the first group and its three tops with
revision B's.

Seventeen configurations take longer than one working session, so the
release's sign-off can also be run as one call for each revision, each in a
clean checkout of the same commit: ``make signoff-revision_a``,
``signoff-revision_b`` and ``signoff-revision_c``. Each builds every layout
as ``make signoff`` does, then signs off the partitions that its tops read
(revision B's tops read revision A's stripes, revision C's read revision
B's front ends), its own tops and its own checks.

Late change
-----------

The late change is an ECO on the routed top (``make shuksan_vrt_eco``),
built into ``build/shuksan_vrt_eco/`` from ``build/shuksan_vrt/6_final.odb``,
which make rebuilds first when it is out of date. The base's RTL, scripts
and constraints stay as they are. Make copies the base's constraints and
applies ``eco/constraints.patch`` to the copy.

======================  ==============================================
Step                    Work
======================  ==============================================
``7_1_eco_edit``        the base's budgets read on its own parasitics;
                        the two reservations removed; the 321 exit pins
                        on free M7 tracks in the eastern third of the
                        south edge; the exit's port buffers moved into
                        the freed room and the repeaters to the old
                        east pins removed; repair with every register
                        held; incremental global routes
``7_2_eco_route``       detailed routes of the nets whose pins changed
``7_3_eco_fill``        fill, by the top's own fill script
``6_final``             database, DEF, netlist and extracted SPEF
======================  ==============================================

``make shuksan_vrt_eco-budget`` counts the cells added, removed, resized
or moved at the top and in each partition against 1,500 and 2%, and checks
that every flop kept its clock leaf and its place in its chain.
``make shuksan_vrt_eco-flat-timing`` runs the flat timing of the changed top
with every partition copy at the change's budgets.

Revision B
----------

Revision B, the vector floor, is an ECO on the routed front end of each
grade (``make vrt_proj_b``, and ``GRADE=1150`` for the grade), built into
``build/revision_b/`` (``build/1150/revision_b/``) from the grade's
``vrt_proj/6_final.odb``. Revision A's RTL, bench, model and scripts stay
as they are: make copies ``rtl/``, ``model/`` and ``tb/`` to
``build/revision_b/source/`` and applies ``eco/revision_b/rtl.patch``,
``model.patch`` and ``bench.patch`` to the copy, which both grades share.

==========================  ==============================================
Step                        Work
==========================  ==============================================
``1_synth.v``               the patched front end, synthesized as
                            revision A's
``patch.txt``               ``eco/revision_b/patch.py``: the registers
                            whose next state changed, found register by
                            register against the routed netlist, the cells
                            of their logic that no routed net already
                            carries, and the gates that then feed nothing
``top_wires.txt``           ``eco/revision_b/top_wires.py``: the wires of
                            the tops (base, and the late change in the
                            base grade) that run over the front end, cut
                            back 0.06 um from its pins
``7_1_eco_edit``            the patch applied; new flops on the leaf of
                            the nearest flop with the same clock root and
                            in its chain ahead of it; new cells placed
                            with every start cell held; the tops' wires
                            over the front end held as obstructions;
                            repair with the start cells held
``7_2_eco_route``           the changed nets routed round the held
                            wires, whose shapes are then removed
``7_3_eco_fill``            fill
``6_final``                 database, DEF, netlist and extracted SPEF
``views/``                  LEF abstract (``eco/revision_b/abstract.tcl``:
                            the wires' own shapes on M2 to M5, where
                            the tops run, bloated shapes on the other
                            layers) and Liberty at SS, FF and
                            TT, each corner in a session of its own
==========================  ==============================================

Revision B's tops (``make revision_b-layouts``) are revision A's routed
tops, the base and the late change in the base grade and the base in the
1.15 GHz grade, written again by their final step with revision B's front
end views, and merged with its GDS. ``eco/revision_b/same_pins.py`` first
checks that the front end's pins are revision A's. No top cell changes, so
each top's DEF is byte-identical to release 1.1's, and sign-off's ``frozen``
check takes a DEF start equal to the final layout for a misnamed one. The
start of each top's check is therefore release 1.1's routed top written as
a database (``frozen_start.odb`` beside the top, by
``eco/revision_b/frozen_start.tcl`` in the open tool), which sign-off reads
and compares with the final DEF. ``make
revision_b-owncheck`` (``revision_b-owncheck-1150``) runs the budget of the
change (5% of the front end's placed cells, 200 top cells, no stripe cell,
the new flops on existing leaves and the chains in their old order), a scan
shift through every chain, flat timing in both modes with the skew, a
proof of the routed front end's netlist equal to the patched RTL
(``revision_b-equiv``, the equivalence job of ``make LEVEL-equiv`` with
``scan_en`` at 0), the SLVT share and the drop of the levels added, and the
four-state check of the patched RTL. ``make revision_b-pictures`` draws
the front end with the ECO's cells marked in ``doc/images/revision_b/``.

``make revision_b-area-trials`` (``revision_b-area-trials-1150``) writes
three trials at the front end's placed utilization to
``build/revision_b/area_trials/``, each from ``7_1_eco_edit.odb`` and
judged at global route (``eco/revision_b/area_trial.tcl``). The first
downsizes the ECO's own cells and removes its buffers, the second then
downsizes cells of the start and the third removes buffers of the start,
both until the cell budget is spent, and a change stands only where
neither worst slack falls. ``eco/revision_b/area_bound.py`` then prints the
lowest utilization that the budget allows with timing set aside. The
trials leave the ECO's databases as they are (run 503).

Revision C
----------

Revision C, the count of valid neighbours in a filled block's confidence,
is a metal-only ECO on release 1.3's routed stripe of each grade
(``make vrt_stripe_c``, and ``make vrt_stripe_c-1150`` for the grade), built into
``build/revision_c/vrt_stripe/`` (``build/1150/revision_c/vrt_stripe/``)
from the grade's ``vrt_stripe/6_final.odb``. Make copies ``rtl/``,
``model/`` and ``tb/`` to ``build/revision_c/source/`` and applies revision
B's patches and then ``eco/revision_c/rtl.patch``, ``model.patch`` and
``bench.patch`` to the copy, which both grades share.

==========================  ==============================================
Step                        Work
==========================  ==============================================
``1_synth.v``               the patched stripe, synthesized as
                            revision A's
``mapping.txt``             the change mapped onto spare cells: for each
                            gate and flop that the change needs, the spare
                            that takes it, and the nets that each of its
                            pins joins
``top_wires.txt``           the wires of the tops over every copy of the
                            stripe (base and late change in the base
                            grade, the grade's top in the other), in the
                            stripe's coordinates
``7_1_eco_edit``            the spares connected as the mapping gives and
                            their tie connections cut; no cell added,
                            moved, removed or resized
``7_2_eco_route``           only the ECO's nets routed, with every other
                            net of the stripe held as it is, clock nets
                            included, and the tops' wires held as
                            obstructions, whose shapes are then removed
``6_final``                 database, DEF, netlist and extracted SPEF;
                            the fill stays as it is
``views/``                  LEF abstract, with the wires' own shapes where
                            the tops run, and Liberty at SS, FF and TT
==========================  ==============================================

Revision C's tops (``make revision_c-layouts``, and
``make revision_c-layouts-1150`` for the grade) are revision B's tops of release 1.3,
the base and the late change in the base grade and the base in the
1.15 GHz grade, written again by their final step with revision C's stripe
views and merged with its GDS. No top cell changes. Their routing and LVS
are checked before sign-off, and an own check compares the clock latency of
every sink of each stripe with the start's.

Continuous integration
----------------------

``make ci`` takes the stripe through the scan stitch, the last global
placement, with the checks above. Equivalence checking then proves that
stage's netlist equal to the RTL, with ``scan_en`` held at 0 and the scan
outputs taken off both designs, since the RTL ties them and the chains
drive them. The floorplan and scan check then runs on the legal placement
that follows (``3_5_detail_place``), since the keep-outs around the macros
hold only once every cell stands in a row. Any failure stops ``make ci``
with an error.

Scan
----

Synthesis maps every flop to ``DFFHQN*``. After the floorplan each one is
replaced by the ``SDFH*`` of the same drive and threshold voltage, with
``SE`` on ``scan_en``. After the first global placement the scan flops are
ordered along bands 5 um tall, west to east and back, and the order is cut
into four chains of equal length, ``scan_in[i]`` to ``scan_out[i]``.
``SDFH`` has only ``QN``, so each chain inverts at every flop. The tie
cells that held the scan outputs are removed. The order of each chain is
written to ``reports/scan_chains.txt``, from the scan input to the scan
output, and the placement is then refined with timing.

Outlines
--------

Each partition's core is sized from its synthesized standard-cell area,
so that this area fills the target share of the rows left after the macros
and their keep-outs are cut out (53% in the stripe, 58% in the front end).
Scan flops, buffers and repair come on top of that. The core is a whole
number of sites (0.054 um) and rows (0.27 um), and the die adds a margin
of 0.54 um on every side, which keeps the outer supply rails inside it.

The stripe's height is fixed by its bank columns and the edge pins above
them: bank 1 over bank 0 (42 um each), 0.192 um apart, make 84.19 um, and
the 30.4 um above them hold the edge pins, with the flag macros at the
middle of the north edge, so the core has 426 rows (115.02 um). The gap
keeps a wire on a macro's lowest pin, 0.048 um above its edge, clear of the
obstruction of the macro below by more than the wide-metal spacing of M4
(0.072 um). The width follows from the area and the top's outline of 2:1
(see Floorplan, Stripe):

==========================================  ============  ============
Figure                                      vrt_stripe    vrt_proj
==========================================  ============  ============
synthesized standard-cell area (um2)        1957          905
rows left for cells (um2)                   3680          1568
utilization                                 0.532         0.577
core, sites x rows                          1215 x 426    1034 x 104
die (um)                                    66.69 x       56.92 x
                                            116.10        29.16
==========================================  ============  ============

The front end is far smaller than the 140 x 28 um of the plan, because it
synthesized to fewer cells than its estimate (5,800 against 19,000). It
keeps the 28 um height of the plan's north band.

Conventions
-----------

A level is a folder ``flow/LEVEL/`` that holds:

* ``config.mk``, with the make variables ``LEVEL_TOP`` (module),
  ``LEVEL_RTL`` (source files in order), ``LEVEL_MACROS`` (LEF and Liberty
  names in the platform), and optionally ``LEVEL_BLACKBOXES`` (modules kept
  as instances) and ``LEVEL_DEPENDS`` (further files whose change reruns
  the level, such as a partition's abstract);
* ``settings.tcl``, the level's Tcl settings: outline and core
  (``die_area``, ``core_area``), ``macro_halo``, routing layers
  (``route_min_layer``, ``route_max_layer``), grid, placement density and
  scan chain count, and optionally the settings of the later stages, which
  otherwise take the values of ``platform.tcl``:

  =========================  =======  ===================================
  Setting                    Default  Use
  =========================  =======  ===================================
  ``clock_max_skew``         30 ps    skew limit of the tree builder
  ``clock_max_slew``         50 ps    slew aim at register clock pins
  ``clock_route_min_layer``  M4       lowest layer of clock wires
  ``setup_margin``           10 ps    setup slack that repair aims for
  ``hold_margin``            15 ps    hold slack that repair aims for
                                      before routing
  ``routed_hold_margin``     10 ps    the same on extracted parasitics
  ``route_adjustment``       0.25     capacity taken off each layer in
                                      global routing
  =========================  =======  ===================================

* ``macros.tcl`` and ``pins.tcl``, sourced by the floorplan stage, which
  place the level's macros and pins by query.

The generic stage scripts in ``flow/scripts/`` take everything else from
the environment that make sets: ``LEVEL``, ``TOP``, ``MACROS``,
``BUILD_DIR``, ``IN_DB`` (the previous stage's database, or the netlist for
the floorplan), ``OUT_DB`` and ``THREADS``. Each begins by sourcing
``platform.tcl``, which reads the technology and cell LEFs, the SS and FF
Liberty of every threshold voltage and the macros' views, and sources the
level's ``settings.tcl``. The procedures ``load_netlist``, ``load_stage``,
``load_constraints`` and ``save_stage`` of ``platform.tcl`` read and write
the databases. Commands that only the tool in use has are kept in
``tools/`` as procedures ``hook_NAME``, which the stage scripts call by
``run_hook NAME`` and which do nothing under another tool.

``scripts/check_floorplan.tcl`` (``make LEVEL-check``) holds the placed
design and the level's settings to the floorplan and scan plan:
utilization, keep-outs, macro columns, orientation and pin faces, pin sides
and layers, the traced scan chains against ``reports/scan_chains.txt``, the
scan enable, the top routing layer, and the settings against the plan. It
exits with 1 on any failure. ``CHECK_DB=FILE`` points it at another
database of the level.

Constraints are ``constraints/LEVEL_MODE.sdc`` for the modes ``func`` and
``shift``. The flow times the ``func`` file with ``scan_en`` and
``test_mode`` free, so that shift paths also get hold repair.

The top
-------

The top runs the same stages, with the partitions as hard blocks described
by their views. A stage script in ``flow/shuksan_vrt/`` of the same name
takes the place of the generic one:

=====================  ==========================================================
Script                 What differs at the top
=====================  ==========================================================
``pdn.tcl``            M6 and M7 straps over the whole die, joined to the
                       partitions' M5 straps; V3 and V4 kept out of a band
                       inside each row of partition pins
``scan_stitch.tcl``    three chains on ``clk`` and one on ``fab_clk``, on
                       ``scan_in[23:20]``
``clock_tree.tcl``     the partitions' clock pins stay on the tree, with the
                       insertion delay that their Liberty views give; the
                       router's crosstalk cures are turned off by a hook
``fill.tcl``           the late change's channel blockage is made soft, so that
                       its rows take fillers and nothing else
``gds.py``             merges both partitions' GDS into the top's
=====================  ==========================================================

The partition abstracts cover their own pins with obstructions, so
``clear_pins.py`` writes copies of the LEF views into
``build/shuksan_vrt/routed_views/`` with the obstruction cut back 0.1 um
to each side of every signal pin and 0.05 um past its inner end, and the
top is built on those copies. The opening past the end holds the line-end
keep-out of a wire that ends on the pin (sign-off's routing check failed 28
wires without it, run 203). A deeper one let wires of other nets end short
of the partition's real wires there and broke M5.S.2 in the merged GDS
(run 105).

The top's repairs run with their crosstalk cures turned off. From the clock
tree on, the repair of slew and load would otherwise also buffer the nets
over the partitions against crosstalk, which no limit of the specification
asks for. On the top's first global routes (run 101) it added 8,602 buffers
in 8,282 nets, where the same repair with the cures off found 7 slew
violations and added 14 buffers. Those buffers filled the channel above
stripe 2 (95 to 102% of the row area in its worst tiles, against 76%
before). With them the router left 1,745 violations and setup at SS on the
global routes was -4.2 ps. Without them, and with the read-return pins
spaced apart, it left 137 and setup was +21.7 ps. The top's
``clock_tree.tcl`` turns the cures off through the hook ``no_noise_cures``,
and the database keeps the setting for every later stage. Sign-off does not
analyse crosstalk, so the top's nets are not checked for it.
