010: stripe, reset at the partition budget
==========================================

The stripe's RTL now registers ``rst`` before any use, and every credit and
valid output comes straight from a flop, so the reset path of run 002 no
longer reaches an output. The stripe's ``rst`` got back the partition
budget of every other input: 663 ps after the clock's mean arrival, with a
``-min`` of 0, in place of the 150 ps that the mask needed.

The stripe was then synthesized and placed again with everything else
unchanged. The worst path after placement no longer starts at ``rst``.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
synthesis WNS               +16.6 ps     +18.0 ps
setup WNS, SS, placed       +29.4 ps     +70.1 ps
hold WNS, FF, placed        +0.4 ps      +0.7 ps
placed cell area            2377 um2     2351 um2
==========================  ===========  ===========

Both placed figures are with ideal clocks and placement parasitics.
