017: both partitions signed off
===============================

The gate-simulation failure of run 016 came from the testbench, not the
design. Reproduced on the RTL in Verilator from a random start
(``--x-initial unique``, ``+verilator+rand+reset+2``), the next stream
missed its first field start: the bench offered it from time 0, while the
ports' state is unknown until the reset has acted at the third edge with
``rst_n`` low, and a random port enable let the word be taken and lost in
that window. The stream then sought the next field start and ran one field
behind the previous stream, until the band stalled it. The sources now wait
four edges at power-up. All twelve runs then passed from six random starts
and from all ones on the RTL, and both partitions passed a whole sign-off
run on the layouts of run 016 (RTL of commit 8ea3cc0, configuration of
commit 96136e6).

===========================  ==============  ==============
Figure (sign-off)            vrt_proj        vrt_stripe
===========================  ==============  ==============
verdict                      SIGNOFF PASS    SIGNOFF PASS
setup WNS                    +39.9 ps        +13.9 ps
hold WNS                     +12.9 ps        +13.6 ps
clock skew                   8.5 ps          9.0 ps
clock latency, mean          132 ps          197 ps
placed cells (synthesized)   6,996 (5,773)   15,329 (13,203)
utilization                  73.0%           75.2%
power, workload              3.8 mW          50.6 mW
IR drop                      0.11%           0.42%
router violations, DRC       0, 0            0, 0
mutants, all / control       97% / 85%       100% / 90%
===========================  ==============  ==============

From the stripe's report::

  PASS  gatesim      22 of 22 items passed, 374 s
  PASS  slack        36 of 36 items passed, 97 s
        note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed, 383 s
  PASS  drc          3 of 3 items passed, 393 s
        note: 15889 markers lie in 10 rules that stock blocks break too, and are not judged
  SIGNOFF PASS vrt_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

From the front end's report::

  SIGNOFF PASS vrt_proj: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Timing through the memories rests on their typical-only views, and their
power on the specification's figures, so those figures are estimates.
