009: top, placed
================

The stitch's incremental placement got back its timing-driven pass, as in
the partitions. It buffers the long buses as it places them.

===================  ==============  ==============
Figure               Without         With
===================  ==============  ==============
setup WNS, SS        -8.5 ps         +66.2 ps
standard cells       18,274          19,467
placed cell area     3642.5 um2      3847.2 um2
===================  ==============  ==============

The partitions' views were then written again from their newer placed
databases, and the top placed with them. The same figures came out with the
flow's stage scripts as they now stand, with the three changes that the top
needs (a level's own stage script, the partition LEFs for the pictures, and
the scan swap's groups).

===================================  ===========================
Figure                               Value
===================================  ===========================
die                                  292.572 x 172.260 um
setup WNS and TNS, SS                +75.4 ps, 0
setup WNS, FF                        +266.5 ps
hold WNS, SS and FF                  +39.9 ps, +15.4 ps
standard cells                       22,458 (11,781 synthesized)
placed cell area                     3929.4 um2
utilization of the top's rows        25.5% (16.0% synthesized)
SLVT cells                           1.0%
scan chains 20 to 22 (clk)           1,936, 1,936, 1,937 flops
scan chain 23 (fab_clk)              646 flops
overflow                             0.094
===================================  ===========================

The crossbar's queues stand over their stripes (median x 48, 90, 186 and
246 um) and the collector's output registers at x 288 um, beside the
output pins. Of the 10,500 buffers, about 2,000 carry the read-return
bus, 1,000 the scan enable, 2,200 the readout buses, 1,400 the requests and
3,100 the outputs of gates. The layout picture is
``images/3_4_detail_place.png`` in the build folder.

All slacks are with ideal clocks, placement parasitics and the partitions'
views from placed databases, so they are estimates. The reset of the
stripes reaches ``u_stripe3/rst`` 298 ps after the clock, where the
stripe's constraints assume 150 ps. Its own slack covers this, but the
budgets of the two levels disagree. Not run: clock tree, routing, power
drop and sign-off.
