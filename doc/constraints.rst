Constraints
===========

Shuksan-VRT runs on the core clock ``clk`` and, in the top's read-return
pipeline only, on the fabric clock ``fab_clk``. Each level has one SDC file
for each mode, ``constraints/LEVEL_MODE.sdc``, arranged by clock and then by
interface. Times are in ps and loads in fF, as in the ASAP7 libraries.

=============  ==========================  ==============================
Mode           Clocks                      Scan controls
=============  ==========================  ==============================
``func``       ``clk`` 943, ``fab_clk``    ``scan_en`` and ``test_mode``
               1250 (top only)             at 0
``shift``      both at 10000               both at 1
=============  ==========================  ==============================

Margins
-------

Every level uses the same margins in both modes: a setup uncertainty of
30 ps on ``clk`` and 35 ps on ``fab_clk``, a hold uncertainty of 8 ps, and
timing derates of 0.95 (early) and 1.05 (late) on cell and net delays. The
memories (``fakeram_256x64``, ``fakeregfile_64x64``) have a typical view
only, so their cell delays are derated by 0.90 and 1.10 instead. Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

Port budgets count from the mean clock arrival at the registers. Each file
sources ``/opt/signoff/sdc.tcl`` after the clocks, case analysis, drivers
and loads, and gives its port delays relative to ``[at_mean_arrival CLOCK]``.

``clk`` and ``fab_clk`` are asynchronous, and no path joins the two
domains in either mode. The top's files therefore declare no clock groups,
which would only hide such a path if one were added. The crossing check of
sign-off finds none at the top (run 204).

Top ports
---------

=====================================  ========  ======  =======
Ports                                  Clock     Input   Output
=====================================  ========  ======  =======
``src_*`` (source streams)             clk       420     420
``out_*`` (output stream)              clk       360     360
``rr_*`` (read return)                 fab_clk   500     500
=====================================  ========  ======  =======

Each is the ``-max`` delay; every ``-min`` delay is 0. ``rst_n`` and
``fab_rst_n`` are asserted asynchronously and released through a
synchronizer. They are bounded by a ``set_max_delay`` of one period of their
clock with ``-ignore_clock_latency``, and have no hold check.

Partition ports
---------------

Every partition port that the ``func`` mode times is driven by a flop and
captured by a flop, in another partition or in the top. Such a path has
943 ps less 30 ps of setup uncertainty, 913 ps in all, which is shared out
as follows.

=====================================  =========
Share                                  ps
=====================================  =========
driving partition, clock to pin        250
top (wires, repeaters, its own logic)  413
receiving partition, pin to flop       250
=====================================  =========

A partition therefore sees each input arrive 663 ps after the clock
(913 - 250) and must deliver each output 663 ps before the next edge. The
top's share covers the longest wires of the plan: the requests from the
front end to stripes 0 and 3 (about 200 um) and the edge exchange between
neighbouring stripes. Partition inputs have a ``-min`` delay of 0, so each
partition keeps its own hold margin at its pins.

The synchronized reset ``rst`` of each partition is a partition input like
the others, since the top drives it from a flop and every partition
registers it before use. One group differs from this rule:

=====================================  ======  =============================
Ports                                  Delay   Reason
=====================================  ======  =============================
``src_*`` of ``vrt_proj``              520     the top's 420 ps and 100 ps
                                               of wire from the north pins
=====================================  ======  =============================

The 1.15 GHz grade
------------------

The 1.15 GHz grade of the base runs ``clk`` at 869.6 ps. Margins, derates,
drivers and loads, the top's port budgets, ``fab_clk`` and the ``shift``
mode stay as in the base. Both grades read the same files: a run of the
grade sets the Tcl variable ``speed_grade`` to ``1150`` before a file is
read, the layout flow from ``GRADE=1150`` and sign-off from the grade's
configurations, and the period is the only value that follows from it.

A path between partitions then has 869.6 - 30 = 839.6 ps. The partitions
keep their 250 ps at each pin, and the 73.4 ps come out of the top's share.

=====================================  ======  ======
Share, ps                              Base    Grade
=====================================  ======  ======
driving partition, clock to pin        250     250
top (wires, repeaters, its own logic)  413     339.6
receiving partition, pin to flop       250     250
=====================================  ======  ======

A partition of the grade therefore sees each input arrive 589.6 ps after the
clock and delivers each output 589.6 ps before the next edge. Where the top
itself drives or captures the path, it has 589.6 ps. ``src_*`` of
``vrt_proj`` stay at 520 ps, which leaves the front end 319.6 ps.

The shares come from the grade's trial (run 400), which took the base's RTL,
floorplans and scripts to the routed layout at 869.6 ps with an even cut of
every share to 230 ps. Its flat timing gave these worst paths through the
partitions' pins at SS, with the time that each level holds of the data
path:

=======================================  ======  =======  =====  =======
Pins                                     Slack   Driver   Top    Receiver
=======================================  ======  =======  =====  =======
requests, front end to crossbar          +103.2  156      422    top
readout, stripes to collector            +99.9   163      490    top
updates, crossbar to stripes             +294.6  top      276    166
edge exchange, stripe to stripe          +452.3  147      0      147
source streams, pins to front end        +132.6  pin      493    134
source ready, front end to pins          +50.1   264      67     pin
=======================================  ======  =======  =====  =======

Every path that the top carries between levels kept 99.9 ps or more, so the
top's share can give up the period's 73.4 ps. The partitions could not: in
the stripe's own timing its update inputs used 219 ps of the 230, since
each carries two hold buffers, and hold at FF was left at +4.4 ps. Their
shares therefore stay at 250 ps.

Static and test inputs
----------------------

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. The chains carry no data there, so paths from ``scan_in`` and to
``scan_out`` are false paths for setup. Their hold checks stay, with input
and output delays of 0, because the first flop of each chain still captures
``scan_in`` at every edge. ``has_west`` and ``has_east`` are tied to
constants by the top and get no budget. They are bounded by a
``set_max_delay`` of one period and have no hold check, so no endpoint is
left unconstrained.

In ``shift`` mode both clocks run at 10 ns and every port, scan ports
included, has a budget of 3000 ps in and out, but for the top's reset pins.
These are bounded there as in ``func``, by one period of 10 ns, with no hold
check. On the top, ``scan_in[23]`` and ``scan_out[23]`` belong to the
``fab_clk`` chain and are timed on that clock.

The layout flow reads the ``func`` file with the case analysis on
``scan_en`` and ``test_mode`` removed, so that shift paths get hold repair
and the scan enable gets its buffer tree.

Late change
-----------

The late change is built as an ECO on the routed top and keeps the base's
constraints except for two port groups. Its ``func`` file is the base's
with ``eco/constraints.patch`` applied to a copy in
``build/shuksan_vrt_eco/constraints/``, which the layout steps of the change
and its sign-off read. Its ``shift`` file is an unchanged copy, since the
tester's budgets stay at 3000 ps.

==========================================  ======  ========  ====  ===========
Ports                                       Delay   Clock     Base  Late change
==========================================  ======  ========  ====  ===========
``out_valid``, ``out_last``, ``out_data``   output  clk       360   470
``out_ready``                               input   clk       360   470
``rr_out_valid``, ``rr_out_data``           output  fab_clk   500   625
``rr_in_valid``, ``rr_in_data``             input   fab_clk   500   500
==========================================  ======  ========  ====  ===========

The ``-min`` delays stay at 0. An output of the stream therefore has
943 - 30 - 470 = 443 ps from the mean clock arrival to its pin, and
``out_ready`` as long from its pin to the register that takes it. The
read-return exit has 1250 - 35 - 625 = 590 ps from the mean clock arrival
at stage 2 to its new pins on the south edge.
