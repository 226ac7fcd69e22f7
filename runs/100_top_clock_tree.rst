100: top, clock tree across the hierarchy
=========================================

The top's tree of ``clk`` serves 5,809 registers of its own and the clock
pins of the four stripes and the front end. The partitions' Liberty views
give the tree inside each partition as its minimum and maximum clock tree
path (about 180 to 210 ps at SS in a stripe, 110 to 135 ps in the front
end). The tree builder takes these as insertion delays of the partition
pins, so the top's own stage script keeps the pins on the tree, where the
generic one takes every block's clock pin off it and hangs it on a leaf,
as for a memory.

The first tree, built with the fences of the placement still standing,
left the read-return registers on long wires. A fence keeps out every cell
of no group, and the tree's buffers belong to none, so the leaf buffer of
stage 1 stood in the west channel, 70 um from its registers::

  flop u_rr_pipe.stage1_data[147]$_DFF_P_ at 77328 64530 group read_return_1
    driver clkbuf_leaf_1__07755_ BUFx24_ASAP7_75t_R at 7722 61290 fanout 47

The placement is done by then, so the stage now removes the fences before
it builds the tree. Figures at SS with estimated wires, on the views of
the first routed partitions:

===================================  ================  ================
Figure                               Fences kept       Fences removed
===================================  ================  ================
``fab_clk`` skew of the tree         74.8 ps           1.6 ps
slew at a ``fab_clk`` register       up to 93 ps       up to 38 ps
``clk`` latency, top's registers     355 to 400 ps     366 to 385 ps
setup WNS, SS, after hold repair     +19.4 ps          +30.4 ps
hold WNS, FF, after hold repair      +10.8 ps          +14.6 ps
===================================  ================  ================

On the final layout (run 103) a flat timing of the top with the routed
netlists and parasitics of all five partitions gave these latencies of
``clk``, with the 5% derates:

==============  ================  ================
Registers       SS, late          FF, late
==============  ================  ================
top             374.8-403.1 ps    196.4-218.9 ps
``u_proj``      366.8-375.3 ps    195.5-203.1 ps
stripes         369.1-380.1 ps    200.0-211.1 ps
all of ``clk``  36.3 ps apart     23.4 ps apart
==============  ================  ================

The largest skew between two registers joined by a path, early against
late with derates, was 76 ps at SS (``report_clock_skew -hold``), within
the specification's 100 ps. The clock gates of the collector are clocked
up to 160 ps before the registers that they feed, as every gate is. The
flat timing was a session of its own outside the flow and is not part of
the repository.
