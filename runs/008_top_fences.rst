008: top, fences for the crossbar and the collector
===================================================

Regions for the crossbar's queues over their stripes broke timing, because
the tool takes every region as a fence: cells outside its group are kept
out. The queues' multiplexers and arbiters have numbered names from
synthesis, matched no pattern, and were placed in the channels, down to
y = 25 um between stripes 1 and 2 (``_17389_``, 254 ps on one stage). Each
step below answers the failing path of the one before.

====  ===============================================  ========  ==========
Step  Change                                           WNS, SS   TNS, SS
====  ===============================================  ========  ==========
1     crossbar regions 20 um tall across the band, by  -621 ps   -37,363 ps
      name, and the collector's above them
2     update registers added by the stripe pins that   -486 ps   -43,343 ps
      they drive (their names are the ports')
3     numbered logic joins a fence when all fenced     -372 ps   -7,360 ps
      cells on its nets lie in that fence
4     the same with only numbered names joining, and   -366 ps   -4,114 ps
      strips of 18 um above the stripes
5     crossbar 1 and 2 beside the front end, the band  -8.5 ps   -8.5 ps
      under it free
====  ===============================================  ========  ==========

After step 3 the worst path ran from ``rel_row_q`` to ``rel_row_min_q``,
the released-row minimum, which serves all four stripes and belongs to no
fence. Its compare chain was split on both sides of the fence under the
front end, with 30 um of wire between its halves. Step 5 leaves the band
under the front end, and above each channel, to such logic. A step without
a fence for the collector (+46.1 ps) let its buffers spread from x = 105 to
217 um and down the channel between stripes 1 and 2, so the collector keeps
its fence in the north-east.

==================  ==========
Figure, step 5      Value
==================  ==========
hold WNS, FF        +12.6 ps
standard cells      18,274
placed cell area    3642.5 um2
overflow            0.097
HPWL                283,013 um
==================  ==========

The stitch's placement ran without its timing-driven pass in these steps.
Timing is with ideal clocks and placement parasitics.
