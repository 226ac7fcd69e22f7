003: stripe, first placement
============================

The stripe synthesized to 13,358 standard cells and 2,005 um2 of them,
against an estimate of 21,000 cells. With the macro columns fixed at 112 um
and 16 um above them for the edge pins, the core is 474 rows tall, and the
width was chosen so that the cells fill 53% of the rows that remain after
the macros and their 2 um keep-outs: 1,098 sites (59.29 um) in place of the
plan's 69 um.

The macros stand in two columns from the south edge up (bank 0, bank 1,
flags). place_macro moved each column 0.036 um up, from y 0.540 to 0.576,
onto the M4 track grid. The west column is mirrored so that the pins of all
six macros face the logic between the columns.

==================  ===========
Figure              Value
==================  ===========
rows for cells      3778.1 um2
utilization         0.526
setup WNS, SS       +28.9 ps
hold WNS, FF        +0.6 ps
placed cell area    2365.4 um2
SLVT cells          1.9%
==================  ===========

The worst setup paths are the reset masks of run 002. On one VSS strap
next to the west flags macro (x 10.962 um) the grid generator dropped 22
via stacks from M2 to M5; ``check_power_grid`` found every shape of VDD
and VSS connected.
