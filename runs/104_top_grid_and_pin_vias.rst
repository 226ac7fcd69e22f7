104: top, supply drop and vias at the partitions' pins
======================================================

The first whole sign-off run of the routed top (run 103's layout, rebuilt
on the partitions' newer views) passed 26 checks and failed four::

  fail drop/VDD: 3.7896 % (at most 2), 26.5 mV at u_stripe2 (181.788, 65.106)
  fail drop/VSS: 4.0836 % (at most 2), 28.6 mV at u_stripe3 (251.964, 65.11)
  fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at
       (166.62, 139.91) in shuksan_vrt, (280.91, 129.54) in shuksan_vrt ...
  fail reset/rst_n: ... rst_n to u_core_reset.port_en: stage 1 of 2
       (u_core_reset.port_en) must feed one flip-flop of its own clock and
       nothing else, and feeds out_last, out_valid, src_next_ready and 149 more
  error run: runs/signoff.csv has no row for shuksan_vrt

Supply drop. Each stripe counts with the 50.6 mW of its own run, and the
worst node is the stripe's own supply node at its centre. The top's cells
drop 0.7% at most. M7 straps every 6 um in place of 12 um lowered the drop
to 2.85% (VDD) and 3.23% (VSS). A second set of M6 straps over the
partitions, halfway between those of the die, gave 3.41% and 3.15% with
the denser M7 and was not kept. The denser M7 leaves 363 of the 468 M7
tracks over the west of stripe 3 free for the late change's 321 wires
(405 before).

Vias at the pins. The four markers lie just inside the outlines of the
front end and stripe 3, on rows of pins, where a via of the top and one of
the partition meet under one pin. The layout had 315 vias between M3 and
M5 within 0.3 um inside a partition's edge along its rows of pins. The
grid stage now closes V3 and V4 over these bands, and the top reaches the
pins on their own layer or from M6. None of its vias is left there, and
the router still closed with no violation.

The scan inputs of the partitions counted as unlisted crossings, since
their setup is cut in the functional mode. They are now listed as static
in the sign-off configuration. The reset structure is the RTL's: the raw
resets mask the valid and ready outputs at once, as the specification
asks, which the reset scheme does not allow.

The whole sign-off run of this layout passed 26 checks (lvs, routing,
macros, slack in every mode and corner, clocks, sdc, levels among them)
and failed four:

===============================  ==============  ==============
Figure                           Run 103         This run
===============================  ==============  ==============
drop VDD, top's share 2%         3.79%           2.85%
drop VSS                         4.08%           3.23%
V4 spacing markers (sampled)     4               0
M5 end-to-end markers (sampled)  0               6
top vias at partition pins       315             0
setup WNS, SS, extracted         +102.1 ps       +73.3 ps
hold WNS, FF, extracted          +14.3 ps        +11.2 ps
standard cells                   24,202          23,631
===============================  ==============  ==============

The six M5 markers (``M5.S.2``, 17 nm) lie at the front end's south pins,
where a top wire runs 47 nm past the inner end of a pin, into the ring
that the cleared abstract opens, and ends 17 nm from a wire of the front
end. Closing M5 beyond the pins' inner ends as well made the router reach
those pins from M6, whose landings on neighbouring pins left 16
violations and two shorts, so that change was not kept. The DRC deck ran
on 108 of the die's 540 windows. ``crossings`` still fails on the reset
structure, and ``record`` has no row for the top.
