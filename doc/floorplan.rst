Floorplan
=========

The top is a 317.844 x 159.300 um die (50,633 um2, 2.00:1). The four
stripes stand side by side along the south edge, stripe 0 in the west, with
10 um channels between them and to the side edges. The front end is centred
in the north band, under the source pins, and a 10 um channel separates the
band from the stripes. The top's own cells stand only in the band and the
channels: the crossbar's queues above their stripes, the collector in the
north-east, and the two read-return stages in the channels between stripes
0 and 1 and between stripes 2 and 3. The settings of the top derive every
figure below from the partitions' own settings, and the floorplan stage
stops if a partition's abstract has another outline.

Partition outlines
------------------

===========  ==================  =========================================
Partition    Outline             Core
===========  ==================  =========================================
stripe       66.690 x 116.100    1,215 sites x 426 rows, 0.54 um margin
front end    56.916 x 29.160     1,034 sites x 104 rows, 0.54 um margin
===========  ==================  =========================================

Stripe
------

The stripe's height is set by the two banks of a layer, stacked in a column
against the side edge of that layer's lane, and the room for the edge
exchange above them. Each column holds bank 1 over bank 0 from the south
core edge, 2 x 42 um plus a 0.192 um gap, 84.192 um in all. The foreground
column stands on the west edge, mirrored so that its pins face east, and
the background column on the east edge with its pins facing west. The two
flag macros (8.36 x 28 um) stand back to back at the middle of the north
core edge, the foreground one to the west with its pins facing west and the
background one mirrored with its pins facing east, each towards its own
lane. Every macro keeps a 2 um halo.

The edge exchange enters on M4 in the strip of each side edge above the
columns, from 85.23 to 115.60 um (30.4 um, 82 pins a side at about 632 M4
tracks). The other 251 pins enter from the north on M5, clear of the span
over the flag macros and their halos (22.99 to 43.71 um), which leaves about
46 um of the north edge.

The width follows from the two goals of the top. With a stripe of width W
and height H, the die is 4W + 51.1 um wide and H + 42.9 um tall (the band
and its channel, see Outline), so an outline of 2:1 needs W = H/2 + 8.2 um.
The rows left after the macros and their halos must hold the synthesized
cells (1,957 um2) at 53%, about 3,690 um2, and with the 3,870 um2 that the
macros and halos take, the core needs about 7,560 um2. Both hold at a core
of 65.6 x 115.0 um. The rows of 1,215 sites x 426 rows, less the macros,
give 3,679.8 um2, and the synthesized cells fill 53.2% of them.

The first stripe of 60.4 x 129.1 um stacked all three macros of a layer in
one column (112.4 um) and came out 1.70:1 at the top. Moving the flags out
of the columns took 28 um off the stripe's height.

Outline
-------

The width is set by the row of stripes. Four stripes and five channels of
10 um (three between the stripes, one at each side edge) give 316.760 um,
rounded up to 5,866 sites (316.764 um) of core. With the 0.54 um core margin
on both sides the die is 317.844 um wide.

The height is set by a stripe, the channel above it and the front end. The
front end's north edge keeps 2.7 um (ten rows) below the core edge for the
buffers of the source ports. The sum of 116.100, 10, 29.160 and 2.7 um is
157.960 um, rounded up to 586 rows (158.220 um) of core, and the die is
159.300 um tall. The outline is 1.995:1 and 50,633 um2, against the
specification's 1.9 to 2.1 and 51,500 um2.

Utilization
-----------

The top's rows, less the partitions and a halo of 1.08 um around each, hold
15,894 um2: the north band and its channel, and the vertical channels. The
top synthesizes to 11,963 cells of 2,466 um2, 16% of its rows, and after
scan, port buffers and repair to 22,135 cells of 3,803 um2, 24% (run 202).
The band's height is therefore set by the front end, not by the top's
logic, which at the front end's 58% would need 4,250 um2 of rows.

Places
------

Lower left corners in um. Every partition stands on the 0.048 um pitch of
the M4 and M5 tracks, so that its pins lie on the top's tracks.

================================  =============================  ================
Item                              Place                          Orientation
================================  =============================  ================
``u_stripe0`` to ``u_stripe3``    x 10.560, 87.264, 163.920,     R0, pins north
                                  240.624; y 0.576
``u_proj``                        130.464, 126.912               R0, requests
                                                                 south
channels between stripes          10.014, 9.966, 10.014 um wide
channels to the side edges        10.020 (west), 9.990 (east)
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
``read_return_1``  78.330-86.184 x 0.576-116.676      ``u_rr_pipe.*stage1*``
``read_return_2``  231.690-239.544 x 30.576-116.676   ``u_rr_pipe.*stage2*``
``crossbar_0``     10.560-77.250 x 117.756-134.676    queues and arbiters of stripe 0, and
                                                      the registers on its ``upd_*`` pins
``crossbar_1``     87.264-129.384 x 117.756-158.760   the same for stripe 1
``crossbar_2``     188.460-230.610 x 117.756-158.760  the same for stripe 2
``crossbar_3``     240.624-307.314 x 117.756-134.676  the same for stripe 3
``collector``      230.610-317.304 x 134.676-158.760  ``u_collect.*``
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
``src_*``, ``clk``                       north, over the front end (130.5-187.4 um)  M5
``rst_n``, ``scan_*``, ``test_mode``     north                                       M5
``out_*``                                east, in the band (128.0-158.1 um)          M6
``rr_out_*``                             east, over stripe 3 (31.6-105.7 um)         M6
``rr_in_*``, ``fab_clk``, ``fab_rst_n``  west, over stripe 0 (31.4-105.9 um)         M6
``VDD``, ``VSS``                         every M7 strap                              M7
=======================================  ==========================================  =====

The read-return bus crosses the stripes on M6. The top routes on M2 to M7.

The 1.15 GHz grade uses this floorplan unchanged: outline, partition
outlines and places, macros, regions and grid. The pin placer orders each
group of pins by the netlist, which differs between the grades, so the
grade does not place its top pins but copies them, shape for shape, from
the base's floorplan database (``build/shuksan_vrt/2_1_floorplan.def``).
The floorplan stage stops if a port of the grade has no pin there.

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
want 45 nm between them. Sign-off draws each partition's current at the
middle of each of its M5 pins, and the M6 pattern is offset so that one
supply pair straddles the stripes' centre line (ground below), with the
6 um pitch repeated from there. Before, the nearest M6 crossing stood 1.2 to
1.6 um from that line, and those stretches of the 0.12 um stripe pins
carried most of the drop (2.85% on VDD and 3.23% on VSS in run 105). With
the offset the top's static drop is 1.26% on VDD and 1.29% on VSS against
its share of 2.4% (run 204). The M7 pitch of 6 um, halved from 12 um in run
104, stays.

Late change
-----------

The late change moves the read-return exit to the eastern third of the south
edge. Two reservations in the base layout keep room for it, and the change
removes them:

* a placement blockage over the south 30 um of the channel between stripes 2
  and 3 (232.190-239.044 x 0.540-30.576 um), below read-return stage 2, for
  the buffers of the new exit. It stops 0.5 um short of the channel's sides,
  where the rows end in fixed end caps. Stage 2 starts at x = 231.690 um,
  inside the eastern third of the die (east of 211.896 um);
* an M7 routing blockage over the west 30 um of stripe 3 (240.624-270.624 x
  0-116.676 um), for the wires from stage 2 down to the south edge. It
  holds 469 M7 tracks, 360 of them clear of the five pairs of supply straps
  that cross it, against the 321 wires of the bus, so the exit's pins must
  stand one to a track. It is made after the power grid, which would
  otherwise stop its M7 straps there.

The change puts ``rr_out_valid`` and then ``rr_out_data[0]`` to
``rr_out_data[319]`` on M7 along the south edge from west to east, from
240.656 to 270.544 um, one pin to a free track (run 300).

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

The routed top meets setup at SS by +61.3 ps and hold at FF by +12.3 ps in
sign-off (run 204), with the partitions timed by their views. Figures that
pass through the stripes' memories are estimates, since the memories have
a typical view only.
