011: both partitions, first detailed route
==========================================

The first pass through the new stages (clock tree, hold, global route,
detailed route) left router violations on both partitions, all of them at
the die edges where the signal pins stand::

  vrt_proj:   router violations: 106  (57 Metal Spacing, 27 Short,
              10 Lef58EolKeepOut, 9 Min Area, 3 Lef58SpacingEndOfLine)
  vrt_stripe: router violations: 48   (33 Metal Spacing, 15 Short)

Every short paired a pin with a supply net, for example
``net:src_next_data[36] net:VDD`` on M5 at the north edge. The M5 straps
were drawn with ``-extend_to_boundary``, and the pins, placed on every M5
track before the grid existed, lay under them. The straps now end at the
core edge, 0.54 um inside the die, and the pins keep the tracks to
themselves. The straps stay the level's supply pins, which the top joins
from M6 over the partition.

The fill stage failed at once with ``DPL-0050 No fillers found for RVTN``:
the rows hold cells of all three threshold voltages, each with its own
implant, so fillers of one voltage cannot close every gap. The fill list
now holds ``FILLER`` and ``FILLERxp5`` of LVT, RVT and SLVT, and the stage
checks that the rows are full.

==========================  =============  =============
Router violations           Before         After
==========================  =============  =============
vrt_proj                    106            0
vrt_stripe                  48             2
==========================  =============  =============

The two left on the stripe are the subject of run 012.
