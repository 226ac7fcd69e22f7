105: the top's whole sign-off run
=================================

The top, routed with both partitions merged (runs 100 to 104), was run
through the whole sign-off command with ``--record``. The three failing
checks are listed as open, so the verdict is SIGNOFF OPEN::

  OPEN  crossings    3 of 4 items passed, 82 s
        fail reset/rst_n: fab_rst_n reaches u_rr_pipe.u_stage2_gate.u_icg.ENA, which is no flip-flop, ...
             rst_n to u_core_reset.port_en: stage 1 of 2 (u_core_reset.port_en) must feed one flip-flop
             of its own clock and nothing else, and feeds out_last, out_valid, src_next_ready and 149 more
  PASS  slack        36 of 36 items passed, 146 s
  PASS  gatesim      24 of 24 items passed, 533 s
  OPEN  ir           0 of 2 items passed, 601 s
        fail drop/VDD: 2.853 % (at most 2), 20 mV at u_stripe2 (181.788, 65.106)
        fail drop/VSS: 3.2313 % (at most 2), 22.6 mV at u_stripe1 (111.228, 65.11)
  OPEN  drc          3 of 4 items passed, 791 s
        fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at (170.17, 140.02) ...
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF OPEN shuksan_vrt (not signed off): 26 passed; open: crossings, ir, drc

==========================  ==================================================
Figure (sign-off)           Value
==========================  ==================================================
setup WNS, all modes        +95.3 ps
hold WNS, all modes         +4.5 ps
clock latency, skew, slew   358 ps, 34 ps, 35 ps (the top's own registers)
placed cells                23,631 (11,747 synthesized), utilization 74%
power, workload             214.7 mW, of which 206.2 mW in the partitions
IR drop                     2.85% VDD, 3.23% VSS
router violations, DRC      0, 6 (M5.S.2)
mutants, all / control      93% / 95%; coverage 99.7% lines, 99.0% branches
==========================  ==================================================

Causes, as read from the reports:

* crossings: the test-mode bypass of each reset synchronizer selects the pin
  with ``test_mode``. The reset scheme traces that path to the port-enable
  flop and, on the fabric side, to the stage-2 clock gate's enable, although
  ``test_mode`` is held at 0 in ``func``. Reworking the bypass changes the
  frozen RTL and is left open.
* ir: the drop peaks at the centre of each stripe, where its own grid takes
  the supply from the top's M6 and M7. Halving the M7 pitch took it from
  3.79% to 2.85% on VDD; M6 straps added over the partitions did not help.
  The figure rests on the memories' power of the specification, not on a
  characterized view.
* drc: six line ends of the top's M5 wires stop in the openings that the
  abstract cuts around the front end's south pins.

The project's own checks on the same layouts (``make owncheck``): every scan
chain of every level flushes; flat timing in ``func`` gives setup +28.7 ps,
hold +10.3 ps and a clock spread of 47.3 ps over all 21,396 ``clk``
registers; flat timing in ``shift`` misses hold by 5.4 ps from ``rst_n``
through the test-mode bypass to ``u_core_reset.rst_part``, because the flat
port reference is the mean arrival over every level's registers; the SLVT
share is 0.6%; the drops of the levels added are 3.28% on VDD and 3.63% on
VSS against 3%.

The late change's budgets were read off the same routed top at SS. From the
collector's output registers to the ``out_*`` pins the longest path takes
326 ps, and from the port-enable flop that masks ``out_valid`` 418 ps,
against 943 - 30 - 470 = 443 ps. From read-return stage 2 to today's east
pins the longest path takes 317 ps. Stage 2 stands at x 213 to 218 um, inside
the eastern third, and the route down to the south edge over the reserved M7
tracks is about 135 um; at the measured 2.6 to 3.1 ps/um and about 70 ps from
clock to output that gives an estimate of 420 to 490 ps against 1250 - 35 -
625 = 590 ps. The second figure is an estimate from distance; the change
itself has not been made.
