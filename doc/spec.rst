Specification
=============

Shuksan-VRT is the layered motion-vector retimer of a 4K 240 Hz frame-rate
converter. It projects the motion vectors of a previous and a next field onto
an interpolated field at phase ``k/64``, keeps one foreground and one
background vector for every 16x16 block of the interpolated field, and fills
blocks that no vector reached with the median of their neighbours. A field is
240 x 135 blocks and takes about 32,400 cycles of the 1.06 GHz core clock.

The design is built on ASAP7 in three levels, each hardened on its own: the
projection front end, four copies of a stripe partition, and the top. What is
seen at the ports, the formats and the ordering rules are given in Interface;
this manual gives the structure, the clocking and the physical plan.

Levels
------

=====================  ==============================  ===========  ==============================
Level                  Instances                       Cells (est)  Macros
=====================  ==============================  ===========  ==============================
``shuksan_vrt`` (top)  1                               12,000 own   none of its own
``vrt_proj``           ``u_proj``                      19,000       none
``vrt_stripe``         ``u_stripe0`` to ``u_stripe3``  21,000 each  4 ``fakeram_256x64``,
                                                                    2 ``fakeregfile_64x64``
=====================  ==============================  ===========  ==============================

The estimates are the first plan's. Measured counts, and the planned sizes
corrected from them, are under Sizes. The stripe is instantiated four times
with no parameter override; what differs between the copies (a neighbour on
the west or east side) arrives on the static inputs ``has_west`` and
``has_east``, which the top ties.

The sizing parameter is ``PROJ_LANES`` in ``vrt_pkg``. One lane projects one
source block, both layers, per cycle. Two lanes serve both streams at full
rate. One lane alternates between the streams and halves the throughput.
Three lanes would exceed what the two 64-bit source ports deliver, so the
parameter takes 1 or 2.

Data flow
---------

Front end (``vrt_proj``)
  Two source interfaces (``vrt_src_if``) take the previous and next streams
  through skid buffers, decode configuration words, count block positions in
  stripe-interleaved order, keep each stream's row base and final row, and
  stall a stream at a row start when the band is full. The projection lanes
  (``vrt_proj_lane``) compute both layers' targets in exact integer arithmetic
  and drop those outside the field. The request interface (``vrt_req_if``)
  drives one credit-controlled request port per lane and layer, with four
  credit counters each, and sends row and end-of-field markers to all four
  stripes.

Top (``shuksan_vrt``)
  The crossbar (``vrt_xbar``) holds a 4-entry queue for each request port and
  stripe, and for each of the eight destinations (four stripes by two layers)
  an arbiter and an output register driving ``upd_*``. The collector
  (``vrt_out_collect``) takes the stripes' beats in strict rotation and drives
  ``out_*``. The read-return pipeline (``vrt_rr_pipe``) carries the 320-bit
  bus across the die in two ``fab_clk`` stages. The top also holds the reset
  controls of both domains, the minimum of the stripes' ``rel_row``, and the
  neighbour ties.

Stripe (``vrt_stripe``)
  Each layer has a read-modify-write lane (``vrt_rmw_lane``) with a 4-entry
  input buffer, two ``fakeram_256x64`` banks and a ``fakeregfile_64x64`` for
  its hit flags. The readout (``vrt_readout``) reads final rows, exchanges
  edge columns with the neighbours, fills empty blocks and sends 30 beats a
  row to the collector.

Band memory
-----------

Each layer keeps a rolling band of 16 block rows of 60 columns. Entry
``(row, col)`` lies in bank ``(col >> 1) & 1``, word ``(row mod 16) * 15 +
(col >> 2)``, half ``col & 1`` (bits 31:0 for the even column). 240 of 256
words are used. A bank word therefore holds one column pair, which is what a
readout beat needs. The hit flags of a band row are one word of the flag
macro (word ``row mod 16``, bit ``col``), written with their bit mask. Words
16 to 63 are unused.

Update lane
-----------

=====  ================================  =========================================
Cycle  Place                             Action
=====  ================================  =========================================
0      front end output register         request leaves the front end
1      crossbar queue                    stored; arbitrated for its destination
2      stripe lane input buffer          received
3      lane stage I                      bank and flag word read
4      lane stage R                      forward, compare, merge
5      lane stage W                      word and flag bit written at the edge
                                         that ends the cycle
=====  ================================  =========================================

Request to written entry is six cycles without contention. From stage I to
stage W the latency is fixed and the lane never stalls. A bank cannot read
and write in one cycle, so a request whose bank has a write in W waits in I.
The word in W is forwarded into R when both address the same word, which is
the update issued one cycle earlier, and the hit flag of the entry that W
writes is forwarded with it. The word and entry matches are computed in I
and registered, so stage R holds only the SRAM read data, the forward
multiplexer, the record select, the 13-bit key compare and the merge
multiplexer. An update two or more cycles earlier is already in the bank,
because the later request waited in I while W wrote that bank.

Markers travel the same path without a memory access. Each lane records the
final row ``F`` of each source as markers leave W, so every request ahead of
a marker has been written when the marker counts.

Readout
-------

Row ``a`` is read out once it and row ``a + 1`` are final at both lanes, or
row ``a`` alone if it is the last of its field. The readout first reads its
own columns 0 and 59 of rows ``a - 1`` to ``a + 1`` and sends them with their
hit flags to the west and east neighbours, three transfers to each side, then
produces 30 beats in column order. It sends the edge data of row ``a`` only
once the collector has freed every entry that held this stripe's beats of row
``a - 1``. By the collector's rotation both neighbours have then used the
previous row's edge data, so each receiver holds one row per side. The
exchange cannot deadlock with the rotation: stripe ``s`` needs its west
neighbour's row ``a`` edges for its first beat of row ``a``, and they were
sent when the collector had taken the neighbour's last beat of row ``a - 1``,
which comes earlier in the rotation.

Bank and flag reads of the readout wait behind the lanes' stage I, and flag
clears wait behind stage W. When row ``a`` is done, the hit flags of row
``a - 1`` are cleared by one masked write and ``rel_row`` rises to ``a``.

Rows in flight
--------------

With lock-step streams at source row ``s``, targets reach rows ``s - 4`` to
``s + 4``. Row ``a`` is read out once row ``a + 1`` is final, which needs the
markers of source row ``a + 5`` from both streams. The front end may start
source row ``s`` while ``s + 4 - rel_row`` is at most 15, that is up to row
``a + 10`` while row ``a`` is being read out (``rel_row = a - 1``). That
leaves five rows of slack between the input and the readout, so the band does
not stall the input in steady state.

Throughput
----------

At two lanes each stream delivers one word a cycle, so a field takes its
field-start word, 32,400 blocks and 131 marker cycles, 32,532 in all while
every stripe lane keeps up with its requests, as with the workload's natural
motion, against the specification's bound of 34,000 cycles scaled to two
lanes. Other content takes longer (Interface, Throughput). Each stripe lane
receives 0.5 requests a cycle on average. A request costs one read and at
most one write of its bank, so each bank carries about 0.5 accesses a cycle
from requests and 0.19 from the readout, which reads each word three times
(as row ``a - 1``, ``a`` and ``a + 1``). The output needs 0.5 beats a cycle,
one beat every 8 cycles from each stripe, against a peak of one every 4 that
the rotation allows.

Clocks
------

===========  ===========  ========  ==========================================
Clock        Port         Period    Reaches
===========  ===========  ========  ==========================================
``clk``      ``clk``      943 ps    all logic but the read-return pipeline
``fab_clk``  ``fab_clk``  1250 ps   the read-return pipeline only
===========  ===========  ========  ==========================================

A second implementation of the same RTL, the 1.15 GHz grade, runs ``clk``
at 869.6 ps. Everything else in this manual holds for it unchanged.

``clk`` and ``fab_clk`` are asynchronous, and no signal crosses between them.
Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``vrt_clock_gate``, with their test enable on ``scan_en``.

Resets
------

``rst_n`` (core) and ``fab_rst_n`` (fabric) are asynchronous at the pins. Each
pin drives only the first stage of a two-stage synchronizer (wrapper
``vrt_sync``) in the top, in every mode. The synchronized reset clears a
port-enable flop at the next edge, which forces the domain's valid and ready
outputs low, and reaches the logic one edge later. The top drives each
partition's ``rst`` from a flop and each partition captures it in one flop,
while the top's own logic takes a copy delayed by the same two flops, so all
logic of a domain enters and leaves reset at the same edge. Every flop resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
minimum pulse, and what each reset does at the ports, are given in
Interface, Resets.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and ``scan_en`` and ``test_mode`` are 1. Every flop is a scan flop
(``SDFH``, which has only an inverted output, so chains invert). Chains are
separate per clock, so no lockup latch is needed. The synchronizer stages and
the reset flops are on the chains as well, so in test the reset state of each
domain is loaded and observed through the chains like any other state.

=========  ======  ==============================================================
Level      Chains  Ports
=========  ======  ==============================================================
stripe     4       ``scan_in[3:0]``, ``scan_out[3:0]``
front end  4       ``scan_in[3:0]``, ``scan_out[3:0]``
top        24      ``scan_in[15:0]`` to the stripes (4 each), ``[19:16]`` to the
                    front end, ``[22:20]`` the top's ``clk`` chains, ``[23]`` the
                    ``fab_clk`` chain
=========  ======  ==============================================================

Timing budgets
--------------

Targets are the specification's: setup at SS 0.63 V 100 C, hold also at FF,
5% on-chip variation on cells and nets, setup uncertainty 30 ps on ``clk``
and 35 ps on ``fab_clk``, hold uncertainty 8 ps, SLVT at most 25% of cells,
core skew at most 100 ps across the hierarchy.

The critical cycle is stage R: SRAM clock-to-output (218 ps in the
typical-only view, 240 ps with its 10% derate), the forward multiplexer, the
record select, the 13-bit key compare and the merge multiplexer, into the W
register. About 500 ps of logic is expected against 913 ps after
uncertainty. Figures that rest on the SRAM views are estimates, because the
kit gives only a typical view of its memories.

Every partition port is driven by a flop and captured by a flop through the
top. The partition port budgets are derived in Constraints.

The longest wires are the requests from the front end to stripes 0 and 3
(about 200 um), the readout buses to the collector (up to 300 um), and the
read-return stages (about 170 um apart, at 1250 ps).

Power
-----

Partitions carry their grid up to M5, with M5 straps as pins. The top adds M6
and M7 straps over the whole die, joined to the partitions' M5 straps, and
brings the supplies out on M7. The SoC grid on M8 feeds the block where its
straps cross the top's. Sign-off feeds each rail over the block's M7 supply
pins, so the drop along the M7 straps between the SoC's crossings is left to
the SoC (see Integration notes). The static drop limit of 3% per rail is
shared as 2.4% for the top and 0.6% for each partition, since the drops of
the levels add.

The specification assumes 4 mW for each ``fakeram_256x64`` and 1.5 mW for
each ``fakeregfile_64x64``, 19 mW a stripe and 76 mW in all. The logic is
expected to add 70 to 110 mW at the typical corner.

Sign-off measures the power of each level on its routed netlist, with
extracted parasitics, at the typical corner (0.7 V, 25 C) in ``func``. The
activity of every pin comes from the testbench's ``workload`` run on that
netlist, which sends three fields of natural motion on both streams at full
rate with ``out_ready`` high. It lasts 93.4 us at 1.06 GHz and 86.0 us at
1.15 GHz. The run has no cell delays, so glitches are not counted. The
partitions take their activity from the same run (the stripe from
``u_stripe0``), and the top counts each partition instance with its
partition's figure. The other three stripes were not measured with their own
activity.

The base, by level, as measured in run 204 and again in the release run 402
(mW):

================  ========  ===========  =========  ===========  ========
Level             Memories  Clock trees  Registers  Other logic  Total
================  ========  ===========  =========  ===========  ========
stripe, each      42.71     1.82         4.58       1.45         50.57
stripes x4        170.84    7.28         18.32      5.82         202.26
front end         0         0.67         2.19       0.92         3.78
top's own cells   0         1.98         2.60       4.23         8.81
all               170.84    9.93         23.11      10.97        214.85
================  ========  ===========  =========  ===========  ========

Clock trees are the cells that drive a clock (buffers, inverters and clock
gates), registers are the flip-flops with their clock pins, and other logic is
every other standard cell. Of the base's 44.01 mW of logic, 28.55 mW is
internal, 15.43 mW switching and 0.03 mW leakage.

Each grade in all (mW):

=================================  ========  ===========  ==============
Group                              Base      Late change  1.15 GHz grade
=================================  ========  ===========  ==============
memories, kit's Liberty views      94.84     94.84        102.70
memories, specification's figure   76.00     76.00        76.00
clock trees                        9.93      9.93         10.64
registers                          23.11     23.11        24.91
other logic                        10.97     11.05        12.13
logic, all                         44.01     44.09        47.69
total                              214.85    214.93       226.38
recorded in run                    204       300          401
=================================  ========  ===========  ==============

Sign-off counts each memory with the power that the kit's Liberty view gives
at the workload's activity, and adds the specification's figure to it,
because the partitions' sign-off configuration states that figure as the
macros' power. The kit's views are typical only. They charge a fixed energy on
every edge of each clock pin, whatever the access, and 0.13 mW of leakage. At
1.06 GHz a ``fakeram_256x64`` draws 3.00 mW and a ``fakeregfile_64x64``,
which has a read and a write clock, 5.85 mW, which gives 23.71 mW a stripe.
The memories' 170.84 mW is therefore 94.84 mW from the Liberty views and
76.00 mW of the specification's assumption. Both parts are estimates. The
static drop is computed at the same power.

The logic draws 44.0 mW, below the 70 to 110 mW expected, and 47.7 mW in the
1.15 GHz grade. The memories count 170.8 mW against the 76 mW assumed. With
each memory counted once, by its Liberty view alone, the block would draw
138.8 mW (150.4 mW in the grade). The late change adds 0.08 mW, all of it in
the top's own cells.

The figures are those of sign-off's power check, and the split of the
memories into the Liberty's part and the specification's is read from the
check's table of instances. A power report run in the timer on the same
netlists, parasitics, activity and corner gives the same Liberty power at
every level, within 0.01%.

Sizes
-----

The first synthesis of every level came out well below the first plan's
estimates. ``PROJ_LANES`` moves the front end most, and its largest useful
setting, 2, is also the one nearest to the estimate, so it stays at 2 and the
planned sizes are corrected instead. No function was added or removed to
reach a size.

=============  =====================  ==================  ==================
Level          Synthesized cells      Placed and routed   Planned size
=============  =====================  ==================  ==================
front end      5,778 (2 lanes),       6,996               6,000
                4,329 (1 lane)
stripe         13,385 and 6 macros    15,722              13,500 each
top (own)      11,781                 22,458 (placed)     12,000
=============  =====================  ==================  ==================

Placed and routed counts include the scan swap, the clock trees and the
timing and hold repair, but not taps and fillers. In all, about 92,000 cells
and 24 macros are placed, against the first plan's 115,000; 30,900 of them
are unique at synthesis, against 52,000. The counts come from the flow's
reports of the runs recorded under Runs.

From release 1.3 every level also holds spare cells. They are left out of
these counts and of every comparison with the planned size, and are given
apart under Spare cells.

The floorplan, with the outline that these sizes give, is in Floorplan.

RTL freeze
----------

The RTL was frozen at commit 8ea3cc0, after the last change that the first
layouts, the gate simulations and the protocol models called for. A later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded with it under Runs.

One change has been made since the freeze: the test-mode bypass of the two
reset synchronizers was removed (run 106 under Runs). The whole sign-off run
of the routed top failed the reset scheme of its crossing check with these
lines::

  fab_rst_n reaches u_rr_pipe.u_stage2_gate.u_icg.ENA, which is no flip-flop
  fab_rst_n to u_rr_pipe.stage2_valid: stage 1 of 2 (u_rr_pipe.stage2_valid)
    must feed one flip-flop of its own clock and nothing else, and feeds
    rr_out_valid
  rst_n to u_core_reset.port_en: stage 1 of 2 (u_core_reset.port_en) must
    feed one flip-flop of its own clock and nothing else, and feeds out_last,
    out_valid, src_next_ready and 149 more

and the flat timing of the top with its partitions missed hold in ``shift``
by 5.4 ps from ``rst_n`` to ``u_core_reset.rst_part``. Both came from a
multiplexer in ``vrt_reset_ctrl`` that sent the pin itself, in place of the
synchronized reset, to the port-enable and partition reset flops while
``test_mode`` was 1, and on the fabric side to the enable of the read-return
stage-2 clock gate. The bypass was not needed, because every flop resets
synchronously and is a scan flop on a chain, the synchronizer stages
included, so the chains control the reset in test.

The multiplexer and the ``test_mode`` input of ``vrt_reset_ctrl`` were
removed. The top and the partitions keep their ``test_mode`` ports. Each
reset pin now drives only the first stage of its synchronizer. The
functional behaviour is unchanged, since ``test_mode`` is 0 in ``func``: the
old controller with ``test_mode`` at 0 was proved equal to the new one, and
the reset sequence of design review case S2 still holds.

========================================  ==================  ==================
Check, on the RTL                         Before the change   After the change
========================================  ==================  ==================
bench, 12 runs                            all pass            all pass
runs ``core_reset`` and ``fabric_reset``  pass                pass, same figures
four-state check, edges of both clocks    27,055 and 20,432   27,055 and 20,432
coverage, lines                           99.73%              99.73%
coverage, branches                        98.95%              99.30%
mutants caught, all and control           93.3% and 95%       93.3% and 95%
========================================  ==================  ==================

The ports and the reset nets of the top, traced at every clock edge of the
twelve bench runs, are identical before and after the change. The branch
that coverage missed before was the bypass itself.

The crossing check, the flat timing and the scan shift of a layout built
from this RTL have not been run yet.

Revision B
----------

Revision B adds the vector floor of the Interface manual (Vector floor) to
the front end. The stripes and the top are revision A's. Revision A's RTL,
bench, model and scripts stay as they are, so that make still rebuilds the
layouts of release 1.1. Revision B's changes to the RTL, the model and the
bench are patches that make applies to a copy.

The logic sits in ``vrt_src_if``, which already decodes the field-start
word. A floor word is decoded where a field-start word is: at the capture
register while the stream seeks a field start after a core reset, so that
such words never enter the queue, and at the queue head while the stream
runs. Either way it acts in the stream's word order. The field floors load
with the field's phase when the field opens. The four compares (``conf``
against the floor, two layers, two streams) read the item register, and the
lane takes the two keep flags into its step register with the item, so that
items of an old field still in flight keep their own outcome.
``vrt_proj_lane`` takes each flag into the keep term of its layer's records.
A marker is kept whatever its flags.

The compares read the item register, not the queue head, because revision A
never forms the head's confidence bits on their own: synthesis merged the
queue's read multiplexer into the item register's load, and rebuilding it
for 16 bits took about 90 cells of the ECO's budget. The result is the same,
because a block item leaves the item register before its field can close.
Both the close and the end-of-field marker wait for the register to be free,
so the field floors of a stream stand still while one of its block items
waits there.

====================================  =====  ============================
Register                              Flops  Loads
====================================  =====  ============================
``pending_floor`` (each stream)       16     floor word, reset to 0
``field_floor`` (each stream)         16     field opens, reset to 0
``step_keep`` (each lane)             2      with the item, as ``step_mark``
====================================  =====  ============================

Synthesis of the patched front end gives 6,041 cells, 268 more than
revision A's 5,773, with 68 new flops.

Revision B's front end is an ECO on the routed front end of each grade. The
patched RTL is synthesized, the registers whose next state changed are found
by comparing the two netlists register by register, and the logic of those
registers is copied into the routed database only where no existing net
already carries the same value. Gates that then feed nothing are removed.
The new and changed cells are placed in the whitespace next to their
neighbours with every other cell held in place, and the changed nets are
routed again. The new registers load through multiplexers, not clock gates,
since a new gate would change the clock tree. Each new flop is a scan flop on
the leaf clock net of the nearest flop with the same clock path, which for
these registers is a flop with no clock gate, because a leaf behind a gate
(a queue entry's, say) would load the register only when that gate opens.
Each is put into the chain just ahead of the nearest existing flop, so the
existing flops keep their order. The outline, pins,
supply grid and clock tree are kept. At most 5% of the front end's placed
cells may be added, removed, resized or moved (349 of 6,996 at 1.06 GHz), no
stripe cell, and at most 200 cells of the top. The three tops of revision B
(base, late change and 1.15 GHz grade) are the routed tops of revision A with
revision B's front end views and GDS. Their own cells change only for
boundary repair.

Spare cells
-----------

Releases 1.0 to 1.2 have no spare cells, so a change of the logic after the
base layers are made needs a new mask set. From release 1.3 every level of
both grades holds spare cells, and revisions A and B are laid out again on
them with the same RTL, constraints and stages. A later change of the logic
can then be made in metal alone (see Revision C).

The spares stand in islands of one mix. The mix holds the gates that a
metal change of this design needs: inverters and buffers, the two-input
gates and the AND-OR and OR-AND gates that form enables and selects into
existing registers, exclusive gates for counts, parities and compares, scan
flops for new register bits, and the tie cells. Every cell is RVT
(``_ASAP7_75t_R``).

=========================  ======  ==================================
Cell                       Count   Use
=========================  ======  ==================================
``INVx2``, ``BUFx2``       1 each  polarity, small repair
``NAND2x1``, ``NOR2x1``    1 each  enables, masks
``AOI21x1``, ``OAI21x1``   1 each  selects
``AOI22x1``, ``OAI22x1``   1 each  selects of two sources
``XOR2x1``, ``XNOR2x1``    1 each  counts, parities, compares
``SDFHx1``                 2       new register bits
``TIELOx1``                1       ties the island's inputs
``TIEHIx1``                1       a constant 1 for a later change
=========================  ======  ==================================

At least 1.5% of each level's placed standard cells are spares, and scan
flops are at least a tenth of the spares (2 of the 14 cells of an island).
The islands stand on a grid over the level's standard-cell area, so that no
standard cell is farther than 15 um from an island. The count is a whole
number of islands, so the larger of the two rules sets it. The estimates
below count 1.5% of release 1.2's placed cells in the partitions and the grid
at the top.

=============  ===============================  ========================  ========================
Level          Spares (estimate)                1.06 GHz                  1.15 GHz
=============  ===============================  ========================  ========================
stripe         about 235                        308, 22 islands, 11.8 um  308, 22 islands, 11.9 um
front end      105                              126, 9 islands, 11.8 um   126, 9 islands, 11.7 um
top            about 650, in about 50 islands   1,204, 86 islands,        1,218, 87 islands,
                                                12.5 um                   12.6 um
late change    the base top's and one island    1,216, 87 islands         not built
                                                (one of 12 cells),
                                                12.5 um
=============  ===============================  ========================  ========================

The grade columns give the spares, the islands and the largest distance from
a standard cell to an island, measured by the own spare check on each base
layout of release 1.3 (run 600). The distance rule, not the share, sets
every count: the stripe's spares are 1.97% of its 15,633 placed standard
cells, the front end's 1.81% of 6,961 and the top's 5.41% of 22,264. Each level's run
also records the spares by type and a picture with the islands marked.

The spare stage finds the places of the islands by query from the data
flow's regions. In the stripe they stand between the macro columns' halos,
around the two lanes and the readout, and in the front end across its whole
core. At the top they stand in the north band, the crossbar regions, the
collector and the read-return channels. The late change fills the room
below read-return stage 2 with its exit buffers, where the base keeps a
placement blockage and no island. It adds one island there within its cell
budget and records its own distance.
The islands are placed by these rules alone, with no planned change in view.

The stage runs after the first global placement and before the scan stitch
(Implementation flow, Stages). It places the islands and fixes them in
place, so that repair, detailed placement and legalization leave them.
Every gate input and every flop ``D`` of an island is tied to the island's
TIELO, and every output is open. The TIEHI drives nothing until a change
needs it.

A spare flop is an ordinary sink of the level's core clock tree: its ``CLK``
is on ``clk`` with no clock gate ahead of it, so it stands on a
free-running leaf, and its ``SE`` is on ``scan_en``. The scan stitch orders
it into the level's chains by location like any other flop, so a flop that a
change later uses keeps its place in its chain and still shifts.

Every spare instance's name begins with ``spare_`` and carries its island's
index (``spare_i07_nand2``). Every script that matches registers or cells
between netlists (revision B's patch, the change budgets) leaves unused
spares out by that prefix. A spare that revision C uses is named in its
mapping file with the register or gate that it takes.

A metal-only change uses a spare by connecting its inputs and outputs with
metal and cutting its tie connections. No cell is added, moved, removed or
resized, fill included, so only metal and via masks change.

Spares are ECO provisions, as taps, fill and decap are. They are counted and
reported apart and never toward the size estimate, and the own checks give
the cell counts and the SLVT share without them as well as with them. They
count in the placed utilization, but not in the start utilization (53% in
the stripe, 58% in the front end) from which the cores are sized.

The outline, the partition outlines and places, the macro places, the pins
and pin order and the supply grid stay as in release 1.2, so the SoC's
abstract changes only inside. Sign-off's ``frozen`` check cannot hold them
on a level that is placed again, so an own check compares each level laid
out again with release 1.2's DEF and fails on any difference. The late
change and revision B's front-end ECO run again on the new routed base, with
their budgets counted on it. Revision B's ECO leaves the spares out of its
register match and its anchors, and must make the same edits as on release
1.2 (68 new flops). Its placed-utilization trials are counted again on the new base.
Releases 1.0 to 1.2 stay buildable from their own commits.

Revision C
----------

Revision C makes the confidence of a filled block the number of valid
neighbours that its median was taken from, 1 to 8, so that the interpolator
can weigh a filled vector by its support (Interface, Output). A block with
no valid neighbour keeps confidence 0 and the zero vector. Stored blocks,
depth, ``src``, vectors, order, ports, latency and throughput do not change.
Revision C is revision B with this change: the front end is revision B's,
the stripes change, and the top's own logic does not.

The count of valid neighbours is formed at the median's first stage, where
it already sets the rank target, ``(count - 1) / 2`` rounded down. That
stage keeps the count's parity in one flop beside the registered target.
The median's output stage forms the count again as ``2 * target + 2 -
parity`` and registers it in four flops beside the median. With no valid
neighbour the target is 7 and the count wraps to 0. The readout selects the
count into ``conf`` where it forms a filled record. This is five flops and
23 gates in each stripe, 28 of its 308 spares (run 602). Only the ``vx`` median's count is used,
since both medians see the same neighbours. The median's stages have no
enable, so spare flops on free-running leaves can serve as their flops.

The design with spares (release 1.3) is frozen. Revision C's changes to the
RTL, the model and the bench are patches on top of revision B's, which make
applies to a copy.

Revision C's stripe, in each grade, is a metal-only ECO on release 1.3's
routed stripe. The change is mapped onto the stripe's spare cells, the
spares are connected and their tie connections cut, and every changed shape
is on a metal or via layer. The clock tree's cells, places and sinks stay,
since a spare flop is already a sink, and a used spare flop keeps its place
in its chain.

One stripe layout stands in four places in each top that uses it (the base
and the late change for the 1.06 GHz stripe, the grade's top for the other),
and the tops route their own M4 and M5 wires to the stripe's pins through
openings in its abstract. The ECO therefore routes only its own nets, with
every other net of the stripe held as it is, clock nets included, and with
the union of the tops' wires over every copy of the stripe, in the stripe's
coordinates, held as obstructions. Revision C's stripe abstract keeps the
wires' own shapes where the tops' wires run. An own check compares the clock
latency of every sink of the stripe with that of the start.

Timing closes with the base's limits and margins in both grades, with no new
exception. In metal alone a setup or hold miss can be mended only with spare
cells and wiring, and a miss that they cannot mend is listed, not waived.
Sign-off's ``frozen`` check keeps the base layers, placement, clock tree,
ports, pins, pin order and outline of release 1.3's routed stripe, with no
cell added, removed, moved or resized as its goals. Equivalence is proved
between the routed stripe and revision C's resynthesized RTL. The masks that
change and the spares used and left are recorded.

Revision C's three tops (base, late change and 1.15 GHz grade) take revision
B's front end and revision C's stripes. No top cell changes, and ``frozen``
starts from release 1.3's routed top. Their routing and LVS are checked
before sign-off.

Each configuration includes the locked limits of its revision A level.
There are seventeen in all:

=========  =============================  =============================  =============================
Level      Revision A                     Revision B                     Revision C
=========  =============================  =============================  =============================
stripe     ``vrt_stripe``,                revision A's                   ``vrt_stripe_c``,
           ``vrt_stripe_1150``                                           ``vrt_stripe_1150_c``
front end  ``vrt_proj``,                  ``vrt_proj_b``,                revision B's
           ``vrt_proj_1150``              ``vrt_proj_1150_b``
top        ``shuksan_vrt``,               ``shuksan_vrt_b``,             ``shuksan_vrt_c``,
           ``shuksan_vrt_eco``,           ``shuksan_vrt_eco_b``,         ``shuksan_vrt_eco_c``,
           ``shuksan_vrt_1150``           ``shuksan_vrt_1150_b``         ``shuksan_vrt_1150_c``
=========  =============================  =============================  =============================
