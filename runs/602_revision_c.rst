602: revision C, a metal-only ECO on release 1.3's routed stripes, and its tops
===============================================================================

Built in the build of run 600 (``make revision_c-layouts
revision_c-layouts-1150``); revision B's front-end abstract was written
again with the wires' own shapes on M3 (commit f112373) before the tops'
runs below.

The change
----------

``build/revision_c/vrt_stripe/mapping.txt`` (and the grade's) maps revision
C's logic onto 28 spares of each stripe: 5 SDFHx1, 5 XNOR2, 5 BUFx2, 3
XOR2, 2 AOI21, 2 NOR2, 2 INVx2, 2 AOI22, 2 OAI22; 280 spares stay unused.
60 nets are the change's (23 new). The own checks of
``make revision_c-owncheck`` in the base grade::

  nets held byte-identical: 16350, nets of the change: 60 (23 new), routed again: 60
  layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
  PASS  cells, fill, pins, supply grid and 16350 held nets as in build/vrt_stripe/6_final.def
  clock latency against the start: 3537 sinks, largest difference +0.489 ps (u_readout.m1_center[25]$_DFFE_PP_/CLK late), tolerance 1.0 ps
  PASS  clock latency of every sink within 1.0 ps of the start
  paths of the change: 28 spares, worst setup 242.9 ps at SS, worst hold 64.2 ps at FF
  spare check vrt_stripe_c: PASS
  scan shift shuksan_vrt: 24 of 24 chains flushed, 22476 flops: PASS
  IR drop VDD added: 1.670% (top 1.259% and worst partition 0.411%, at most 3%): PASS
  IR drop VSS added: 1.668% (top 1.289% and worst partition 0.379%, at most 3%): PASS
  four-state check passed

The same call's ``targets`` failed only on ``utilization vrt_proj: 77.4%``,
revision B's front end, which revision C takes (``signoff/pending``,
``revision_b_placed_utilization``). Pictures: ``doc/images/revision_c/``
(``make revision_c-pictures``, ``-1150``): the 28 used spares on the
placement, and the change's own wires; 4 of its 60 nets are left with their
driver alone and have no wire.

Sign-off
--------

``signoff run signoff/NAME.toml -j 4`` for the stripes and ``-j 5
--record`` for the tops, in the working build:

========================  =============  ==================  =========  ============  ===========================
Configuration             Verdict        Setup / hold (ps)   Power      IR VDD / VSS  Bench
========================  =============  ==================  =========  ============  ===========================
``vrt_stripe_c``          SIGNOFF PASS   +15.1 / +14.0       50.68 mW   0.41 / 0.38%  mutants 100% and 90%,
                          (30 passed)                                                 99.55% lines, 98.80% branches
``vrt_stripe_1150_c``     SIGNOFF PASS   +13.8 / +14.3       53.29 mW   0.44 / 0.40%  the same
                          (30 passed)
``shuksan_vrt_c``         SIGNOFF PASS   +73.0 / +14.6       215.40 mW  1.26 / 1.29%  mutants 93.3% and 95%,
                          (30 passed)                                                 99.74% lines, 99.31% branches
``shuksan_vrt_eco_c``     SIGNOFF PASS   +28.9 / +15.5       215.47 mW  1.26 / 1.29%  the same
                          (30 passed)
``shuksan_vrt_1150_c``    SIGNOFF PASS   +80.0 / +9.3        227.36 mW  1.32 / 1.35%  the same
                          (30 passed)
========================  =============  ==================  =========  ============  ===========================

The stripes' ``frozen`` held base layers, placement, clock tree, ports,
pins, pin order and outline from release 1.3's routed stripe, and the goals
``metal_only_cells_added``, ``_removed``, ``_moved`` and ``_resized`` were
0. Before the front-end abstract's M3 change, ``shuksan_vrt_1150_c`` failed
``routing`` alone (29 passed)::

  fail rules/Metal_Spacing/M3: 1 ... inst:u_proj and net1990 at 173.889 156.037 um

The bloated M3 obstruction of revision B's front end reached 0.022 um from
the top's M3 wire; the wires' own shapes keep at least 0.05 um from it.
After the change the run above passed.

Revision B's tops
-----------------

``shuksan_vrt_b``, ``shuksan_vrt_eco_b`` and ``shuksan_vrt_1150_b`` (``-j
5 --record``) passed every check but ``power``, ``ir`` and ``levels``
(27, 29 and 27 passed): they read revision A's partition reports under
``build/signoff/``, which this build had not yet written. Revision A's
partitions were then signed off (run 600) and the three checks run again
with ``--only power,ir,levels --record`` and their own ``--out``: all
three checks passed on each top (SIGNOFF PARTIAL, as ``--only`` gives):
215.38, 215.45 and 227.34 mW, IR 1.26 / 1.29%, 1.26 / 1.29% and 1.32 /
1.35%. Setup / hold: +73.0 / +14.6, +28.9 / +15.5 and +80.1 / +9.3 ps.
No single run of these tops has yet given SIGNOFF PASS.

Not run
-------

The release call (``make signoff-revision_c`` with ``--release`` in a
clean checkout) has not been run, nor has ``make handoff-revision_c``
since the front-end abstract changed (it ran before, and wrote every
view).
