013: both partitions, timing after routing
==========================================

The first final reports gave hold misses that global routing had not shown:

==========================  =============  =============
Hold WNS, FF                vrt_proj       vrt_stripe
==========================  =============  =============
global routes, repaired     +15.0 ps       +15.0 ps
final report, first         -4.7 ps        -19.7 ps (TNS -667 ps)
==========================  =============  =============

The final stage had run ``extract_parasitics`` and reported at once, but
the timer takes extracted parasitics only through SPEF, so the report went
by other figures. The stage now writes ``6_final.spef`` and reads it back
before it reports. A sign-off run of the front end's ``slack`` and
``electrical`` checks then agreed with the corrected report:

==========================  =============  =============
vrt_proj                    Final report   Sign-off
==========================  =============  =============
setup WNS                   +30.0 ps       +36.3 ps
hold WNS                    +14.3 ps       +14.1 ps
==========================  =============  =============

The same report showed input ports of the stripe driving logic directly,
for example ``edge_w_in_data[38]`` into three ``AO32x1`` gates, although
the repair stage had buffered every port. Setup repair on the global routes
had taken the buffers out. Every setup repair now runs with
``-skip_buffer_removal``, and the ports keep their buffers to the end.

Two changes were kept as safeguards. A stage after detailed routing repairs
setup and hold on extracted parasitics and routes the changed nets again;
in the runs since, it found nothing below its margins. After the clock tree
the estimates follow the kit's extraction rules; a run of the stripe
without them came out slightly worse after extraction (setup +3.5 ps and
hold +11.9 ps, against +7.6 ps and +13.8 ps).
