401: the 1.15 GHz grade signed off
==================================

The grade was built again with the shares of the Constraints manual (250 ps
for each partition pin, 339.6 ps for the top between partitions), by
``make GRADE=1150`` with ``THREADS=4`` for the partitions and 8 for the top.
RTL, floorplans and every flow setting are the base's. Only the grade's
clock period differs.

Partitions
----------

With 20 ps more for its update inputs, hold repair in the stripe no longer
ran into setup: the trial had stopped at +4.4 ps at FF.

==============  ===================  ===================  =====
Level           Trial (run 400)      This run             SLVT
==============  ===================  ===================  =====
``vrt_stripe``  +10.6 ps, +4.4 ps    +13.1 ps, +12.9 ps   1.9%
``vrt_proj``    +15.6 ps, +14.3 ps   +17.4 ps, +14.1 ps
==============  ===================  ===================  =====

Setup at SS and hold at FF, extracted, in the flow's own timing.

The top's pins
--------------

The first top of this run routed at +41.8 ps and +15.0 ps, but 903 of its
963 pins stood elsewhere than in the base, although the outline, the
partition places and the macros were the same. The pin placer orders each
constrained group of pins by the netlist that it connects, and the grade's
netlist is not the base's. A grade that moves the SoC's pins is no drop-in,
so the top's floorplan now copies every pin shape from the base's floorplan
DEF and stops if a port has no pin there (seen to fail with one pin taken
out of the DEF). With the base's pins the top routed at +88.3 ps and
+12.5 ps (SLVT 4.7%). The pin-order files of the two grades' tops, written by
``make handoff``, are identical. The partitions' pin orders differ, which
only the grade's own top sees.

Sign-off
--------

Each configuration went through the whole command with ``--record``:

==================  ============  =========  ========  ==============
Configuration       Verdict       Setup      Hold      IR VDD / VSS
==================  ============  =========  ========  ==============
``vrt_stripe_1150``  SIGNOFF PASS  +15.6 ps   +11.4 ps  0.438 / 0.404%
``vrt_proj_1150``    SIGNOFF PASS  +22.6 ps   +13.8 ps  0.147 / 0.131%
``shuksan_vrt_1150`` SIGNOFF PASS  +91.7 ps   +11.1 ps  1.321 / 1.352%
==================  ============  =========  ========  ==============

A second draw of the DRC windows on the grade's top (``--only drc --seed
2``) passed as well: 103 further windows of 512.

The top's worst setup path runs from ``out_ready`` into the collector, its
worst output from the front end's ``src_next_ready``. Its levels check read
the two partitions' runs above on the same GDS::

  PASS  levels       vrt_proj build/signoff/vrt_proj_1150/report.json says PASS
                     vrt_stripe build/signoff/vrt_stripe_1150/report.json says PASS
  SIGNOFF PASS shuksan_vrt_1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bench, coverage and mutants run on the same RTL and bench as the
base, with the same draw, and the same mutants survive: four in the front
end, two in the stripe and three at the top.

Own checks of the grade
-----------------------

::

  scan shift vrt_stripe: 4 of 4 chains flushed, 3485 flops: PASS
  scan shift vrt_proj: 4 of 4 chains flushed, 1647 flops: PASS
  scan shift shuksan_vrt: 24 of 24 chains flushed, 22042 flops: PASS
  flat timing func: setup SS +17.4 ps, hold FF +11.1 ps (between registers +17.4, +13.0), clk skew 35.4 ps at SS (at most 100), 21396 registers: PASS
  flat timing shift: setup SS +6170.8 ps, hold FF +11.1 ps (between registers +9147.8, +13.0), clk skew 35.4 ps at SS (at most 100), 21396 registers: PASS
  SLVT design: 2.7% (2486 of 93498 cells, 4 stripes, 1 front end): PASS
  IR drop VDD added: 1.759% (top 1.321% and worst partition 0.438%, at most 3%): PASS
  IR drop VSS added: 1.756% (top 1.352% and worst partition 0.404%, at most 3%): PASS
  targets: 0 failed: PASS

The first flat run of this top failed on one driver without parasitics, an
adder's carry output with no net at all. The check now passes over a driver
that has no net, and still fails on a loaded net without parasitics (seen
with one net taken out of the top's SPEF).

The SLVT share of each level is 1.9% in the stripe, 2.2% in the front end
and 4.7% in the top. Starting utilization is 53.3% in the stripe and 58.1%
in the front end. The four-state check runs on the RTL that both grades
share and was not repeated for the grade.
