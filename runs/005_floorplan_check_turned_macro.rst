005: floorplan check on a turned macro
======================================

``scripts/check_floorplan.tcl`` passed on both placed partitions. To see it
fail, the placed stripe was copied with the west column's bank 0 turned
from MY to R0 (``setOrient R0`` on that instance, written to
``build/vrt_stripe/check_bad/turned_macro.odb``), and the check was run on
that copy::

  make vrt_stripe-check CHECK_DB=build/vrt_stripe/check_bad/turned_macro.odb

It failed, and make stopped with an error::

  FAIL  keepouts       2926 cells within 2.0 um of a macro
  FAIL  macro_fgbank0  g_layer\[0\].g_bank\[0\].u_band.u_ram R0 (plan MY) at 17.260 0.576, flush west 0, stacked 1, pins face the logic 0
  floorplan check: 2 failed

Turning the macro about its origin also moved it into the logic, so the
keep-out check failed beside the orientation, flush and pin-face checks.
The other checks (chains, pins, layers, utilization) passed on the copy.
