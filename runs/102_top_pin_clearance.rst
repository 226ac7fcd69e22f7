102: top, routed with the partitions' pins cleared
==================================================

On the routed partitions' views the top's detailed route left 219
violations and the route repair 201. The final stage then refused to
extract::

  [WARNING RCX-0572] Net _03021_ touches metal of another net.
  [ERROR RCX-0577] 21 faults of the layout; no parasitics are kept.

164 of the violations were metal spacing on M5 between a top net and a
partition instance, each over a pin at the north edge of a stripe, for
example ``net:_07896_ inst:u_stripe0`` at (25.224, 129.552) on the pin
``upd_fg_rec[9]``. The abstracts grow the partition's wires into
obstructions that cover the pins themselves (466 of 519 signal pins of
the stripe, 367 of 370 of the front end), so any via or jog that the
router puts at a pin lies against the obstruction. Closing M4 in a strip
outside each row of pins made it worse (383 violations), since the router
then made its jogs inside the pins.

The top now reads a copy of each hand-off abstract in which the
obstruction on a pin's layer is cut back to 0.1 um around every signal
pin (``flow/shuksan_vrt/clear_pins.py``, 6.6 um2 of the stripe's and
5.3 um2 of the front end's obstruction). A cut of 0.05 um still left 241
violations. The partitions' own GDS, merged into the top's, holds the
real shapes there, so the layout checks on the GDS see what the cut
abstract hides.

===============================  ================  ================
Figure                           Abstracts as      Pins cleared
                                 handed off
===============================  ================  ================
router violations, detailed      219               0
router violations, route repair  201               0
extraction                       21 shorts         clean
setup WNS, SS, extracted         -                 +73.9 ps
hold WNS, FF, extracted          -                 +10.3 ps
standard cells                   -                 22,821
===============================  ================  ================

Global routing left 513 gcell edges over the capacity less its 25%
adjustment, all with free tracks, most of them on M6 and M2 in the
channel between stripe 2 and the front end. Timing is by the partitions'
Liberty views. A flat timing with the partitions' routed netlists and
parasitics gave +28.7 ps of setup at SS and +6.6 ps of hold at FF.

The cut belongs in the partitions' abstract stage, so that the hand-off
views carry it. Until then sign-off of the top reads the cleared copies.
