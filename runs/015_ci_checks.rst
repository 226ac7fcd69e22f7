015: stripe, the checks of continuous integration
=================================================

``make ci`` takes the stripe through the scan stitch, proves that netlist
equal to the RTL, and runs the floorplan check on the legal placement. It
passed, with these lines in its logs (equivalence took under a minute)::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  assuming inputs held at constants: scan_en=0
  constraints: every endpoint timed
  floorplan check: all passed

Each check was seen to fail:

========================================  ======================================
Fault put in a copy                       Result
========================================  ======================================
one ``AND2x2`` of the netlist made        equivalence check failed (exit 1),
an ``OR2x2``                              pointing at net ``_14864_``
``get_ports rd_credits`` in the           the stage stops, as the name
constraints                               matches nothing
output delay of ``upd_*_credit``          ``check_setup`` gaps, stage stops
removed                                   (run 014)
floorplan check on the placement of       ``keepouts`` failed: 178 cells within
the scan stitch                           2 um of a macro
========================================  ======================================

The last row is why the floorplan check runs on ``3_4_detail_place``: the
global placement does not yet keep the cells out of the macros' halos,
which the detailed placement does. An illegal macro and an open supply were
not put in on purpose; ``check_macros`` and ``check_supplies`` stop the
stages on them, beside ``check_power_grid`` in the grid stage.
