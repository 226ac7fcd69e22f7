007: top, first placement and the scan swap's regions
=====================================================

The first placement of the top through the flow's stages put the
read-return stages outside their channels. The floorplan had made their
regions with 322 cells each, but the global placement after the stitch saw
0.26 um2 of cells in each, the two clock gates alone. The scan swap removes
every flop and creates its scan twin under the same name, and the new cell
belongs to no group. The swap now hands the group on to the new cell
(a change to the flow's scan swap, carried in this run by a copy of it).

=======================================  ==========  ==========
Figure                                   Before      After
=======================================  ==========  ==========
cells in region ``read_return_1``        0.26 um2    117.3 um2
cells in region ``collector``            4.2 um2     810.5 um2
setup WNS, SS                            +37.2 ps    +100.9 ps
setup TNS, SS                            0           0
hold WNS, FF                             +1.5 ps     +12.1 ps
standard cells                           21,824      20,249
placed cell area                         3952.4 um2  4102.6 um2
=======================================  ==========  ==========

The crossbar had no region yet, and its queues stood next to the front
end rather than above their stripes: in the same placement without the
timing-driven pass of the stitch (+100.7 ps, 18,463 cells) the queues of
stripes 2 and 3 lay at a median x of 112 and 113 um, over stripe 1. Run 008
places them. Timing is with ideal clocks, placement parasitics and views
written from the partitions' placed databases. No clock tree or routing was
run.
