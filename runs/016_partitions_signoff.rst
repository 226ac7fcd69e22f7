016: both partitions, routed and signed off
===========================================

Both partitions were rebuilt from the RTL as it stood, through GDS and
views, and the sign-off command was run on each in full, with ``--record``.
Each failed ``gatesim`` alone; every other check passed or had nothing to
judge.

==============================  ==============  ==============
Figure                          vrt_proj        vrt_stripe
==============================  ==============  ==============
setup WNS, SS (sign-off)        +22.4 ps        +13.9 ps
hold WNS, FF (sign-off)         +14.3 ps        +13.6 ps
hold WNS, SS (sign-off)         +36.0 ps        +33.7 ps
setup WNS, SS (flow)            +15.6 ps        +12.2 ps
hold WNS, FF (flow)             +14.2 ps        +13.7 ps
clock latency, SS mean          128.7 ps        197.0 ps
clock skew (sign-off)           5.9 ps          9.0 ps
clock slew, TT                  33.6 ps         35.0 ps
global route overflow           0               0
tightest global route area      61%             105%
router violations               0               0
standard cells, final           6,978           15,329
cell area                       1134.3 um2      2402.0 um2
utilization (sign-off)          72.9%           75.2%
IR drop                         0.13%           0.42%
DRC                             0               0 (15,889 stock)
==============================  ==============  ==============

The flow's figures come from ``reports/final_timing.rpt``, with parasitics
extracted by the kit's rules; sign-off extracts its own and times each
corner in a session of its own. The memories' views are typical only, so
every figure that passes through them is an estimate.

``gatesim`` failed the same way in both, with the bench's watchdog after a
source stream stalled::

  fail final/test=resync,seed=1: fails from seed2: BENCH FAIL, after:
       watchdog: prev 4800 words, next 1 words, field 0 beat 0     (vrt_proj)
  fail synth/test=resync,seed=1: fails from seed1: BENCH FAIL, after:
       watchdog: prev 1 words, next 4800 words, field 0 beat 0     (vrt_stripe)

The front end's synthesized netlist passed from all three random starts
and its final netlist failed from one, in all eleven tests. The stripe
failed from the first random start in both netlists. The final netlists
were proven equal to the synthesized ones (``equiv``) and to the RTL
(``rtl``, with ``scan_en`` and ``test_mode`` at 0), both from reset. A
stall that only some power-up states bring points at a register whose
value after reset still depends on its power-up value. The layout keeps
every register of the netlist, so the cause more likely lies in the RTL or
the bench than in the flow. It was not traced further.
