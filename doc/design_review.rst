Design review
=============

The plan was reviewed twice before the RTL was written, by engineers who had
no part in it and were given only the requirements and the plan. Each finding
below was worked as a concrete case, the plan was changed, and the change is
part of the specification (see Interface and Specification). The last column
names the test or run that covers the case.

First review
------------

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
R1     Static scene: the previous and next         serious   The hit flag of the entry in stage W is     Bench run ``collide``; stripe assertion
       field's records for one block reach a                 forwarded into stage R with the word;       that R never sees a clear flag for the
       lane in consecutive cycles. The second                word and entry matches are computed in      entry in W; lane model in Murphi.
       reads a clear flag before the first sets             stage I and registered.
       it and wins unconditionally, so the
       result depends on arbitration order.
R2     Rows 130 to 134 wait for markers of         serious   An end-of-field marker makes every          Bench run ``single_field``; message
       source rows that do not exist; the last               remaining row final; rows -1 and 135 of a   model.
       600 beats and ``out_last`` never come,                field have no valid entries.
       and windows mix two fields.
R3     One phase register for two streams that     serious   Each stream projects with its own           Bench run ``skew``.
       stall apart: the lagging stream's last                field-start phase.
       blocks are projected with the next
       field's phase.
R4     Core reset in mid-field while the sources   serious   After reset a stream discards words until   Bench run ``core_reset``.
       keep sending: later blocks are counted                a field start; an early field start closes
       from a wrong origin and rows never                    the open field; blocks beyond the
       become final.                                         32,400th are discarded.
R5     Synchronous reset with ready still high     serious   Valid and ready outputs fall one edge       Bench assertion that no handshake
       at the reset edge: a block is retired                 before the logic behind them is held in     completes while the logic is in reset;
       and lost.                                             reset (see also case S2).                   runs ``core_reset`` and ``fab_reset``.
R6     With ``out_ready`` held low and then        serious   Edge data for row r is sent only after      Bench run ``throttle``; message model.
       released, a stripe sends edge data for                the collector has freed the stripe's beats
       the next row over a neighbour's unused                of row r-1.
       edge register.
R7     Stripe side edges: the macro columns left   serious   Stripe about 69 x 128 um with the macro     Floorplan check script; stripe layout
       6 um for 134 edge pins on M4.                         columns from the south edge up, leaving     picture.
                                                             16 um of each side edge for the pins.
R8     A block with no valid neighbour was output  minor     Output as a filled block: depth 15,         Bench run ``holes``.
       as all zeros, which reads as a legal                  confidence 0, zero vector.
       nearest record.
=====  ==========================================  ========  ==========================================  ==========================================

Second review
-------------

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
S1     A core reset while the streams are one      serious   Field-start words carry a field number      Bench run ``resync``; message model.
       field apart restarts them one field                   modulo 16. After reset the stream with the
       apart for good, and the stripes pair                  older number discards until its next field
       field N+2 with N+1.                                   start while the other holds, and the
                                                             numbers are compared again.
S2     The asynchronous reset pin forces valid     serious   Assertion is synchronized too. Valid and    Bench assertion on handshakes during
       and ready low at an arbitrary time, so a              ready outputs fall from a flop at the       reset; runs ``core_reset`` and
       neighbour that samples them with its own              third edge after the pin falls, and the     ``fab_reset``.
       port budget can go metastable or drop a               logic is held in reset from the fourth.
       word.                                                 Minimum pulse 3 cycles.
S3     A lane that advances only when all its      serious   ``req_*`` and ``upd_*`` (and ``rd_*``) are  Bench workload figure
       requests are taken cannot run at one                  credit links; each receiver buffers 4       ``field_cycles``.
       block per cycle through registered                    entries, which covers the registered round
       partition ports (three cycles a block).               trip, and an empty buffer adds no cycle.
S4     The late change's output budgets leave      see fix   Port budgets count from the mean clock      Base timing report of the ``out_*`` and
       less time from the clock port than the                arrival at the port registers, as sign-off  ``rr_out_*`` paths against 470 ps and
       base's, and the clock trees are frozen.               measures them, so insertion delay is not    625 ps; not yet run (no clock tree).
                                                             charged to them. The flop-to-pin delay of
                                                             both buses in the base must still fit the
                                                             late budgets, and is checked on the base.
=====  ==========================================  ========  ==========================================  ==========================================
