Interface
=========

This manual gives what is seen at the ports of Shuksan-VRT and of its
partitions, cycle by cycle, fully enough to write a testbench from. The
package ``vrt_pkg`` holds every size named here.

Conventions
-----------

Every port is sampled at the rising edge of its clock. A valid/ready
transfer completes at an edge where both are 1. A source may lower valid or
change its word at an edge where no transfer completes. A credit link has no
ready. The sender holds one credit for each free entry of the receiver's
buffer, spends one with each transfer, and gets it back from a one-cycle
pulse on the credit wire when the receiver frees that entry. After reset
every sender holds as many credits as the receiver has entries.

Record and block formats
------------------------

A layer record is 32 bits. The same record is used on input, in the band
memory and on the output.

======  =========  ==========================================================
Bits    Field      Meaning
======  =========  ==========================================================
9:0     ``vx``     horizontal vector, two's complement, quarter pixels
18:10   ``vy``     vertical vector, two's complement, quarter pixels
22:19   ``depth``  depth rank, 0 is nearest
30:23   ``conf``   confidence, 255 is highest
31      ``src``    ignored on input; stored and output as 0 for a vector from
                   the previous field and 1 for one from the next field
======  =========  ==========================================================

A source block is 64 bits, the foreground record in bits 31:0 and the
background record in bits 63:32. An output block has the same layout. An
output beat holds two blocks of one stripe, the even column in bits 63:0.

Configuration words
-------------------

A word with ``src_*_cfg`` at 1 is a configuration word. Bits 63:60 hold its
opcode. Opcode 1 is the field start. In revision B opcode 2 is the floor
word (see Vector floor). Every other opcode is taken and ignored.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
63:60    opcode         1 for a field start
11:8     field number   counts fields modulo 16, the same on both streams
5:0      ``k``          interpolation phase, the field lies at ``k/64``
=======  =============  ===================================================

=======  =============  ===================================================
Bits     Field          Meaning (floor word, opcode 2, revision B)
=======  =============  ===================================================
63:60    opcode         2
15:8     ``floor_bg``   background floor
7:0      ``floor_fg``   foreground floor
=======  =============  ===================================================

The other bits of a configuration word are ignored.

Top-level ports
---------------

============================  =====  ========  ==============================
Port                          Dir    Clock     Description
============================  =====  ========  ==============================
``clk``                       in               core clock, 943 ps
``fab_clk``                   in               fabric clock, 1250 ps
``rst_n``                     in     async     core reset, active low
``fab_rst_n``                 in     async     fabric reset, active low
``src_prev_valid``            in     clk       previous field stream
``src_prev_cfg``              in     clk       word is a configuration word
``src_prev_data[63:0]``       in     clk       source block or configuration
``src_prev_ready``            out    clk       stream handshake
``src_next_*``                both   clk       next field stream, as above
``out_valid``                 out    clk       output stream
``out_last``                  out    clk       last beat of a field
``out_data[127:0]``           out    clk       two blocks of one stripe
``out_ready``                 in     clk       output handshake
``rr_in_valid``               in     fab_clk   read-return word present
``rr_in_data[319:0]``         in     fab_clk   read-return word
``rr_out_valid``              out    fab_clk   read-return word present
``rr_out_data[319:0]``        out    fab_clk   read-return word
``scan_en``                   in               scan shift enable
``test_mode``                 in               1 in scan; reaches no logic
``scan_in[23:0]``             in               scan chain inputs
``scan_out[23:0]``            out              scan chain outputs
============================  =====  ========  ==============================

Source streams
--------------

Each stream is a valid/ready interface. ``src_*_ready`` comes from a
register, so the source can hold ``valid`` and ``data`` until a transfer
completes. Blocks arrive in stripe-interleaved order. Within each row, for
each column in the stripe from 0 to 59, the stripes follow from 0 to 3, so
block ``n`` of a field is row ``n / 240``, stripe ``n mod 4`` and column
``60 * (n mod 4) + (n mod 240) / 4``.

A field on one stream is a field-start word followed by 32,400 blocks. Each
stream projects its blocks with the phase of its own last field-start word,
so the two streams may be at different fields for a while. A field-start
word that arrives before the 32,400th block closes the open field, and the
blocks that it did not get are empty. Blocks beyond the 32,400th are taken
and discarded until the next field-start word. Either way a closed field is
completed and output whole.

After a core reset each stream takes and discards every word until it takes
a field-start word. In revision B a floor word taken there still sets the
stream's floors (see Vector floor). It then holds its ready low until the other stream has
also taken one. If the two field numbers are equal, both streams run. If they
differ, the stream with the older number takes and discards words again
until it takes its next field-start word, while the other stream keeps its
ready low, and the two numbers are compared again. A number is older when the
other is 1 to 7 ahead of it, modulo 16. At a difference of 8 the previous
stream counts as the older. Once both streams run, field numbers are not
compared again.

While a stream discards, after reset or again after a field-number
mismatch, its ready is high every other cycle. After a mismatch it first
rises at the third edge after the edge that takes the second field-start
word. A stream whose row start or field opening waits for the band (see
Rows, markers and the band) may take up to five more words, into its
capture register and its four-word buffer, before its ready falls.

A stream also stalls at the start of a source row that could target a band
row that the stripes still hold (see Rows, markers and the band).

Projection
----------

For a block at column ``col`` and row ``row`` of the field with phase ``k``,
each layer's target block is

* from the previous field: ``col_t = floor((4096 * col + 2048 + k * vx) / 4096)``
  and ``row_t = floor((4096 * row + 2048 + k * vy) / 4096)``;
* from the next field: the same with ``-(64 - k)`` in place of ``k``.

All arithmetic is exact on integers. A target outside columns 0 to 239 or
rows 0 to 134 is dropped. Otherwise the record, with ``src`` set, is offered
to the target block.

Vector floor
------------

Revision B drops unreliable records before projection, so that a block
reached only by them is filled from its neighbours like any other empty
block. Revision A ignores opcode 2, so a source that sent opcode 2 words to
revision A sets floors in revision B. With every floor at 0 the two
revisions give the same output. Revision C keeps revision B's floor
unchanged.

Each stream has a pending floor and a field floor for each layer. A floor
word sets the pending floors of its stream when the stream takes it, in the
stream's word order, whatever the stream is doing: running, discarding
after a core reset, discarding again after a field-number mismatch, or
discarding blocks past the 32,400th. Each field-start word that a stream
takes copies its pending floors into the field floors of the field that it
opens. The blocks of a field are therefore projected with the floors of the
last floor word ahead of that field's start word on its stream, or 0 if
there is none since the core reset ended.

A record whose ``conf`` is below its layer's field floor is not offered. It
is dropped as a target outside the field is dropped, and it counts for
nothing in the output, neither as a stored record nor as a valid neighbour.
A record whose ``conf`` equals its floor is offered. Markers are never
dropped. A floor word takes one cycle of its stream, as an ignored
configuration word does, and changes no latency.

The core reset sets every floor of both streams, pending and field, to 0.
The fabric reset leaves them.

===============================================  ============================
Case                                             Outcome
===============================================  ============================
Floor word in mid-field                          Acts from the stream's next
                                                 field.
Floor word after a field-start word that still   Acts from the field after
waits in the stream's buffer behind a stalled    the one that the waiting
lane                                             word opens.
Two floor words ahead of one field-start word    The last one sets the floors.
Floor word between a core reset and the first    Sets the floors of the first
field-start word, including one taken in the     field.
first cycle that the stream accepts a word
Floor word taken while the stream discards       Sets the floors of the
after a field-number mismatch                    first field that the stream
                                                 opens after it, unless a
                                                 later floor word comes
                                                 first.
Core reset with floors set                       Floors return to 0; a floor
                                                 word taken before the reset
                                                 is lost.
Fabric reset with floors set                     Floors stay.
The two streams at different fields with         Each record is judged by the
different floors                                 field floors of its own
                                                 stream and field.
===============================================  ============================

Whether a record is offered depends only on its own stream and field, so
the final content of a block still does not depend on how the streams
interleave.

Priority
--------

A record offered to a block whose hit flag is clear is stored and the flag
is set. Otherwise the new record replaces the stored one only if its depth is
smaller, or the depths are equal and its confidence is higher, or both are
equal and the new record has ``src`` 0 while the stored one has ``src`` 1.
This is a strict order on the 13-bit key ``{15 - depth, conf, 1 - src}``, so
the final content of a block does not depend on how the two streams
interleave. Equal keys can only come from one stream, and the earlier one
stays.

Output
------

Each field gives 16,200 beats. They come by row from 0 to 134, within a row
by column pair from 0 to 29, and within a pair by stripe from 0 to 3. The beat
for row ``r``, pair ``p`` and stripe ``s`` holds columns ``60s + 2p`` and
``60s + 2p + 1``. ``out_last`` is 1 on the last beat of each field (row 134,
pair 29, stripe 3) and 0 on every other beat. ``out_valid``, ``out_last`` and
``out_data`` hold while ``out_valid`` is 1 and ``out_ready`` is 0.

For each layer, a block whose hit flag is set gives its stored record. Any
other block is filled:

* its ``vx`` and ``vy`` are the lower medians, taken separately, of the
  ``vx`` and ``vy`` of its valid neighbours, that is the blocks of the 3x3
  window around it that lie inside the field and have their hit flag set of
  that layer;
* the lower median of ``n`` values is the value at position ``(n - 1) / 2``,
  rounded down and counted from 0, after sorting them as signed numbers;
* its depth is 15 and its ``src`` 0;
* its confidence is 0 in revisions A and B, and in revision C the number of
  its valid neighbours, 1 to 8;
* a block with no valid neighbour gets a zero vector, depth 15, confidence 0
  and ``src`` 0, in every revision.

A fill with ``n`` valid neighbours therefore gives the same 32 bits as a
stored record with the same vector, depth 15, confidence ``n`` and ``src``
0. A stored record with ``src`` 0 comes from the previous-field stream, so
its confidence is at least that stream's field floor of its layer for the
field being output (Vector floor), and the next stream's floors play no
part. A record whose depth is not 15 or whose ``src`` is 1 is always a
stored record. For a record of depth 15 and ``src`` 0, with ``f`` the
previous stream's field floor of its layer:

========  ==========  =========================================================
Revision  ``f``       Record of depth 15 and ``src`` 0
========  ==========  =========================================================
A         none        a stored record if its confidence is 1 or more; with a
                      confidence of 0 it may be a fill or a stored record
B         0           as in revision A
B         1 to 255    a fill if its confidence is 0, a stored record otherwise
C         0           a stored record if its confidence is 9 or more; with a
                      confidence of 0 to 8 it may be a fill or a stored record
C         1 to 8      a fill if its confidence is below ``f``, a stored record
                      if it is 9 or more; with a confidence from ``f`` to 8 it
                      may be either
C         9 to 255    a fill if its confidence is 0 to 8, a stored record
                      otherwise
========  ==========  =========================================================

Under revision C a fill with confidence 0 always carries the zero vector,
so a record of depth 15, ``src`` 0 and confidence 0 whose vector is not zero
is a stored record in each of revision C's rows above.

Under revision B a floor of 1 or more therefore keeps fills apart from
stored records by the record alone, and under revision C only a floor of 9
or more does. A floor is 8 bits, so every such floor can be set.

Throughput
----------

At two lanes each stream takes one word a cycle while its lane is free. A
lane spends one cycle on each marker, and a stream of a whole field sends 131
of them (130 row markers, for the rows whose end raises ``F``, and one at the
field's end). With both streams and the output never stalling, a field takes
exactly 32,532 cycles in steady state, counted between the field-start words
that a stream takes, while every stripe lane keeps up with its requests, as
with zero, uniform or natural motion: its field-start word, 32,400 blocks and
131 marker cycles. Every other configuration word, a floor word of revision
B included, adds one cycle of its stream.

A request waits for a write of its bank and a readout read waits for the
requests (Where requests meet), so content that aims many requests at one
bank of one stripe takes longer. In run 605 random records took 32,746 to
33,251 cycles, motion that converges on one stripe from both its neighbours
36,573, records that all land in bank 0 of their stripe 51,834, and such
records that also converge on one stripe up to 59,389. These are measured
cases, not a bound. Beats follow as rows become final, and no output cycle
is stated beyond that.

At one lane the lane serves the two streams in turn, so a field takes 65,062
cycles under the same condition, the 32,400 blocks and 131 markers of each
stream, and 65,116 to 65,121 with random records in run 605. A
configuration word takes a cycle of its stream while the lane serves the
other stream, so it adds none to the field while the other stream keeps the
lane busy.

Read return
-----------

The read-return pipeline drives each word that it takes from ``rr_in_*`` on
``rr_out_*`` from the next ``fab_clk`` edge, with ``rr_out_valid`` at 1 for
one cycle, in order, and adds no word. ``rr_out_data`` is loaded only with a
valid word and holds its last value while ``rr_out_valid`` is 0.

Resets
------

Each domain has its own reset pin, synchronized in two stages, and the
synchronized reset acts in two steps. At the third clock edge after the pin
falls the domain's valid and ready outputs fall, and from the fourth edge its
logic is held in reset, in the top and in every partition alike (the top
drives each partition's ``rst`` from a flop and delays its own reset by one
flop to match). Release takes the same path, so every flop of a domain leaves
reset at the same edge. A pulse on a reset pin must last at
least 3 cycles of its clock.

========================  ======================================================
Reset                     What it does
========================  ======================================================
core (``rst_n``)          ``src_prev_ready``, ``src_next_ready`` and
                          ``out_valid`` fall at the third ``clk`` edge after
                          the pin falls, before the logic resets. Every queue
                          empties, the band's hit flags are cleared in 16
                          cycles after release, and both ready outputs stay low
                          until that is done. They rise at the 21st ``clk``
                          edge after the pin rises. The streams then
                          resynchronize as described under Source streams. The
                          read-return pipeline is not disturbed.
fabric (``fab_rst_n``)    ``rr_out_valid`` falls at the third ``fab_clk`` edge
                          after the pin falls. ``rr_in_*`` is ignored up to the
                          fourth ``fab_clk`` edge after the pin rises, and a
                          word taken at the fifth edge or later is driven on
                          ``rr_out_*`` from the next edge, as under Read
                          return. The core is not disturbed.
========================  ======================================================

The reset pins act through their synchronizers in every mode, and
``test_mode`` does not change what they do. ``scan_en`` at 1 shifts every
chain and opens every clock gate.

Partition ports
---------------

Every partition port is driven by a flop and captured by a flop, except the
static ties and scan. Each partition gets the synchronized core reset as
``rst`` (active high), captures it in one flop and resets from that.

Front end (``vrt_proj``), with ``REQ_PORTS = 2 * PROJ_LANES`` request ports.
Port ``i`` carries layer ``i mod 2`` (0 foreground, 1 background) of lane
``i / 2``. Each lane port has four credit counters, one for each stripe, and
sends a request only with a credit of its target stripe and a marker only
with a credit of all four.

===============================  =====  =======================================
Port                             Dir    Description
===============================  =====  =======================================
``clk``, ``rst``                 in     core clock, synchronized reset
``src_prev_*``, ``src_next_*``   both   source streams, as at the top
``req_valid[REQ_PORTS-1:0]``     out    request or marker present
``req_mark[REQ_PORTS-1:0]``      out    1 for a marker, 0 for a request
``req_stripe[2*REQ_PORTS-1:0]``  out    target stripe (requests)
``req_col[6*REQ_PORTS-1:0]``     out    target column in the stripe (requests)
``req_row[8*REQ_PORTS-1:0]``     out    absolute target row, or final row ``F``
``req_rec[32*REQ_PORTS-1:0]``    out    record with ``src``; a marker's ``src``
                                        is bit 31 and the rest is 0
``req_credit[4*REQ_PORTS-1:0]``  in     credit of port ``i`` and stripe ``s``
                                        at bit ``4i + s``
``rel_row[7:0]``                 in     oldest absolute row that a stripe holds
``scan_en``                      in     scan shift enable
``test_mode``                    in     1 in scan; reaches no logic
``scan_in[3:0]``, ``scan_out``   both   four chains
===============================  =====  =======================================

Stripe (``vrt_stripe``). ``upd_bg_*`` is ``upd_fg_*`` for the background.
``edge_e_*`` is ``edge_w_*`` for the east side.

=========================  =====  =============================================
Port                       Dir    Description
=========================  =====  =============================================
``clk``, ``rst``           in     core clock, synchronized reset
``upd_fg_valid``           in     request or marker present
``upd_fg_mark``            in     1 for a marker
``upd_fg_col[5:0]``        in     column in the stripe
``upd_fg_row[7:0]``        in     absolute row, or a marker's final row ``F``
``upd_fg_rec[31:0]``       in     record; a marker's source in bit 31
``upd_fg_credit``          out    one entry of the lane's input buffer freed
``rd_valid``               out    readout beat present
``rd_last``                out    last beat of a field
``rd_data[127:0]``         out    two blocks, the even column in 63:0
``rd_credit``              in     one entry of the collector's buffer freed
``edge_w_out_valid``       out    edge transfer to the west neighbour
``edge_w_out_data[39:0]``  out    column 0 vectors and hit flags
``edge_w_in_valid``        in     edge transfer from the west neighbour
``edge_w_in_data[39:0]``   in     its column 59 vectors and hit flags
``has_west``               in     static: a neighbour exists on the west
``has_east``               in     static: a neighbour exists on the east
``rel_row[7:0]``           out    oldest absolute row that the stripe holds
``scan_en``                in     scan shift enable
``test_mode``              in     1 in scan; reaches no logic
``scan_in[3:0]``,          both   four chains
``scan_out[3:0]``
=========================  =====  =============================================

An edge transfer carries, for each layer, the ``vx`` and ``vy`` of one entry
and its hit flag. The foreground ``vx``, ``vy`` and hit flag are in bits 9:0,
18:10 and 19, and the background ones in bits 29:20, 38:30 and 39. Both
vectors of a layer are sent as 0 when its hit flag is clear.

Buffer depths: 4 entries for each request port and stripe in the crossbar,
4 for each stripe lane's input, and 4 for each stripe in the collector.

Rows, markers and the band
--------------------------

Rows are numbered continuously across fields, modulo 256, starting at 0
after a core reset. Each field takes 135 numbers, so a field whose first row
is ``B`` has its last at ``B + 134`` and the next field starts at ``B +
135``, whether or not a field ended early. Row ``a`` lies in band row ``a mod
16``. Row numbers are compared modulo 256, as signed differences unless a
rule below says otherwise.

Each stream keeps a final row ``F``, -1 after reset. When a stream takes
the last block of source row ``s`` of a field that goes on, it sets ``F``
to the larger of ``F`` and ``s - 4``. When it ends a field, by its 32,400th
block or by an early field start, it sets ``F`` to ``B + 134``. Each change of ``F`` is sent
as a marker on every request port of the lane that projects the stream, to
all four stripes, behind every request of that stream. A stripe lane records
``F`` for each source as markers leave its write stage, so every request
ahead of a marker has been written by then.

A stripe reads out row ``a`` once ``F`` of both sources at both of its lanes
is at least ``a + 1``, or at least ``a`` if ``a`` is the last row of its field. In this comparison the difference
between ``F`` and the row is taken modulo 256 in the range -2 to 253, because
``F`` is never more than two rows behind a row that the readout waits for,
and early field ends can put it up to 145 rows ahead. The front end's
larger of ``F`` and ``s - 4`` is an ordinary signed comparison modulo 256.
Before it sends row ``a`` it sends its own columns 0 and 59 of rows ``a - 1``,
``a`` and ``a + 1`` to the west and east neighbours, three transfers to each
side in that order, and it does so only once the collector has freed the
entries that held the stripe's beats of row ``a - 1``. Rows -1 and 135 of a
field, and columns outside the field, count as having no hit flag. When row
``a`` is done the stripe clears the hit flags of row ``a - 1`` and raises
``rel_row`` to ``a``. After reset ``rel_row`` is 255.

A stream starts source row ``s`` only if ``s + 4 - rel_row``, taken modulo
256 as an unsigned number, is at most 15, with ``rel_row`` the minimum over
the four stripes. A field-start word closes the open field at once, but the
new field opens, and the stream handles its next word, only once the new
field's first row passes the same test. Without that, a field with no blocks
would raise ``F`` by a further 135 rows before the readout had passed the
rows of the field before it. The difference is never negative, because no stripe
releases a row that a stream can still target, and it can reach 140 when a
field starts early while the band still holds rows of the closed field.

Where requests meet
-------------------

=======================================  ======================================
Case                                     Outcome
=======================================  ======================================
Records from both streams for one block  The priority order decides; the result
                                         is the same in every arrival order.
Two records of one stream with equal     The earlier one stays.
keys for one block
Consecutive requests to one word, or to  Each sees the previous one's write:
both halves of one word                  the word in the write stage is
                                         forwarded, with its hit flag.
A request and a write of the same bank   The request waits one cycle.
A request and a readout read of the      The request goes first.
same bank or flag macro
A stripe's write and clear of one flag   The write goes first; the clear waits.
macro
Band rows reused across fields           A row is cleared before any request
                                         of a later row can reach its band
                                         row, by the ``rel_row`` stall.
Edge exchange and the collector          Each stripe holds one row of edge
                                         entries per side; the send rule
                                         above keeps it from being overwritten.
Markers and requests of one stream to    Kept in stream order.
one stripe lane
Requests of different streams to one     Order free.
stripe lane
Latency                                  Request to written entry: 6 cycles
                                         without contention.
=======================================  ======================================
