103: top, scan and reset constraints at sign-off
================================================

The first sign-off run of ``timing`` on the routed top (run 102) failed
four checks::

  fail hold/shift/FF: -0.017378 ns (at least 0), scan_in[21] to
       u_xbar.g_port[2].g_stripe[0].u_queue.g_entry[2].entry_data[28]$_DFF_P_/SI
  fail paths: 1 of 12 exceptions match no path in any mode: set_clock_groups
       at constraints/shuksan_vrt_shift.sdc:13
  fail crossings/func: clk to fab_clk: no bound on the paths to
       u_rr_pipe.stage2_data[94]$_DFF_P_/SI
  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more:
       no [[timing.port]] gives input_ns

The ``func`` constraints cut every path from ``scan_in`` and to
``scan_out``, so the layout never repaired hold at the ends of the chains,
which shift mode checks. They also timed ``scan_in[23]``, the head of the
fabric chain, on ``clk``, which made the one path between the two clocks
and the only one that their clock groups covered. The false paths are now
for setup alone, as in the partitions, ``scan_in[23]`` and
``scan_out[23]`` are timed on ``fab_clk``, and the scan ports take the
budget of the source streams beside them (500 ps for the fabric chain).
No path joins the clocks in either mode, so both files lose their clock
groups, and the scan controls, constant in each mode, get no delay.
Sign-off wants a port's maximum delay above 0 against the mean clock
arrival, which the budget of 420 ps gives.

The next run failed hold in shift mode from ``rst_n`` into the first
stage of the core reset synchronizer (-23.5 ps at SS). The ``func`` file
has no hold from the reset pins, since the synchronizers sample them
asynchronously. In shift mode that flop takes the chain's input, so the
shift constraints now keep only the setup of the pins into the first stage
of both synchronizers.

==================================  ============  ============  ============
Sign-off ``--only timing``          First run     Second run    Third run
==================================  ============  ============  ============
slack (items passed)                33 of 36      33 of 36      36 of 36
hold WNS, all modes and corners     -21.0 ps      -23.5 ps      +13.6 ps
setup WNS                           +100.2 ps     +63.2 ps      +63.2 ps
exceptions, constrained             fail          pass          pass
sdc                                 fail          fail          pass
==================================  ============  ============  ============

With hold from the scan ports timed, the flow's hold stage adds 2,240
buffers (1,660 before), and the standard cells grew from 22,821 to 23,932. The
final figures of the layout are +57.3 ps of setup at SS and +14.0 ps of
hold at FF (extracted, by the partitions' Liberty views), and a flat
timing with the partitions' routed netlists gave +28.7 ps and +13.6 ps.
