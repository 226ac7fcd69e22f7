Protocol models
===============

The ordering and replay rules of the band update are checked by two Murphi
models in ``model/murphi``, which the explicit-state model checker Rumur
(Debian package ``rumur``) turns into C verifiers. ``messages.m`` follows the
messages between the sources, the front end, the crossbar, the stripe lanes,
the readout and the collector. ``lane.m`` follows one stripe lane's pipeline
cycle by cycle. ``make model`` builds and runs both outside CI, in
``build/model``, compiling the verifiers with ``-O2 -mcx16`` and running them
with 4 threads. The target fails when a verifier reports an error or a
deadlock, or runs past 300 s, and leaves the trace in ``NAME.log.failed``.

===========================  =================================  ==========  =====  ========
Model                        Sources                            States      Time   Result
===========================  =================================  ==========  =====  ========
messages                     early and empty field starts       8,108,272   103 s  no error
lane                                                            960,000     22 s   no error
===========================  =================================  ==========  =====  ========

The message model also runs with ``EMPTY_FIELDS`` false (no field start
directly behind another) and with ``SHORT_FIELDS`` false (whole fields and
longer ones only); both pass. State counts are those of runs with 4 threads.

Message model
-------------

The model holds two sources with their front-end streams, one crossbar queue
for each source and stripe, two stripes with one lane each that records the
final row ``F`` of each source, each stripe's readout with its west and east
edge registers, and the collector. A request or marker carries only its row
number. Each stripe produces two beats a row. The first uses the west edge
register and the last the east one, and each waits until its register holds
the row being read. The collector takes beats in strict rotation and returns
a credit for each entry it frees.

The model starts in every state that a core reset leaves: an empty core, each
source anywhere in its field, and any two field numbers. Resets in
mid-traffic are covered by these start states rather than by a reset rule,
because a reset rule would let every state reach the drained state and hide a
deadlock. The sources may send long fields (blocks beyond the last), and with
``SHORT_FIELDS`` short ones (a field start before the last block). With
``EMPTY_FIELDS`` a field start may also follow another with no block between
them.

The rules are those of the Interface manual (sections Source streams and
Rows, markers and the band). A field start closes an open field at once with
``F = B + ROWS - 1``. The readout compares ``F`` with the row it needs
modulo the row numbering in the range -2 to ``MODULUS - 3``. The row-start
stall compares ``s + REACH - rel_row`` modulo the row numbering as an
unsigned number. After reset the stream with the older field number discards
until its next field start of any number while the other holds, and the
numbers are compared again.

The model is scaled down so that the relations between the sizes hold as in
the design:

=================================== ====================== ====================
Quantity                            Design                 Model
=================================== ====================== ====================
rows of a field                     135                    12
row numbering                       modulo 256             modulo 18
band rows                           16                     6
target reach in rows                4                      1
row-start stall                     ``s + 4 - rel_row``    ``s + 1 - rel_row``
                                    at most 15             at most 5
``F`` against the row needed        -2 to 253              -2 to 15
stripes                             4                      2
beats per stripe and row            30                     2
collector entries per stripe        4                      1
crossbar entries per source, stripe 4                      1
source blocks per source row        240                    1
layers                              2                      1
field numbers                       modulo 16              modulo 16
=================================== ====================== ====================

In lock step the readout lags the input by ``2 * reach + 2`` rows, so the band
needs ``2 * reach + 3`` rows to avoid stalling (11 of 16 in the design, 5 of 6
in the model). The band is less than half the row numbering, and a field is
longer than half of it (16 < 128 < 135 < 256, 6 < 9 < 12 < 18). A field fits
in the range of ``F`` ahead of the row needed (135 < 253, 12 < 15). The
collector holds fewer beats than a stripe row has.

Row numbers are kept modulo 72 in the model, six fields and four times the
scaled numbering, and the checks compare them modulo 72, so a wrap of the
scaled numbering shows as a failed check.

==================== ==========================================================
Check                Condition
==================== ==========================================================
ownership            A request written by a lane targets a row from ``rel_row``
                     to ``rel_row + 5`` of its stripe.
data                 No request reaches a row whose readout has begun, or the
                     next row of the same field. No edge transfer arrives at
                     a register whose row has not been used, and every beat
                     uses the edge row of its own row.
order                No request follows the marker that made its row final,
                     ``F`` at a lane never moves back, and the collector takes
                     every stripe's beats in row and pair order.
range                ``F`` at every lane is from 2 rows behind to 15 rows
                     ahead of the row that its readout needs, the range in
                     which the modulo compare is right.
deadlock             The sources may stop at any time. They then finish the
                     open field, the stream behind catches up, and nothing
                     else is sent, so every path ends. The verifier's check
                     for a state without successors then fails unless every
                     field taken has been output and nothing is in flight.
resync               No stream takes more than 9 field starts (one more than
                     half the numbering) before both run.
==================== ==========================================================

The model leaves out the second layer, whose lanes are identical and meet the
first only in the readout condition. The crossbar issue, the lane input buffer
and the pipeline are one step, because none of them reorders (the lane model
covers the pipeline). A crossbar credit is returned when the lane takes the
request, and an edge row (three transfers) arrives in the step that sends it.
Both only shorten delays. ``rel_row`` and ``F`` are seen without delay, and a
delayed ``rel_row`` only stalls more. The front end takes a word only when it
has finished the previous one, so its input buffer is not modelled. One
stream's field numbers follow each other without a gap. Records, projection,
medians, configuration words other than the field start, and the fabric
domain are not modelled.

Lane model
----------

The model holds one band row of four entries in two single-port banks, one
word of two entries in each, a hit flag for each entry, and the registers of
stages I, R and W. The word and entry matches are computed in I against the
request in R and registered. A request whose bank has a write in W waits in
I. The word in W is forwarded into R with the hit flag of the entry that W
writes. A marker passes without a memory access and makes the row final as it
leaves W. The readout then reads the flag word and both bank words, each in a
cycle in which neither I nor W uses that macro port, and the flag clear waits
behind the flag write of W. Requests to a word of another row in either bank
compete for the ports. One rule is one clock cycle, in which the input offers
nothing, a request or the marker. Records take three values, one with the low
key and two with the same high key, so a tie shows which record stayed.

==================== ==========================================================
Check                Condition
==================== ==========================================================
data                 An entry with no request in the pipeline holds the
                     priority maximum of the records offered to it, the
                     earliest of equal keys, and the readout reads that record.
flags                An entry's flag is set exactly when a record has been
                     offered to it, in the pipeline and at the readout.
lost update          No write changes the other half of its word from what
                     the bank holds.
==================== ==========================================================

The clear sets the row's records to a value that no request carries, so a
stale read cannot match an offer by chance. The model does not bound how long
the readout waits while requests keep its bank busy.

Decisions
---------

The models had to settle the following points, which the Interface manual
and the Specification (sections Update lane and Readout) leave open.

* The range of -2 to 253 applies to the readout's compare of ``F`` with the
  row it needs. The front end takes the larger of ``F`` and ``s - 4`` by the
  signed difference. At the first source row of a field ``s - 4`` is three
  rows behind ``F``, which the range would read as 253 rows ahead, moving
  ``F`` back. The model's reach of 1 never gives a negative difference there,
  so the model does not check this point.
* ``rel_row`` rises to ``a`` at the edge that writes the clear of row
  ``a - 1``, not earlier. The clear waits behind stage W, which can write in
  every cycle, so a request for the reused band row could otherwise be
  written and then cleared. The message model raises it in the step that
  produces the row's last beat and clears the row, and the lane model offers
  requests to a row only after its clear.
* The top's minimum of ``rel_row`` is taken with signed differences modulo
  256.
* Blocks beyond the last of a field are discarded without the row-start
  stall.
* After reset, field numbers exactly 8 apart make the previous stream the
  older one. The model starts from every pair of numbers, so it reaches this
  case. The older stream may then take up to 8 more field starts, which the
  resync check bounds.
* After the last field a stripe keeps the field's last row, with its flags,
  until the next field's first row is read out. The drained state therefore
  has every beat out but not an empty band.
* A read of the flag macro in the cycle of a masked write to another bit of
  the same word returns the stored value of the unwritten bits. Stage I reads
  the flag word while W sets the flag of an entry in the other bank of the
  same row.

Counterexamples
---------------

1. Two field starts in a row (found by the range check). After the
   resynchronization both streams run field 0, rows 0 to 11. The
   previous-field stream closes field 0 with a field start (``F = 11``) and
   at once takes another, which opens field 1 at row 12 and closes it with no
   block (``F = 23``). Stripe 0 still needs row 1, and ``F`` is 22 rows ahead
   of it, outside the range of the compare. With the range check removed, the
   same stream also closes an empty field 2 and opens field 3 at row 36. The
   row-start stall reads ``36 + 1 - (-1)`` as 2 modulo 18 and lets it start,
   and its request is written into band row 0, which still holds row 0 of
   field 0 (data check). In the design the stream that closes a field at
   ``B`` and then an empty field would set ``F = B + 269``, which is ``B +
   13`` modulo 256, so the readout would stop at row ``B + 13`` while the
   next field's records landed in unread rows of the first field. Nothing
   stalled a field start, so a source could run any number of fields ahead.
   The specification now opens a field only when its first row passes the
   row-start stall (Interface, Rows, markers and the band), and the model
   follows it. The front end's unit bench covers the case (an early close
   followed by an empty field while the band is held back), and fails on the
   RTL from before the change.
2. Early field start under a signed compare of ``F`` (found by the deadlock
   check). Both streams close field 0 after their first source row, so
   ``F = 11`` at every lane. Stripe 0 needs row 1, and ``11 - 1 = 10`` is -8
   as a signed difference modulo 18, so row 0 is not read out. Row 12 of
   field 1 may not start, because ``12 + 1 - (-1) = 14`` is more than 5.
   Nothing moves. In the design a field closed before the readout has passed
   row ``B + 5`` leaves ``F = B + 134``, which reads as behind the row needed
   because ``133 - (a - B)`` is 128 or more, while row ``B + 135`` waits for
   ``rel_row`` to reach ``B + 124``. This case is the reason for the range of
   -2 to 253 in the Interface manual (section Rows, markers and the band).
   With a signed row-start stall the same case instead writes row 12 into
   band row 0, which holds row 0 (ownership check), which is the reason for
   the unsigned stall. The last episode of bench run ``resync`` closes a field
   after three rows, and the top smoke bench closes field 0 after three rows.
3. Edge send rule dropped (found by the data check). Rows 0 to 11 are final
   at both stripes after an early close, and both send their row 0 edges.
   Stripe 0 produces its two beats of row 0, the collector takes the first,
   and the second waits in the collector. Stripe 0 then sends its row 1 edges
   while stripe 1 has not produced its first beat of row 0, so stripe 1's
   west register, still holding row 0, is overwritten. With the rule, stripe 0
   waits until the collector frees its second beat, which follows stripe 1's
   first beat in the rotation. Bench runs ``throttle`` and ``edges`` cover it.
4. Flag forward disabled (found by the data check, design review case R1).
   Entry 0 is offered a high-key record and a low-key record in consecutive
   cycles. The second reads the flag while the first is in R, gets the word
   forwarded but a clear flag, and wins, so the entry holds the low-key
   record. Bench run ``collide`` covers it.
5. Word forward disabled (found by the lost-update check). Entries 0 and 1,
   the two halves of one word, are offered records in consecutive cycles. The
   second reads the word before the first is written, and its write restores
   entry 0's old value. Bench run ``collide`` covers it, with consecutive
   updates to both halves of a word.

Every check was also seen to fail on a copy with one rule broken. The copies
of the message model have ``EMPTY_FIELDS`` false, so that only the broken rule
can fail.

======================================================= ========= ==========================
Broken rule                                             Model     Check that failed
======================================================= ========= ==========================
readout needs ``F`` at least ``a``, not ``a + 1``       messages  data
stall allows one band row more                          messages  ownership
row-start stall compared as a signed difference         messages  ownership
``F`` compared as a signed difference, not in the range messages  deadlock
marker one row early (``F = s - reach + 1``)            messages  order
last row of a field waits like the others               messages  deadlock
older stream chosen the wrong way                       messages  resync
edge data sent without waiting for the collector        messages  data
hit flag not forwarded from W                           lane      data
word not forwarded from W                               lane      lost update
a request reads its bank while W writes it              lane      lost update
row final as the marker leaves I                        lane      flags
======================================================= ========= ==========================
