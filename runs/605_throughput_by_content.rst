605: cycles a field by record content, in RTL simulation
========================================================

The Interface manual gave 32,532 cycles a field at two lanes with no
condition on the records, and "about twice as long" at one lane. This run
measures both on revision C's RTL at the top's ports for contents that aim
the requests differently. It changed no RTL, bench behaviour or layout.

Setup
-----

``make throughput-content`` copies revision C's patched sources, applies
``tests/cases/throughput_content/stimulus.patch`` to the copy's bench (four
patterns and the test ``content``), and builds the bench at two lanes and,
from a copy of ``vrt_pkg`` with ``PROJ_LANES`` at 1, at one lane. Each case
sends five fields of one content on each stream with no gap, the previous
stream at ``k = 63`` and the next at ``k = 0``, with ``out_ready`` held at
1. A field's cycles are counted between consecutive field-start words that
a stream takes, and the bench's model checks every output beat (81,000 a
case).

=================  ==========================================================
Content            Records
=================  ==========================================================
``static``         zero motion
``vector``         one vector for every record (``vx`` 8, ``vy`` 0)
``random``         the bench's random records, seeds 1 to 3
``converge``       in every row, columns 52 to 59 of the stripe west of
                   stripe ``h`` aimed at its column 0 and columns 0 to 7 of
                   the stripe east of it at its column 59, the other blocks
                   at themselves (``h`` = 1 and 2)
``bank``           every record at a column of its own stripe and row in
                   bank 0 (``(col >> 1) & 1 = 0``), depth
                   ``15 - index / 2048`` and confidence
                   ``(index / 8) mod 256``, ``index`` the block number
``bank_converge``  as ``bank``, and every block within 8 columns of stripe
                   ``h`` aimed into it, at its bank 0 columns but for
                   columns 6 and 7 east of it, which reach only columns 58
                   and 59
=================  ==========================================================

Results
-------

Fields 2 to 5 gave the same count in every case, on both streams, and
every case ended ``BENCH PASS``::

  content bank          stripe 1 seed 1 lanes 2: fields 2 to 5 51834 51834 51834 51834 (BENCH PASS, exit 0)
  content bank_converge stripe 1 seed 1 lanes 2: fields 2 to 5 59389 59389 59389 59389 (BENCH PASS, exit 0)
  content static        stripe 1 seed 1 lanes 1: fields 2 to 5 65062 65062 65062 65062 (BENCH PASS, exit 0)

=================  ================  =================
Content            Two lanes         One lane
=================  ================  =================
``static``         32,532            65,062
``vector``         32,532            65,062
``random``         32,746 to 33,251  65,116 to 65,121
``converge``       36,573            65,062
``bank``           51,834            65,062
``bank_converge``  59,123 to 59,389  65,062
=================  ================  =================

The bench's ``workload`` run, natural motion at phases 20, 36 and 52,
gives 32,532 and asserts it. At one lane the lane serves the two streams in
turn, and 65,062 is twice each stream's 32,400 blocks and 131 markers.

Cause
-----

By the arbitration of Interface, Where requests meet, a request waits one
cycle for a write of its bank and a readout read waits for the requests.
Requests that fall on one bank of a stripe lane keep that bank busy with
their reads and writes, so the readout falls behind, the band fills, and
the ``rel_row`` stall and the crossbar's credits slow the streams. This
follows from the stated rules. It was not traced in waveforms. The
requirements ask for one read-modify-write lane per layer and two
single-port banks, and natural motion meets the 34,000 cycles, so the
design stays as it is and the documents now give the condition.

Not run
-------

Revisions A and B, whose stripes and crossbar are revision C's but for the
fill's confidence, were not run. ``converge`` and ``bank_converge`` were run
with one seed and one way of aiming each block. The cases are no bound: a
content that loads one bank harder may take longer.
