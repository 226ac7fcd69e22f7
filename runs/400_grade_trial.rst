400: trial of the 1.15 GHz grade
================================

The base's RTL, floorplans and scripts were run at 869.6 ps
(``make GRADE=1150``, ``THREADS=4`` for the partitions and 8 for the top),
with every partition's pin share cut evenly from 250 to 230 ps, to
placement at every level, then on to the routed layout. The top was placed
on the partitions' placed views (``SHUKSAN_VIEW_STAGE=3_4_detail_place``)
and routed on their routed views.

The flat timing at placement linked every level's placed netlist with the
wire estimates that the placement report writes, with ideal clocks
(``scripts/flat_timing.tcl`` with ``FLAT_STAGE=3_4_detail_place``).

Placement, ideal clocks, SS:

=============  ===========  ==========  ===============
Level          Setup        Hold (FF)   Base at 943 ps
=============  ===========  ==========  ===============
``vrt_stripe``  +48.1 ps    -9.8 ps     +59.3 ps
``vrt_proj``    +46.3 ps    +5.0 ps     +51.9 ps
``shuksan_vrt`` +0.8 ps     +14.3 ps    +0.2 ps
flat            +0.8 ps     -9.8 ps     not run
=============  ===========  ==========  ===============

Placement repair closes each level to about its own margin, so placement
shows where the logic is deep, not where the grade will miss. The top's
worst path was its own: a crossbar queue's read pointer selecting the
update register (+0.8 ps, a high-fanout select on ``INVx1`` and two
repeaters). Every class of path in the flat timing was positive, the
front end's internal paths at +46.3 ps and the stripes' at +72.1 ps.

The routed levels, each in its own timing and flat:

==============  ===========  ==========  =====  ===============
Level           Setup (SS)   Hold (FF)   SLVT   Base at 943 ps
==============  ===========  ==========  =====  ===============
``vrt_stripe``  +10.6 ps     +4.4 ps     8.3%   +10.8, +14.9
``vrt_proj``    +15.6 ps     +14.3 ps    2.1%   +34.7, +13.6
``shuksan_vrt`` +35.6 ps     +10.7 ps    1.2%   +52.8, +13.6
flat            +15.6 ps     +10.7 ps           +22.0, +12.8
==============  ===========  ==========  =====  ===============

Core skew across the hierarchy was 39.2 ps at SS. The candidates that the
base's records named came out as follows:

==========================================  ===================================
Path                                        Trial, routed
==========================================  ===================================
stripe stage R (SRAM read to ``w_data``)     +76.6 ps (+105.9 at 943 ps)
stripe update inputs                        219 of 230 ps in the stripe's
                                            own timing, two hold buffers each
requests, front end to crossbar             +103.2 ps flat
updates, crossbar to stripes                +294.6 ps flat
collector to ``out_*``                      +86.2 ps (``out_valid``) flat
source capture in the front end             +132.6 ps flat
hold buffers on scan and update paths       stripe hold +4.4 ps at FF
==========================================  ===================================

The flat timing's report of paths through each group of partition pins
(``func_ports.rpt``) gave every path that the top carries between levels
99.9 ps or more. The 73.4 ps therefore came out of the partitions' own
margins and the top's share. The partitions had none left: the stripe's
update inputs, which each carry two hold buffers, used 219 of their 230 ps,
and hold repair stopped at +4.4 ps at FF because more delay there would
have broken setup.

Decision: the partitions keep the base's 250 ps at each pin, and the top's
share between partitions drops from 413 to 339.6 ps (Constraints, The
1.15 GHz grade). Nothing was signed off from this trial.
