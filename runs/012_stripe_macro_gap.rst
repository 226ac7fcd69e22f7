012: stripe, gap between stacked macros
=======================================

With the pins clear of the straps, the stripe routed with two violations,
one in each macro column, at the seam between bank 0 and bank 1::

  violation type: Metal Spacing
    srcs: net:_03538_ inst:g_layer\[0\].g_bank\[0\].u_band.u_ram
    bbox = (17.2360, 42.5760) - (17.2600, 42.6240) on Layer M4

Each ``fakeram_256x64`` has its lowest signal pin (``rd_out[0]``) 0.048 um
above its lower edge, and an obstruction over M1 to M4 up to its upper
edge. Abutted, bank 1's lowest pin stands 0.048 um from bank 0's
obstruction, which M4 treats as wide metal with a spacing of 0.072 um, so
any wire on that pin breaks the rule.

The macros in each column now stand 0.192 um apart (four M4 tracks), which
makes the columns 112.38 um tall in place of 112 um. The edge pins keep
15.1 um of each side edge above the columns, where 67 pins at two tracks
each need 6.4 um. The floorplan check holds the columns to the new height
and gap.

==========================  =============  =============
Figure                      Before         After
==========================  =============  =============
router violations           2              0
column height               112.000 um     112.384 um
==========================  =============  =============
