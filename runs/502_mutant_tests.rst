502: tests for the mutants that survived
========================================

Release 1.1's bench left nine of sign-off's mutants alive: four in the
front end, two in the stripe and three at the top. Each was reproduced in
a copy of the RTL, and each run of the bench was also compared, cycle by
cycle, at the top's ports against the unmutated design. The RTL was not
changed.

Tests
-----

Run ``edges`` now ends with two fields of pattern ``PAT_FLOOD``. In each
band of four rows one stripe gets every record of one layer, and the
neighbours' edge columns that the phase can reach cross into it, which is
more than its lane writes. The front end then waits on the credits of one
layer while the other layer still has credits: at phase 63 in the previous
stream's lane, at phase 1 in the next stream's. Run ``fields`` now adds a
field closed after 12 rows, an empty field and a 20-row field, so that a
field must not open before the readout has passed the closed field's rows.
Both are checked beat by beat against the model. No run was added, because
sign-off takes at most 12 runs of a bench and the lists are full.

==========================  ===================  =====================
Level, sign-off's draw      Release 1.1          With the new tests
==========================  ===================  =====================
``vrt_proj``                96.7% and 85%        100% and 100%
``vrt_stripe``              100% and 90%         100% and 90%
``shuksan_vrt``             93.3% and 95%        93.3% and 95%
``vrt_proj_b``              96.7% and 100%       100% and 100%
==========================  ===================  =====================

Mutants caught of all and of the control ones, by ``signoff run ... --only
design,bench,mutants``. The new fields kill ``vrt_req_if.sv:59``,
``vrt_src_if.sv:252``, ``vrt_src_if.sv:310`` and ``vrt_proj_lane.sv:93``,
and in revision B's draw ``vrt_proj_lane.sv:56`` (lane 1's ``cand_load``
stuck at 1). The bench of the top simulates 1,136 us in its 12 runs, from
1,003 us.

The five that stay
------------------

The other five change nothing that the top's ports show, or only the cycle
in which a handshake completes, which the Interface manual leaves open.
A test of that cycle would pin the design's timing, not its specification,
so none was written. They stay listed in the README.

=========  ==========================================  ==============================================
Mutant     Change                                      Seen at the top's ports
=========  ==========================================  ==============================================
stripe 97  ``vrt_readout.sv:395``: the read condition  nothing
           of ``u_readout.slot_hi`` stuck at 1
stripe     ``vrt_rmw_lane.sv:107``: entry 3 of the     nothing
102        background lane's buffer loads in every
           cycle
top 10     ``vrt_flag_ram.sv:12``: the write clock of  nothing
           one flag macro inverted
top 2      ``vrt_xbar.sv:58``: one ``req_credit`` bit  at most the cycle in which a source word is
           reset to 1                                  taken
top 103    ``vrt_readout.sv:281``: ``edges_done`` in   the cycle of some output beats; order and
           stripe 0 ignores ``edge_pend``              content unchanged
=========  ==========================================  ==============================================

Readout slot of the row below (``vrt_readout.sv:395``)
------------------------------------------------------

The mutant loads ``slot_hi`` with every read of a column pair, not only with
the read of row ``a + 1``. The three reads of a pair come in the order of their
rows, so wherever row ``a + 1`` exists its read comes last and ``slot_hi`` ends
with the same word as in the design. Row ``a + 1`` is missing only on the last
row of a field. There the mutant leaves row ``a`` in ``slot_hi`` where the design
leaves an older word, but the hit flags of that row are cleared to 0 in the
same step, and the window passes no vector whose flag is 0 to the median.
The edge transfers read the banks directly and do not use ``slot_hi``. Nothing
that leaves the stripe changes.

Entry 3 of a stripe lane's input buffer (``vrt_rmw_lane.sv:107``)
-----------------------------------------------------------------

The drawn mutant is entry 3 of the background lane: it takes the ``upd_bg_*``
port in every cycle instead of only when it is the first free entry. Entry 3
holds a live request only while the buffer holds four, and then it is the
newest request, the one that the crossbar sent last. The crossbar loads
``upd_*`` only together with ``upd_valid``, and it cannot send while the buffer
is full, because it never holds more credits than the buffer has free
entries. So while entry 3 is live the port still carries that same request,
and the entry gets the value that it already holds. Seen from the stripe's own ports the mutant
would show, because those could change without ``upd_valid``, but behind the
crossbar they cannot, and a testbench of the top never sees it.

Flag macro written on the falling edge (``vrt_flag_ram.sv:12``)
---------------------------------------------------------------

With ``wclk`` inverted, the flag write of a cycle lands half a cycle early, at
the falling edge, with the same address, data and mask, since all of them
come from registers. The only read that can differ is one at the next rising
edge of the word being written, which returns the new word instead of the
old one. Three reads can fall there:

* A request in stage I reading the row that stage W writes. If it addresses
  the same entry, it addresses the same bank and waits for the write, so it
  does not read. Otherwise it uses only its own entry's bit, which the write
  does not change.
* A readout flag read. The readout reads only rows that are final, and a row
  becomes final only after the marker that follows the last request to it has
  left stage W, which is after that request's flag write.
* A clear. It writes a row only after the readout is done with it, and the
  row is released, and so can be requested again, only after the clear has
  finished.

Extra crossbar credit after reset (``vrt_xbar.sv:58``)
------------------------------------------------------

The credit wire of one request port and stripe comes out of reset at 1, so
that lane port starts with five credits for a queue of four entries. The
fifth credit can overflow the queue only if the queue goes four cycles
without a pop while the lane keeps it full: a pop's credit reaches the lane's
counter three cycles later, and the request that spends it reaches the queue
two cycles after that. A stripe lane with requests waiting writes at least
two of them in every four cycles (a request waits only for a write of the
same bank, at most two cycles), the crossbar's credits for the stripe lane
return at that rate, and its round-robin arbiter serves both lanes' queues in
turn, so a queue that waits sees a pop in every four cycles. The queue therefore never holds more
than four entries, and no request is lost, doubled or reordered. What the
extra credit can change is the cycle in which the front end stalls a stream,
and so the cycle in which ``src_*_ready`` lets a word in. The Interface manual
fixes the credit rule at the partition ports, which a testbench of the top
cannot reach, and gives no cycle for a stream's stall under crossbar back
pressure.

Edge phase one cycle shorter in stripe 0 (``vrt_readout.sv:281``)
-----------------------------------------------------------------

``edges_done`` no longer waits for the read of the last edge entry, so stripe
0's readout starts fetching its row one cycle earlier. The edge entry is
still captured from that read, in the same cycle as in the design, and the
first fetch comes only in the next cycle, so no data changes. Stripe 0's
beats of a row can then be ready one cycle earlier, and where they are the
ones that the collector waits for, ``out_valid`` rises one cycle earlier. The
Interface manual gives the order and content of the output beats and the
handshake, not the cycle of a beat, so a test of it would pin an
implementation timing rather than the specification.

What was tried
--------------

Each mutant was run in the simulator as sign-off builds it (its own mutated
netlist, selected by number), with all twelve runs of the testbench after
the changes to ``edges`` and ``fields``, and each was also written by hand into
a copy of ``rtl/``. Besides the pass or fail of every run, a hash of the
source and output ports (valid, ready, ``out_last`` and ``out_data``) in every
``clk`` cycle and a hash of the accepted output beats were compared with the
unmutated design.

==========  ===================  ======================  ====================
mutant      runs passed (of 12)  port hash per cycle     output beats
==========  ===================  ======================  ====================
stripe 97   12                   equal in all 12 runs    equal
stripe 102  12                   equal in all 12 runs    equal
top 10      12                   equal in all 12 runs    equal
top 2       12                   equal in all 12 runs    equal
top 103     12                   differs in all 12 runs  equal in all 12 runs
==========  ===================  ======================  ====================

The runs cover full-rate fields, random records with gaps and random
``out_ready``, collisions on one word, short, early-closed and empty fields,
streams skewed over a phase change, core and fabric resets in mid-traffic,
``out_ready`` held until the band is full, a stripe slowed by its own bank
traffic, and a field in which each stripe in turn gets more requests of one
layer than its lane can write, so that the front end waits on credits. In
that last field the queue of a lane port with the extra credit (written by
hand for port 0 and stripe 3) reached four entries, against three without
the mutant, and never five, and the output was unchanged.
