Floorplan
=========

The top is a 292.572 x 172.260 um die. The four stripes stand side by side
along the south edge, stripe 0 in the west, with 10 um channels between them
and to the side edges. The front end is centred in the north band, under the
source pins, and a 10 um channel separates the band from the stripes. The
top's own cells stand only in the band and the channels: the crossbar's
queues above their stripes, the collector in the north-east, and the two
read-return stages in the channels between stripes 0 and 1 and between
stripes 2 and 3. The settings of the top derive every figure below from the
partitions' own settings, and the floorplan stage stops if a partition's
abstract has another outline.

Partition outlines
------------------

===========  ==================  =========================================
Partition    Outline             Core
===========  ==================  =========================================
stripe       60.372 x 129.060    1,098 sites x 474 rows, 0.54 um margin
front end    56.916 x 29.160     1,034 sites x 104 rows, 0.54 um margin
===========  ==================  =========================================

Outline
-------

The width is set by the row of stripes. Four stripes and five channels of
10 um (three between the stripes, one at each side edge) give 291.488 um,
rounded up to 5,398 sites (291.492 um) of core. With the 0.54 um core margin
on both sides the die is 292.572 um wide.

The height is set by a stripe, the channel above it and the front end. The
front end's north edge keeps 2.7 um (ten rows) below the core edge for the
buffers of the source ports. The sum of 129.060, 10, 29.160 and 2.7 um is
170.920 um, rounded up to 634 rows (171.180 um) of core, and the die is
172.260 um tall.

The outline is 1.70:1, not the 2:1 of the first estimate of 320 x 170 um,
which assumed stripes of 69 x 128 um and a front end of 140 x 28 um. The
stripes came out 60.4 um wide at their 53% utilization, and the front end
56.9 x 29.2 um at 58%. A 2:1 outline of this height would need 344 um of
width, which is channels of about 20 um against the specification's limit of
12 um. One of this width would be 146 um tall, less than a stripe and the
front end together (158 um).

Utilization
-----------

The top's rows, less the partitions and a halo of 1.08 um around each, hold
15,382 um2: about 10,100 um2 in the north band and its channel, and the rest
in the vertical channels. The top synthesizes to 11,781 cells of 2,464 um2,
16% of its rows, and after scan, port buffers and repair to 22,458 cells of
3,929 um2, 25.5%. The band's height is therefore set by the front end, not
by the top's logic, which at the front end's 58% would need 4,250 um2 of
rows.

Places
------

Lower left corners in um. Every partition stands on the 0.048 um pitch of
the M4 and M5 tracks, so that its pins lie on the top's tracks.

================================  =============================  ================
Item                              Place                          Orientation
================================  =============================  ================
``u_stripe0`` to ``u_stripe3``    x 10.560, 80.928, 151.296,     R0, pins north
                                  221.664; y 0.576
``u_proj``                        117.840, 139.872               R0, requests
                                                                 south
channels between stripes          9.996 um wide
channels to the side edges        10.020 (west), 9.996 (east)
channel under the band            10.236 um
================================  =============================  ================

Regions
-------

The top's logic is held in fences by odb regions. A fence keeps every
other cell out, so the logic that synthesis names by number alone (the
multiplexers of a queue, the arbiters) joins a fence when all the fenced
cells that it shares a net with lie in that one fence. Nets of more than 16
pins, such as the request broadcast and the scan enable, join nothing.

=================  =================================  ====================================
Region             Box (um)                           Cells
=================  =================================  ====================================
``read_return_1``  72.012-79.848 x 0.576-129.636      ``u_rr_pipe.*stage1*``
``read_return_2``  212.748-220.584 x 30.576-129.636   ``u_rr_pipe.*stage2*``
``crossbar_0``     10.560-70.932 x 130.716-147.636    queues and arbiters of stripe 0, and
                                                      the registers on its ``upd_*`` pins
``crossbar_1``     80.928-116.760 x 130.716-171.720   the same for stripe 1
``crossbar_2``     175.836-211.668 x 130.716-171.720  the same for stripe 2
``crossbar_3``     221.664-282.036 x 130.716-147.636  the same for stripe 3
``collector``      211.668-292.032 x 147.636-171.720  ``u_collect.*``
=================  =================================  ====================================

Where the front end covers a stripe, its crossbar fence keeps to the side and
runs up the whole band. The band under the front end, and above each
channel, stays free for the logic that serves every stripe: the request
decode, the released-row minimum and the resets. The update registers carry
the names of the crossbar's ports, so they are found by the stripe pins that
they drive.

Pins
----

=======================================  ==========================================  =====
Pins                                     Edge                                        Layer
=======================================  ==========================================  =====
``src_*``, ``clk``                       north, over the front end (117.8-174.8 um)  M5
``rst_n``, ``scan_*``, ``test_mode``     north                                       M5
``out_*``                                east, in the band (139.6-172.3 um)          M6
``rr_out_*``                             east, over stripe 3 (0.6-129.6 um)          M6
``rr_in_*``, ``fab_clk``, ``fab_rst_n``  west, over stripe 0 (0.6-129.6 um)          M6
``VDD``, ``VSS``                         every M7 strap                              M7
=======================================  ==========================================  =====

The read-return bus crosses the stripes on M6. The top routes on M2 to M7.

Power grid
----------

=======  =========  =======  =======  =============================================
Layer    Width      Spacing  Pitch    Extent
=======  =========  =======  =======  =============================================
M1, M2   0.018                0.54    rails of the top's rows
M5       0.120      0.072    5.952    the top's rows, cut at the partitions
M6       0.288      0.096    6.0      whole die, joined to the partitions' M5
                                      straps at every crossing
M7       0.544      0.128    6.0      whole die, the block's supply pins
=======  =========  =======  =======  =============================================

The V6 cuts between M6 and M7 stand 0.08 um apart, since the kit's rules
want 45 nm between them. The M7 pitch was halved from 12 um, which took the
static drop at the top from 3.8% to 2.9% on VDD; the drop still exceeds the
top's 2% share (see Runs).

Late change
-----------

The late change moves the read-return exit to the eastern third of the south
edge. Two reservations in the base layout keep room for it, and the change
removes them:

* a placement blockage over the south 30 um of the channel between stripes 2
  and 3 (213.248-220.084 x 0.540-30.576 um), below read-return stage 2, for
  the buffers of the new exit. It stops 0.5 um short of the channel's sides,
  where the rows end in fixed end caps;
* an M7 routing blockage over the west 30 um of stripe 3 (221.664-251.664 x
  0-129.636 um), for the wires from stage 2 down to the south edge. About
  363 M7 tracks remain there beside the supply straps that cross it, against
  the 321 wires of the bus. It is made after
  the power grid, which would otherwise stop its M7 straps there.

Scan chains
-----------

The top's flops form four chains of their own, apart by clock. Within a
clock the flops are put in order along bands 5 um tall, west to east and
back, and cut into chains of equal length. No chain starts or ends on a
synchronizer's first stage.

=================================  =============  =====
Ports                              Clock          Flops
=================================  =============  =====
``scan_in[20]``, ``scan_out[20]``  ``clk``        1,936
``scan_in[21]``, ``scan_out[21]``  ``clk``        1,936
``scan_in[22]``, ``scan_out[22]``  ``clk``        1,937
``scan_in[23]``, ``scan_out[23]``  ``fab_clk``    646
=================================  =============  =====

Status
------

The placed top meets setup at SS with +75.4 ps and hold at FF with +15.4
ps, with ideal clocks and placement parasitics. Both figures are estimates:
the partitions are timed by views written from their placed databases, and
the stripes' memories have a typical view only.
