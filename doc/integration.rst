Integration notes
=================

Shuksan-VRT is delivered as one hardened block with its two hardened
partitions inside. The SoC instantiates it once. This manual gives what the
chip needs beyond the ports of Interface.

Views
-----

==================  ========================================================
View                Contents
==================  ========================================================
GDS                 the block with both partitions merged
LEF                 abstract of the block: outline, pins, obstructions on M1
                    to M7, supply pins on M7
Liberty             timing views at SS 0.63 V 100 C, TT and FF, each written
                    in a session with that corner alone
Netlist             the final Verilog netlist of each level
SPEF                extracted parasitics of each level at each corner
SDC                 the block's constraints for ``func`` and ``shift``
Pin order           edge and order of every pin
==================  ========================================================

Clocks and resets
-----------------

``clk`` (943 ps) and ``fab_clk`` (1250 ps) are asynchronous to each other.
No path crosses between them inside the block, so the SoC may time them as
separate groups. Both reset pins are asynchronous and are synchronized
inside; a pulse must last at least three cycles of its clock. A core reset
drops ``src_*_ready`` and ``out_valid``; the block takes no source word for
about 20 cycles after release while it clears its hit flags. A fabric reset
drops ``rr_out_valid`` only.

The port budgets are the specification's, counted from the mean clock
arrival at the block's port registers: source streams 420 ps in and out,
output 360 ps out and in, read return 500 ps in and out, and 3 ns at 10 ns in
``shift``. Port drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF.

Placement of the pins
---------------------

=====================  ======================================================
Pins                   Edge
=====================  ======================================================
source streams         north, above the front end
``clk``, ``rst_n``,    north
test
``out_*``              east, in the north band
``rr_in_*``,           west
``fab_clk``,
``fab_rst_n``
``rr_out_*``           east, over stripe 3 (base); eastern third of the south
                       edge in the late change
=====================  ======================================================

Power
-----

The block brings its supplies out on M7 straps. The SoC grid on M8 feeds it
where its straps cross them. The block's static drop share is 3% per rail,
split as 2% for the top and 1% for each partition.

Test
----

Full scan with 24 chains: 16 in the stripes, 4 in the front end, 3 in the
top's ``clk`` domain and 1 in its ``fab_clk`` domain. Chains invert, since
the scan flops have only an inverted output. Shift with ``scan_en`` and
``test_mode`` at 1 and both clocks at up to 100 MHz.
