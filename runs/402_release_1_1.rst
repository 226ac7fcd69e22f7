402: make signoff from a clean checkout, both grades, with the release bars
===========================================================================

A clean clone of commit 4ac0c76, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` (79 minutes on 15 cores). It
built the base, the late change and the 1.15 GHz grade, then ran the seven
sign-off configurations and every own check.

Every layout came out byte-identical to the recorded ones: the base's
partitions and top and the late change to those of runs 200, 204 and 300
(release 1.0), and the grade's three levels to those of run 401. Five
configurations passed. The base's top and the late change failed one check
only::

  FAIL  record       18 of 19 items passed, 0 s
          fail exceptions: 11, recorded as 12 (within 0.02)

The top's constraints had given the two reset pins' hold false paths as
two commands, and give them as one since commit b713132, where each group
of exceptions got one comment. The paths that they cover are the same
(56 excepted endpoints in both runs). The figure was recorded again with
``--only exceptions --record`` on both configurations (commit 8680587).

The same checkout, pulled to commit 8680587, ran ``make signoff`` again.
Make rebuilt nothing, and every run and own check passed::

  vrt_stripe: SIGNOFF PASS vrt_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  vrt_proj: SIGNOFF PASS vrt_proj: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  vrt_stripe_1150: SIGNOFF PASS vrt_stripe_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  vrt_proj_1150: SIGNOFF PASS vrt_proj_1150: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  shuksan_vrt_eco: SIGNOFF PASS shuksan_vrt_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  shuksan_vrt: SIGNOFF PASS shuksan_vrt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  shuksan_vrt_1150: SIGNOFF PASS shuksan_vrt_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  eco budget: PASS
  flat timing func: setup SS +22.0 ps, hold FF +13.2 ps (between registers +22.0, +13.6), clk skew 34.4 ps at SS (at most 100), 21396 registers: PASS
  flat timing shift: setup SS +6397.4 ps, hold FF +13.2 ps (between registers +9079.0, +13.6), clk skew 34.4 ps at SS (at most 100), 21396 registers: PASS

The 1.15 GHz grade's own checks (``make owncheck-1150``)::

  scan shift shuksan_vrt: 24 of 24 chains flushed, 22042 flops: PASS
  flat timing func: setup SS +17.4 ps, hold FF +11.1 ps (between registers +17.4, +13.0), clk skew 35.4 ps at SS (at most 100), 21396 registers: PASS
  flat timing shift: setup SS +6170.8 ps, hold FF +11.1 ps (between registers +9147.8, +13.0), clk skew 35.4 ps at SS (at most 100), 21396 registers: PASS
  SLVT design: 2.7% (2486 of 93498 cells, 4 stripes, 1 front end): PASS
  IR drop VDD added: 1.759% (top 1.321% and worst partition 0.438%, at most 3%): PASS
  IR drop VSS added: 1.756% (top 1.352% and worst partition 0.404%, at most 3%): PASS
  targets: 0 failed: PASS

The base's (``make owncheck``) and the shared RTL's four-state check::

  scan shift shuksan_vrt: 24 of 24 chains flushed, 22042 flops: PASS
  flat timing func: setup SS +22.0 ps, hold FF +12.8 ps (between registers +22.0, +13.6), clk skew 34.4 ps at SS (at most 100), 21396 registers: PASS
  flat timing shift: setup SS +6397.4 ps, hold FF +12.8 ps (between registers +9079.0, +13.6), clk skew 34.4 ps at SS (at most 100), 21396 registers: PASS
  SLVT design: 1.2% (1086 of 92751 cells, 4 stripes, 1 front end): PASS
  IR drop VDD added: 1.695% (top 1.256% and worst partition 0.439%, at most 3%): PASS
  IR drop VSS added: 1.755% (top 1.286% and worst partition 0.469%, at most 3%): PASS
  targets: 0 failed: PASS
  four-state check passed

The partitions' scan shifts (4 of 4 chains in each) passed in both grades
as well. The second call took 60 minutes.

Each run compared its figures with ``runs/signoff.csv`` (``record``) and
passed. The lock check had nothing to compare in the clone, which stands
apart from the locked limits; in the working checkout it passed in runs
200, 204, 300 and 401.
