001: front end, first placement
===============================

The front end synthesized to 5,799 cells and 909.4 um2 of standard cells,
against the plan's estimate of 19,000 cells. At 58% utilization that area
needs 1,568 um2 of rows, so the core was sized at 1,034 sites by 104 rows
(55.84 x 28.08 um), keeping the 28 um height of the north band, in place of
the plan's 140 x 28 um.

The first power grid put the core on the die edge. The rails of the bottom
and top rows then lay half outside the die, and the grid generator dropped
every via from M2 to M5 on them (VSS rails at y 0.004 and 28.076 um). A
core margin of 0.54 um on every side keeps every rail inside
the die, and no via was dropped after that. The
placement after repair, with ideal clocks:

==================  ===========
Figure              Value
==================  ===========
setup WNS, SS       +43.9 ps
hold WNS, FF        +2.3 ps
placed cell area    1081.3 um2
overflow            0.099
==================  ===========

Hold was not repaired, since no clock tree is built yet.
