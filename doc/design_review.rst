Design review
=============

Every case below came from a reading of the plan (the requirements, and the
specification with its floorplan and clocking) and was worked through it
step by step as a concrete failing case. The fix of every case is part of
the specification (see Interface and Specification). The last column names
the test or run that covers the case. Bench runs are those of the top-level
testbench, and the models are described in Protocol models.

Before design work
------------------

Cases R1 to R8 came from a reading of the plan before any design work, and
the plan was changed for each.

=====  ============================================  ========  ============================================  ========================================
Case   Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ========================================
R1     Static scene: the previous and next field's   serious   The hit flag of the entry in stage W is       Bench run collide; the flag-forward
       records for one block reach a lane in                   forwarded into stage R with the word; word    assertion bound to the stripe lane in
       consecutive cycles. The second reads a clear            and entry matches are computed in stage I     the stripe unit bench; lane model.
       flag before the first sets it and wins                  and registered.
       unconditionally, so the result depends on
       arbitration order.
R2     Rows 130 to 134 wait for markers of source    serious   An end-of-field marker makes every remaining  Bench run fields; message model.
       rows that do not exist, so the last 600                 row final; rows -1 and 135 of a field have
       beats and out_last never come, and windows              no valid entries.
       mix two fields.
R3     One phase register for two streams that       serious   Each stream projects with its own field-      Bench run skew.
       stall apart: the lagging stream's last                  start phase.
       blocks are projected with the next field's
       phase.
R4     Core reset in mid-field while the sources     serious   After reset a stream discards words until a   Bench run core_reset.
       keep sending: later blocks are counted from             field start; an early field start closes the
       a wrong origin and rows never become final.             open field; blocks beyond the 32,400th are
                                                               discarded.
R5     Synchronous reset with ready still high at    serious   Valid and ready outputs fall one edge before  Bench assertion that no handshake
       the reset edge: a block is retired and lost.            the logic behind them is held in reset (see   completes in reset; runs core_reset and
                                                               also S2).                                     fabric_reset.
R6     With out_ready held low and then released, a  serious   Edge data for row r is sent only after the    Bench runs throttle and edges; edge-room
       stripe sends edge data for the next row over            collector has freed the stripe's beats of     assertions in the stripe unit bench;
       a neighbour's unused edge register.                     row r-1.                                      message model.
R7     Stripe side edges: the macro columns left 6   serious   Stripe about 60 x 129 um with the macro       Floorplan check script; stripe layout
       um for 134 edge pins on M4.                             columns from the south edge up, leaving 16    picture.
                                                               um of each side edge for the pins, now 82 a
                                                               side.
R8     A block with no valid neighbour was output    minor     Output as a filled block: depth 15,           Bench run pan.
       as all zeros, which reads as a legal nearest            confidence 0, zero vector.
       record.
=====  ============================================  ========  ============================================  ========================================

After the first RTL
-------------------

Cases S1 to S4 came from a later reading of the plan, made after the first
RTL had been written. The plan was changed for each of them too. The fixes
of S1 to S3 were also made in the RTL, and are checked by the tests that the
rows name. S4 needed no change to the RTL, only the way the port budgets are
counted and a measurement on the routed base. The changes to the RTL were
made before it was frozen (Specification, RTL freeze).

=====  ============================================  ========  ============================================  ========================================
Case   Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ========================================
S1     A core reset while the streams are one field  serious   Field-start words carry a field number        Bench run resync; message model.
       apart restarts them one field apart for                 modulo 16. After reset the stream with the
       good, and the stripes pair field N+2 with               older number discards until its next field
       N+1.                                                    start while the other holds, and the numbers
                                                               are compared again. The RTL's source
                                                               interfaces, the reference model and the
                                                               message model follow this rule.
S2     The asynchronous reset pin forces valid and   serious   Assertion is synchronized too. Valid and      Bench assertion on handshakes during
       ready low at an arbitrary time, so a                    ready outputs fall from a flop at the third   reset; runs core_reset and fabric_reset;
       neighbour that samples them with its own                edge after the pin falls, and the logic is    four-state check.
       port budget can go metastable or drop a                 held in reset from the fourth. Minimum pulse
       word.                                                   3 cycles. The reset controls in the RTL's
                                                               top carry this out.
S3     A lane that advances only when all its        serious   The req, upd and rd links use credits. Each   Bench workload: exactly 32,532 cycles a
       requests are taken cannot run at one block              receiver buffers 4 entries, which covers the  field.
       per cycle through registered partition ports            registered round trip, and an empty buffer
       (three cycles a block).                                 adds no cycle. In the RTL the crossbar
                                                               queues, the lanes' input buffers and the
                                                               collector's buffers are the receivers.
S4     The late change's output budgets leave less   see fix   Port budgets count from the mean clock        Measured on the signed-off base (run 204)
       time from the clock port than the base's,               arrival at the port registers, as sign-off    at SS from the mean clock arrival: out
       and the clock trees are frozen.                         measures them, so insertion delay is not      paths 351.9 ps against 443 ps; rr_out
                                                               charged to them. The flop-to-pin delay of     from stage 2 to the south-edge exit 266.0
                                                               both buses in the base must still fit the     ps on global routes with the exit moved,
                                                               late budgets, and is checked on the base.     282.0 ps after the change, against 590
                                                               Every level's constraints count the budgets   ps (run 300). The estimate of 420 to 490
                                                               this way.                                     ps from distance (run 105) was high.
=====  ============================================  ========  ============================================  ========================================

Reshaped floorplan
------------------

The floorplan was reshaped for the specification's outline of 1.9 to 2.1
(Floorplan, Stripe). A reading of the reshaped scripts, with a stripe
placed and routed from them and a top floorplan and grid built from its
abstract, worked the cases below through it. T1 to T3 failed and were
fixed. T4 to T8 were worked and hold.

=====  ============================================  ========  ============================================  ========================================
Case   Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ========================================
T1     Static drop at the top with the grid          serious   The M6 pattern is offset so that one supply   Top sign-off, ir (run 203); the drop of
       unchanged. Sign-off draws each stripe's                 pair straddles the stripes' centre line,      the levels added (make targets).
       50.6 mW at the middle of each M5 pin, and               where the partitions' current is drawn.
       the nearest M6 crossing stood 1.2 to 1.6 um             Pitch, widths and cuts are unchanged, so no
       away along the 0.12 um pin: 2.15% on VDD and            M6 track is lost over the stripes.
       2.56% on VSS against the top's 2.4%.
T2     The plan counted 245 north pins on the        minor     Corrected to 251. The span outside the flags  Floorplan check (pin sides and layers);
       stripe; it has 251 (415 ports less 82 on                and their halos has 916 M5 tracks, 779 clear  the stripe's placed layout (run 200).
       each side edge).                                        of the straps.
T3     Each crossbar fence also took in the stripe   minor     Only standard cells are taken as drivers.     The top's placed layout (run 202).
       below it, which drives ``upd_*_credit`` and
       matched the drivers of its ``upd_*`` pins.
T4     Bank and flag pins: every pin on one M4 edge  holds     Bank pins face each other across 32.2 um of   Floorplan check; the routed stripe
       facing its lane; stage R (SRAM data, forward            logic, the flag pins face their lanes from    (run 200).
       multiplexer, key compare, merge) in one                 above the columns. Stage R has +105.9 ps
       cycle.                                                  (flags) and +109.7 ps (banks) at SS.
T5     Edge pins (case R7): 82 a side on M4 above    holds     They stand between 85.26 and 93.04 um, two    Floorplan check; the routed stripe
       the columns.                                            tracks apart, in a strip of 632 tracks.       (run 200).
T6     Read-return bus and out pins at the top: 321  holds     Over a stripe 1,562 of 1,814 M6 tracks are    The top's routed layout (run 202).
       wires on M6 over the stripes, 323 and 321               free. The side edges give 503 pin slots in
       side pins, 131 ``out_*`` pins in the band.              the stripe span, the band 138.
T7     The late change's room: stage 2 in the        holds     Stage 2 starts at 231.69 um, east of 211.90   The late change's own sign-off.
       eastern third, buffers at the south end of              um. The blockage has room for 560 buffers.
       its channel, M7 tracks over stripe 3.                   The M7 reserve holds 360 tracks clear of
                                                               the straps for 321 wires, so the exit pins
                                                               stand one to a track.
T8     Outline and utilizations.                     holds     317.844 x 159.300 um, 50,633 um2, 1.995:1.    Top sign-off, goals (run 203); the
                                                               Stripe 53.2%, front end 57.7%. Channels       floorplan check.
                                                               9.97 to 10.02 um.
=====  ============================================  ========  ============================================  ========================================

Revision B
----------

The vector floor of revision B was read against the requirements and the
released interface, specification and front end RTL, and the cases B1 to B4
changed its plan before any work. Once the specification and the Interface
manual had their revision B sections, the changed plan was read again, with
the requirements and the released RTL only, by a reviewer who had no part in
it. That reading gave cases V1 to V5.

=====  ============================================  ========  ============================================  ========================================
Case   Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ========================================
B1     Revision A's random run puts configuration    serious   Revision B's model decodes floors, and        Revision B's bench: every revision A run
       words of random opcode before 1% of blocks,             revision A's runs go against it. Opcode 2 is  against that model; run ``floors``.
       about 20 of them opcode 2 a field and                   named a change at the port in the Interface
       stream. In revision B the last one sets                 manual and the Integration notes.
       random floors for the next field, and
       revision A's model keeps the records that
       are dropped.
B2     Decoded at the queue head only, a floor word  serious   Floor words act in the stream's word order:   Revision B's bench, parts of run
       sent between a core reset and the field                 at the capture register while seeking, at     ``floors``: a floor word while seeking,
       start is dropped at the capture register,               the queue head while running. A field's       in the first cycle after the reset, and
       and field 0 runs at floor 0. Decoded at                 floors load with its phase.                   behind a start word that waits on a
       capture only, a floor word meant for field                                                            stalled lane.
       n+2 is taken while field n+1's start word
       waits in the queue, and sets field n+1.
B3     Revision B written into the RTL changes the   serious   The frozen design's RTL, bench, model and     The front end's sign-off runs, each
       front end's checksum, so make rebuilds the              scripts stay. Revision B is a patch applied   with a [frozen] table from release 1.1's
       front end and every top from scratch, and               to a copy, and its front end and tops are     layout (at the tops, which did not
       nothing holds pins, trees and outline.                  ECO steps on the routed databases.            change, that check cannot run: the ECO
                                                                                                             budget check); the rebuilt revision A
                                                                                                             layouts byte-identical to runs 200, 204,
                                                                                                             300 and 401.
B4     Compares in the lane beside the range tests   minor     The compares are made in ``vrt_src_if``, and  The ECO budget check of each grade.
       need the floors in the item and step                    each item carries two keep flags.
       registers, 128 flops and about 256 cells,
       against 349 cells of budget.
V1     A new flop on the leaf net of the nearest     serious   Each new flop joins a leaf of a flop with     Sign-off's equivalence, which compares
       flop may land behind a queue entry's clock              the same clock path. The floor registers      every register's clock; the ECO budget
       gate, and then loads only when that entry               load through multiplexers, so they join       check's leaf count.
       is written.                                             ungated leaves.
V2     Markers are items too, and their keep flags   minor     A marker is kept whatever its flags           Run ``floors``, whose fields end with
       come from whatever stands at the queue                  (``step_mark`` in the keep term), and the     floors above 0, by their last block and
       head. Read as an AND with the flag, a marker            specification says so.                        by an early field start.
       could be dropped and the readout would wait
       for good.
V3     The ECO budget counted 5% of 6,967 cells,     minor     The count is that of the routed front end     The ECO budget check of each grade.
       the placed size of an earlier run, and gave             that the ECO starts from: 349 of 6,996 at
       no figure for the 1.15 GHz grade.                       1.06 GHz and 359 of 7,186 at 1.15 GHz.
V4     A field with a floor word takes 32,533        minor     The Interface manual says that every other    No run counts the cycles of a field with
       cycles, not the 32,532 that the Interface               configuration word adds one cycle of its      a floor word; run ``workload``, whose
       manual gave.                                            stream.                                       streams send none, keeps its 32,532.
V5     The outcome of a floor word taken while a     minor     The outcome is the first field that the       Part of run ``floors``: the next stream
       stream discards after a field-number                    stream opens after the word. The Source       seeks again after a field-number
       mismatch named the next field-start word,               streams section points to the floor rules.    mismatch, takes a floor word, and its
       which a second mismatch discards.                                                                     next field has that word's floors.
=====  ============================================  ========  ============================================  ========================================

The first ECO on the front end showed a case that neither reading had: the
compare at the queue head needs the head's 16 confidence bits, which revision
A never forms on their own, since synthesis merged the queue's read
multiplexer into the item register's load. The first patch copied 348 cells
beside 72 flops, over the budget. The compares therefore read the item
register. A block item leaves the item register before its field can close,
because the close and the end-of-field marker both wait for the register to
be free, so the field floors stand still while a block item waits there. The
four item-stage keep flops went with it, and the patch came to 288 changed
cells (run 500).

The floor tests of revision B's bench share one run, ``floors``, because
sign-off takes at most 12 runs of a bench and the front end's list holds
revision A's 11. Each of its episodes also runs alone
(``+test=floor_seek`` and so on): ``floor_zero``, ``floor_max``,
``floor_random``, ``floor_mid``, ``floor_last``, ``floor_seek``,
``floor_queued``, ``floor_first_cycle``, ``floor_core_reset``,
``floor_fabric_reset`` and ``floor_skew``.

Spare cells and revision C
--------------------------

The spare cells of release 1.3 and revision C were read against the
requirements and the released design by a reviewer who had no part in
their plan, and the cases C1 to C8 changed that plan before any work.

=====  ============================================  ========  ============================================  ========================================
Case   Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  ========================================
C1     Revision C joins spares to the ``rd_data``    serious   The ECO routes only its own nets, with every  Sign-off's ``routing`` and ``lvs`` of
       flops near the stripe's north-edge M5 pins,             other stripe net held and the union of the    ``shuksan_vrt_c``, ``shuksan_vrt_eco_c``
       where the tops reach those pins with their              tops' wires over every copy of the stripe     and ``shuksan_vrt_1150_c``; ``frozen``
       own M4 and M5 wires, and one stripe layout              held as obstructions. The abstract keeps the  of ``vrt_stripe_c`` and
       stands in four places in each top. In                   wires' own shapes, and the tops' routing and  ``vrt_stripe_1150_c``.
       revision B's front-end ECO a new wire                   LVS are checked before sign-off.
       crossed a top's wire and the tops failed
       LVS, and a bloated abstract gave 618 shorts
       at the top (run 500). The plan let the new
       wires go anywhere.
C2     Revision B's patch script takes every         serious   Every spare's name begins with ``spare_``,    ``make vrt_proj_b`` in both grades on
       ``SDF*`` cell for a register and stops when             and every register match and anchor leaves    the spare base, with the same edits as
       a routed register is missing from the new               spares out. Revision B's ECO is seen to make  on release 1.2; ``revision_b-equiv`` and
       synthesized netlist. The spare scan flops               the same edits on the spare base as on        the budget of ``make
       of the routed front end are in no                       release 1.2 (68 flops).                       revision_b-owncheck``.
       synthesized netlist, so ``make vrt_proj_b``
       stops in both grades and no top of revision
       B or C can be built.
C3     The late change's exit buffers fill the       minor     The 15 um rule is measured on each base       The spare check of ``shuksan_vrt_eco``,
       room below read-return stage 2 from y = 0.54            layout. The late change adds one island in    ``shuksan_vrt_eco_b`` and
       um, a placement blockage in the base with no            that room within its cell budget and records  ``shuksan_vrt_eco_c``.
       island. A buffer at (232.2, 0.54) stands                its own distance.
       about 31 um from the nearest island.
C4     The front end's spares take about 11 um2,     minor     Revision B's budget and placed-utilization    ``make revision_b-area-trials`` and
       0.7 points of utilization, so revision B's              trials are counted again on the spare base.   ``revision_b-area-trials-1150`` on the
       placed utilization goes to about 76.9% and                                                            spare base; the utilization row of
       77.9%, and its pending figures and bounds                                                             ``signoff/pending``.
       no longer hold.
C5     Spares are tied and serve no function, but    minor     Spares are ECO provisions, as taps, fill and  The own targets check, with the counts
       would add about 1.5% to the cell counts                 decap are: counted and reported apart, never  and the SLVT share with and without
       that are held against the size estimate.                toward the size estimate. Cell counts and     spares; Specification, Sizes and Spare
                                                               the SLVT share are given with and without     cells.
                                                               them.
C6     With floors of 0, a stored record of depth    minor     The Interface manual and the Integration      Interface, Output; revision C's bench,
       15, confidence 3 and ``src`` 0 and a fill               notes state when fills can be told apart: a   which checks every fill against the
       with three valid neighbours give the same               previous-stream floor of 9 or more.           model.
       output record. Under revision B a floor of
       1 or more made fills the only records of
       confidence 0.
C7     The router also moves neighbouring nets and   minor     Every net but the ECO's own is held while it  The own latency check of
       clock trunks, and sign-off's ``clock_tree``             routes, and an own check compares the clock   ``vrt_stripe_c`` and
       item compares cells, places and sinks only,             latency of every sink with the start's.       ``vrt_stripe_1150_c``; sign-off's
       so a rerouted clock trunk passes while the                                                            ``slack``.
       latencies move, against a hold slack of
       +11.4 ps in the 1.15 GHz grade's stripe.
C8     On a level laid out again, no ``frozen``      minor     An own check compares each level laid out     That check on every level of both
       item holds the macro places or the supply               again with release 1.2's DEF: outline,        grades. It passes on the partitions and
       grid, and ``placement`` counts every moved              partition outlines and places, macros, pins   fails on the tops' supply grid (C10).
       cell, so nothing checked that they stay as              and pin order, supply shapes.
       in release 1.2.
C9     The late change's island held two spare scan  serious   The late change's island holds gates and      The spare check of ``shuksan_vrt_eco``;
       flops in the room below read-return stage 2,            ties alone (12 cells). The frozen exception   sign-off's ``frozen`` of
       where the frozen top's clock tree has no                is back to ``rr_out_*`` alone, and the spare  ``shuksan_vrt_eco``, ``_b`` and ``_c``.
       leaf and the chains no place: they became               check accepts a gates-only island beyond the
       new sinks of a frozen tree and new chain                grid.
       places of a frozen layout.
C10    The tops' supply grid, read from the routed   serious   Not fixed. The difference is there at the     The floorplan check of ``shuksan_vrt``
       DEFs, differs from release 1.2's at 75                  grid stage already and follows the            and ``shuksan_vrt_1150`` (fails on 8
       (base) and 112 (grade) shape ends on M2 to              partitions' new routing; outline, places,     supply items); pending row
       M5 within 2.7 um of the partition outlines,             pins, M6 and M7 and the supply pins are as    ``release_1_2_supply_grid``.
       where the top's grid stops at the                       in release 1.2. Listed in
       partitions' routing-derived abstracts.                  ``signoff/pending``.
C11    The front end's spares push revision B's      minor     The budget and trials are counted on the      ``make revision_b-area-trials`` in both
       placed utilization further above the 75%                spare base, spares left out of the budget's   grades; pending row
       ceiling.                                                base; no change within the budget meets 75%,  ``revision_b_placed_utilization``.
                                                               so the pending row gives the new figures and
                                                               bound.
C12    The Specification said that every script      minor     The Specification says that the scripts       Specification, Spare cells.
       leaves spares out, while revision C uses 28             leave unused spares out, and that a spare
       of them.                                                that revision C uses is named in its mapping
                                                               file.
C13    The top's ``fab_clk`` domain has no spare     minor     Not fixed: a change in the fabric-clock       None; listed in the README.
       flop, and 14 leaves of the top's ``clk``                domain would need a new cell. Listed as an
       tree drive spare flops alone.                           open weakness.
C14    The Interface manual did not say what a fill  minor     The Interface manual says that a fill with    Interface, Output; revision C's bench
       of confidence 0 carries in revision C.                  no valid neighbour carries the zero vector    (``counts`` run).
                                                               and confidence 0.
C15    No hand-off views were made for revision C's  minor     ``make handoff-revision_c`` writes revision   ``make handoff-revision_c`` and
       levels.                                                 C's views for the base, the late change and   ``handoff-revision_c-1150``.
                                                               the 1.15 GHz grade.
=====  ============================================  ========  ============================================  ========================================

Cases C9 to C15 come from a second reading, by a reviewer who had no part
in the work, of the built spare cells, revisions B and C on them and their
documents, given the requirements and the changed plan first.

The first reading also worked these cases and found them to hold:

* the spare counts and their area;
* revision C's five flops (the count's parity at the median's first stage
  and the count at its output stage, since the registered rank target gives
  the rest) and about 25 to 30 gates, against at least 24 spare flops in a
  stripe;
* spare flops on free-running leaves for the median's stages, which have no
  enable, and ``rd_data``, which loads only with a valid median output;
* field and stripe edges, which are masked before the count;
* ``frozen`` with zero-cell goals for a metal-only change, and the seventeen
  configurations.
