101: top, buffers against crosstalk and the side pins
=====================================================

The first global route of the top met timing, but its repair of slew and
load added 8,602 buffers in 8,282 nets::

  [INFO RSZ-9972] Found 6647 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 8602 buffers in 8282 nets.

The same repair on the same database with these cures off found 7 slew
violations and added 14 buffers, so the rest were cures of crosstalk on
the nets over the partitions, which no limit of the specification asks
for. The buffers filled the channel above stripe 2 (cell area over row
area of 95 to 102% in the tiles at x 160 to 200 um, y 130 to 150 um,
against 76% before), and detailed routing left 1,745 violations, most of
them there. The top's clock tree stage now turns these cures off through
a tool hook (``no_noise_cures``), and the setting stays in the database
for every later stage. The hook is not yet in the tool include: these runs
read it from a file in the build folder.

The same route had 84 shorts and spacing faults on M6 at both side edges.
``place_pins`` had put the read-return pins two tracks apart in one block
of 41 um, across the pairs of M6 straps that the grid draws every 6 um out
to the die edge. The pins now keep 0.2 um clear of each pair and stand
three tracks apart.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
buffers of the repair on        8,602               14
global routes
router violations               1,745               137
violations at the side edges    84                  0
setup WNS, SS, global routes    -4.2 ps             +21.7 ps
==============================  ==================  ==================

The 137 that were left all stood at the partitions' pins, which run 102
takes up.
