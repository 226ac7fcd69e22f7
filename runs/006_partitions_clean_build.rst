006: both partitions from a clean build folder
==============================================

``make vrt_stripe-clean vrt_proj-clean`` and ``make all`` rebuilt both
partitions through placement in 80 s with 4 threads, and ``make check``
passed on both. A second run with an unchanged checkout, after ``touch`` on
an RTL file, a constraint file and a stage script, ran no tool. Rerunning
the floorplan stage by hand gave an ``.odb`` and a DEF with the same
checksums, so a stage whose output does not change stops the rebuild there.

=========================  ============  ============
Figure                     vrt_stripe    vrt_proj
=========================  ============  ============
standard cells, synthesis  13,452        5,778
macros                     6             0
cell area, synthesis       1986 um2      904 um2
SLVT cells, synthesis      3.0%          5.8%
synthesis WNS              +16.6 ps      +2.7 ps
utilization (rows)         0.526         0.577
scan flops, chains         3537, 4       1647, 4
setup WNS, SS, placed      +29.4 ps      +52.7 ps
setup TNS, SS              0             0
hold WNS, FF, placed       +0.4 ps       +6.1 ps
placed cell area           2377 um2      1074 um2
SLVT cells, placed         2.5%          2.4%
overflow, global place     0.099         0.099
=========================  ============  ============

All slacks are with ideal clocks and placement parasitics. The stripe's
worst path is still the reset mask of run 002; its worst path between
registers has +34.0 ps. No clock tree, routing or DRC was run.
