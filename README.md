# Shuksan-VRT

Shuksan-VRT is the layered motion-vector retimer of a 4K 240 Hz TV frame-rate
converter. It projects the foreground and background motion vectors of a
previous and a next field onto an interpolated field at phase k/64, keeps the
nearest vector of each layer for every 16x16 block, fills blocks that no
vector reached with the median of their neighbours, and streams the result
out at two blocks a beat. It is built on ASAP7 at 1.06 GHz in three levels:
the projection front end, four stripe partitions with six SRAM macros each,
and the top. A second implementation of the same RTL and floorplan, the
1.15 GHz grade, closes at 869.6 ps for the SoC's faster speed grade.
Revision B of the function adds the vector floor, which drops unreliable
vectors before projection; it is built as an ECO on the routed front end of
both grades and ships beside revision A. Every level of both grades holds
islands of spare cells, and revision C, in which a filled block's
confidence is the count of valid neighbours its median was taken from, is a
metal-only ECO of the routed stripes on those spares.

![Placed top level: the stripes along the south edge, the front end and the top's regions in the north band, cell density in blue](doc/images/shuksan_vrt_placed.png)

## Status

### Release 1.3: spare cells, and revision C

Release 1.3 is commit cdfec0a, signed off by run 603: `make -j4 THREADS=4
signoff SIGNOFF_ARGS=--release` in a clean checkout of that commit built
every layout of revisions A, B and C in both grades and gave SIGNOFF PASS
under the release bars for all seventeen configurations, each within 2% of
its recorded figures. Every own check passed but the two items listed in
`signoff/pending` (below). Every level of both grades holds spare-cell
islands (see [Specification](doc/spec.rst), Spare cells), and revision C,
a filled block's confidence as its count of valid neighbours, is a
metal-only ECO on 28 of each stripe's 308 spares.

All figures below are run 603's, at commit cdfec0a, from sign-off's
reports; the spares' counts and distances are the own spare check's (run
600, same layouts). Cells are placed cells with spares (without).

| Level | Rev. | Verdict | Setup / hold | Cells with (without) spares | Spares, islands, largest distance | IR VDD / VSS | Power | Run |
|---|---|---|---|---|---|---|---|---|
| `vrt_stripe` | A, B | SIGNOFF PASS | +15.1 / +14.0 ps | 15,941 (15,633) | 308, 22, 11.8 um | 0.41 / 0.38% | 50.68 mW | 603 |
| `vrt_proj` | A | SIGNOFF PASS | +34.9 / +14.1 ps | 7,087 (6,961) | 126, 9, 11.8 um | 0.13 / 0.13% | 3.84 mW | 603 |
| `shuksan_vrt` | A | SIGNOFF PASS | +73.0 / +14.6 ps | 23,468 (22,264) | 1,204, 86, 12.5 um | 1.26 / 1.29% | 215.22 mW | 603 |
| `shuksan_vrt_eco` | A | SIGNOFF PASS | +28.9 / +15.5 ps | 23,154 (21,938) | 1,216, 87, 12.5 um | 1.26 / 1.29% | 215.28 mW | 603 |
| `vrt_proj_b` | B, C | SIGNOFF PASS | +31.1 / +11.0 ps | 7,402 (7,276) | 126, 9, 11.8 um | 0.14 / 0.14% | 4.01 mW | 603 |
| `shuksan_vrt_b` | B | SIGNOFF PASS | +73.0 / +14.6 ps | 23,468 (22,264) | as `shuksan_vrt` | 1.26 / 1.29% | 215.38 mW | 603 |
| `shuksan_vrt_eco_b` | B | SIGNOFF PASS | +28.9 / +15.5 ps | 23,154 (21,938) | as `shuksan_vrt_eco` | 1.26 / 1.29% | 215.45 mW | 603 |
| `vrt_stripe_c` | C | SIGNOFF PASS | +15.1 / +14.0 ps | 15,941 (15,633) | 28 used, 280 left | 0.41 / 0.38% | 50.68 mW | 603 |
| `shuksan_vrt_c` | C | SIGNOFF PASS | +73.0 / +14.6 ps | 23,468 (22,264) | as `shuksan_vrt` | 1.26 / 1.29% | 215.40 mW | 603 |
| `shuksan_vrt_eco_c` | C | SIGNOFF PASS | +28.9 / +15.5 ps | 23,154 (21,938) | as `shuksan_vrt_eco` | 1.26 / 1.29% | 215.47 mW | 603 |
| `vrt_stripe_1150` | A, B | SIGNOFF PASS | +13.8 / +13.5 ps | 16,068 (15,760) | 308, 22, 11.9 um | 0.44 / 0.40% | 53.28 mW | 603 |
| `vrt_proj_1150` | A | SIGNOFF PASS | +39.4 / +13.2 ps | 7,170 (7,044) | 126, 9, 11.7 um | 0.14 / 0.13% | 4.19 mW | 603 |
| `shuksan_vrt_1150` | A | SIGNOFF PASS | +80.1 / +9.3 ps | 23,887 (22,669) | 1,218, 87, 12.6 um | 1.32 / 1.35% | 227.17 mW | 603 |
| `vrt_proj_1150_b` | B, C | SIGNOFF PASS | +37.3 / +12.4 ps | 7,484 (7,358) | 126, 9, 11.7 um | 0.15 / 0.15% | 4.36 mW | 603 |
| `shuksan_vrt_1150_b` | B | SIGNOFF PASS | +80.1 / +9.3 ps | 23,887 (22,669) | as `shuksan_vrt_1150` | 1.32 / 1.35% | 227.34 mW | 603 |
| `vrt_stripe_1150_c` | C | SIGNOFF PASS | +13.8 / +14.3 ps | 16,068 (15,760) | 28 used, 280 left | 0.44 / 0.40% | 53.29 mW | 603 |
| `shuksan_vrt_1150_c` | C | SIGNOFF PASS | +80.0 / +9.3 ps | 23,887 (22,669) | as `shuksan_vrt_1150` | 1.32 / 1.35% | 227.36 mW | 603 |

Revision C's stripes are revision A's routed stripes with 60 nets rerouted
on M1 to M5 and no cell added, removed, moved or resized (run 602).
Revisions B and C change no top cell, so their tops' DEFs equal revision
A's. The tops' power counts each stripe and the front end with its own
run's figure, and each memory with its Liberty view plus the
specification's macro figure (Integration notes, Power). Timing and power
through the SRAMs rest on their typical-only views, so those figures are
estimates.

Own checks in run 603: scan shift through every chain, flat timing
(revision A +30.7 / +13.2 ps, skew 44.0 ps; late change +30.7 / +11.8 ps;
grade +17.2 / +9.8 ps; revisions B and C +26.0 / +11.6 ps), SLVT 1.1% and
1.8%, IR drop of the levels added 1.670 / 1.668% (grade 1.761 / 1.759%),
spare checks on every level, the late change's budget (677 of 1,500
cells), revision B's budgets (315 of 348, 314 of 352; 0 of 200 at each
top) and equivalence, revision C's latency (3,537 sinks within 0.49 ps of
the start) and the four-state checks: all pass. CI (`.ci/run` in a fresh
clone, empty `HOME`) passed 13 of 13 steps in 22 minutes at commit
8d7df65, revision C's bench on its RTL among them, and `make handoff`
wrote every revision's and grade's views from run 603's layouts (runs 601
and 603).

Open in release 1.3:

- Revision B's front end, and so revision C's, is at 77.4% and 77.6%
  placed utilization against the flow's own 75% ceiling: three trials
  within the ECO's budget reached 77.05% and 77.19% at best, and the
  budget allows no less than 76.66% and 76.91% (run 601;
  `signoff/pending`, `revision_b_placed_utilization`).
- The tops' supply grid differs from release 1.2's at 75 and 112 shape ends
  next to the partitions, where the rails end against the partitions'
  abstracts (`signoff/pending`, `release_1_2_supply_grid`); the own
  floorplan comparison of the tops fails on these 8 supply items. A probe
  (run 604) found that a top grid cut against release 1.2's partition
  abstracts equals release 1.2's in both grades and, in the base grade,
  meets nothing of release 1.3's partitions that their own grid does not;
  in the 1.15 GHz grade one M5 strap would overlap a stripe wire. Adopting
  it re-lays every top and needs a new release call, not made.
- Sign-off's `lock` check had no locked limits beside the clean checkout
  and was not applicable in run 603; `signoff lock` in the project's own
  folder at the same commit passed.
- The top's `fab_clk` domain has no spare flop, and 14 leaves of its `clk`
  tree drive spare flops alone.
- The bench prints, but does not assert, the cycle at which the source
  ready outputs first rise after a core reset (`core reset: first ready 18
  and 18 cycles after release`); it asserts only that they stay low through
  the band's clear. The 21st `clk` edge after the pin that Interface,
  Resets gives was seen in a simulation outside the bench. The fabric
  reset's first word, at the fifth edge, is checked cycle by cycle.
  Sign-off's `lock` check holds the bench equal to the specification's
  copy, so no assertion was added.
- Five of sign-off's mutants stay alive in revision A's draw (stripe 2,
  top 3; run 502): none of them shows at the top's ports, or only in the
  cycle of a handshake that the Interface manual leaves open, so no test
  was added.

### Release 1.3

Release 1.3 is the commit that records this section. It builds islands of
spare cells into every level of both grades, lays out and signs off
revisions A and B again on them, and adds revision C, the filled block's
count of valid neighbours as its confidence, as a metal-only ECO of each
grade's routed stripe on 28 of its spares. Its build and sign-off are those
of commit cdfec0a (run 603): `make -j4 THREADS=4 signoff
SIGNOFF_ARGS=--release` in a clean checkout gave SIGNOFF PASS under the
release bars for all seventeen configurations in one call, the twelve of
release 1.2 and `vrt_stripe_c`, `vrt_stripe_1150_c`, `shuksan_vrt_c`,
`shuksan_vrt_eco_c` and `shuksan_vrt_1150_c`, and no run had to be
repeated. Later commits differ from cdfec0a only in documents, the open items'
wording and an own probe script (run 604). Every own
check of every revision and grade passed but two items listed in
`signoff/pending`: revision B's front-end placed utilization (77.4% and
77.6% against the flow's own 75%, now also revision C's, a target missed
after three trials with the ECO's cell budget as its limit, run 601), and
the tops' supply grid against release 1.2's (75 and 112 shape ends at the
partitions' edges, run 600; run 604 shows how the base grade could keep
release 1.2's). Left as estimates or unchecked, in every
revision and grade: timing and power through the memories (typical-only
views), DRC outside the sampled windows, crosstalk, the drop that a real
M8 grid adds between its crossings with the M7 straps, and the mutants
that the bench leaves alive. The `fab_clk` domain has no spare flop.

## Release 1.2

The figures below come from the sign-off runs recorded under [runs/](runs/)
and from the project's own checks. Revision A's layouts are those of
release 1.1 (base from commit c9dc946, runs 200 and 204; late change from
commit ea79282, run 300; 1.15 GHz grade from commit 7acb2bf, run 401), all
rebuilt byte-identical since (runs 402, 500, 501, 504 and 505). Revision
A uses the RTL of commit e80d424, and revision B that RTL with the patch
in [eco/revision_b/](eco/revision_b/). Revision B's layouts are those of
commit 622ae15 (runs 500 and 501), rebuilt byte-identical at commits
8cfb34c (run 504) and 81fac5f (run 505). Timing and power through the
SRAMs rest on their typical-only views and the specification's macro
power, so those figures are estimates.

**Revision A, base, late change and 1.15 GHz grade: signed off** (release
1.1). Every level gives SIGNOFF PASS and every own check passes. Its bench
gained the tests of run 502; its RTL and layouts are unchanged. Run 505,
`make signoff` with the release bars from a clean checkout of commit
81fac5f, passed all seven configurations again.

**Revision B: signed off, with one own target missed.** The vector
floor, an ECO on revision A's routed front end of each grade, and the
three tops that take it (base, late change, 1.15 GHz grade) give SIGNOFF
PASS under the release bars (run 505), within the ECO's cell budgets: 302
of 349 and 344 of 359 front-end cells, 0 of 200 at each top. No top cell
changed, so each top's DEF is byte-identical to revision A's; sign-off's
`frozen` check takes release 1.1's routed top as a database written from
that DEF, since it stops on a DEF start equal to the final layout and
cannot read the router's database schema (runs 501, 504), and finds 0
changes in all seven kinds it holds. Every own check of revision B passes
in both grades but one: the front end's placed utilization after the ECO,
76.2% in the base and 77.2% in the grade, is over the flow's own ceiling
of 75%. Three trials within the ECO's cell budget reached 75.8% and 76.6%
at best at global route, and with timing set aside the budget allows no
less than 75.6% and 76.3% (run 503): the 68 new scan flops alone take
24.8 of the 31.7 um2 that the ceiling leaves. The ECO stays as routed,
and the miss is listed in `signoff/pending` with the budget as its limit.

CI (`.ci/run` in a fresh clone, empty `HOME`) passed 11 of 11 steps in 18
minutes at commit 8e9053d, revision B's bench on its RTL among them. `make
handoff` wrote every revision's and grade's views from the layouts of run
501, which runs 504 and 505 rebuilt byte-identical.

| Level | Revision | Verdict | Setup WNS | Hold WNS | Placed cells | IR drop VDD / VSS | Power | Run |
|---|---|---|---|---|---|---|---|---|
| `vrt_stripe` (four copies) | A and B | SIGNOFF PASS | +12.5 ps | +14.8 ps | 15,628 and 6 macros | 0.44% / 0.47% | 50.6 mW | 200 |
| `vrt_proj` | A | SIGNOFF PASS | +39.9 ps | +12.9 ps | 6,996 | 0.11% / 0.11% | 3.78 mW | 200 |
| `shuksan_vrt` (partitions by their views) | A | SIGNOFF PASS | +61.3 ps | +12.3 ps | 23,243 | 1.26% / 1.29% | 214.9 mW | 204 |
| `shuksan_vrt_eco` (the late change) | A | SIGNOFF PASS | +32.5 ps | +12.6 ps | 22,919 | 1.26% / 1.29% | 214.9 mW | 300 |
| `vrt_proj_b` | B | SIGNOFF PASS | +39.2 ps | +9.5 ps | 7,298 | 0.12% / 0.12% | 3.94 mW | 501, 505 |
| `shuksan_vrt_b` | B | SIGNOFF PASS | +61.3 ps | +12.3 ps | 23,243 | 1.26% / 1.29% | 215.0 mW | 501, 505 |
| `shuksan_vrt_eco_b` | B | SIGNOFF PASS | +32.5 ps | +12.6 ps | 22,919 | 1.26% / 1.29% | 215.1 mW | 501, 505 |
| `vrt_stripe_1150` | A and B | SIGNOFF PASS | +15.6 ps | +11.4 ps | 15,545 and 6 macros | 0.44% / 0.40% | 53.2 mW | 401 |
| `vrt_proj_1150` | A | SIGNOFF PASS | +22.6 ps | +13.8 ps | 7,186 | 0.15% / 0.13% | 4.15 mW | 401 |
| `shuksan_vrt_1150` | A | SIGNOFF PASS | +91.7 ps | +11.1 ps | 24,132 | 1.32% / 1.35% | 226.4 mW | 401 |
| `vrt_proj_1150_b` | B | SIGNOFF PASS | +21.0 ps | +12.8 ps | 7,529 | 0.15% / 0.14% | 4.32 mW | 501, 505 |
| `shuksan_vrt_1150_b` | B | SIGNOFF PASS | +91.7 ps | +11.1 ps | 24,132 | 1.32% / 1.35% | 226.6 mW | 501, 505 |

Power is sign-off's, at the typical corner on the bench's `workload` run.
A top's figure is the whole block: its own cells plus each partition's
figure. The memories count the kit's Liberty power plus the
specification's 4 mW and 1.5 mW a macro, 170.8 mW of the base's 214.9 mW;
the logic draws 44.0 mW (see [Specification](doc/spec.rst), Power).

Revision A against the specification's targets:

| Target (the specification's) | Base | 1.15 GHz grade | Met | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 943 ps: worst +12.5 ps per level; flat +22.0 ps | 869.6 ps: worst +15.6 ps per level; flat +17.4 ps | yes | runs 200, 204, 401; `make flat-timing` |
| Hold at FF, 8 ps uncertainty | per level +12.3 ps worst; flat +12.8 ps in `func` and `shift` | per level +11.1 ps worst; flat +11.1 ps in `func` and `shift` | yes | runs 204, 401; `make flat-timing` |
| Fabric clock 800 MHz, 35 ps uncertainty; port budgets 420, 360 and 500 ps | met in every mode and corner | met in every mode and corner | yes | runs 204, 401 (`sdc`, `slack`) |
| Core skew across the hierarchy at most 100 ps | 34.4 ps at SS over 21,396 registers | 35.4 ps at SS over 21,396 registers | yes | `make flat-timing` |
| SLVT at most 25% of cells | 1.2% of 92,751 | 2.7% of 93,498 | yes | `make targets` |
| Static IR drop at most 3% per rail (2.4% top, 0.6% each partition) | levels added 1.70% / 1.76% | levels added 1.76% / 1.76% | yes | runs 200, 204, 401; `make targets` |
| Throughput, cycles per field at two lanes, at most 34,000 | 32,532 with the workload's natural motion; other content takes longer ([Interface](doc/interface.rst), Throughput) | 32,532 (same RTL and content) | yes | bench `workload` |
| Utilization at the start: 53% stripes, 58% front end | 53.2% and 58.0% | 53.3% and 58.1% | yes | `make targets` |
| Outline 1.9 to 2.1, at most 51,500 um2, channels at most 12 um | 317.844 x 159.300 um, 1.995:1, 50,633 um2; channels 9.97 to 10.02 um | the same outline, places and top pins | yes | runs 204, 401 (`goals`); [Floorplan](doc/floorplan.rst) |
| Size about 115,000 cells and 24 SRAMs as placed (estimate) | 92,751 cells and 24 SRAMs; planned sizes corrected | 93,498 cells | estimate | [Specification](doc/spec.rst), Sizes |
| Testbench: mutants 85% and 70%, coverage 90% | 93% and 95%; 99.7% lines, 99.3% branches | the same RTL, bench and draw | yes | runs 204, 401 |
| Scan: every chain shifts, 24 at the top | 24 of 24 at the top, 4 of 4 in each partition | 24 of 24 at the top, 4 of 4 in each partition | yes | `make scan-shift` |
| Four-state simulation: no control output unknown after reset | passes | the same RTL | yes | `make fourstate` |
| Late change as an ECO: exit on the south edge's eastern third at 625 ps, output at 470 ps | exit on M7 at 240.7 to 270.5 um of the south edge (eastern third from 211.9 um); `rr_out_*` use 282.0 of 590 ps, `out_*` 350.9 of 443 ps, `out_ready` slack +28.5 ps | not built on the grade | yes | run 300 |
| Late change: at most 1,500 top cells and 2% of each partition's changed | 690 top cells (324 removed, 45 resized, 327 moved), no partition cell, every flop on its leaf and in its chain place | | yes | `make shuksan_vrt_eco-budget` |

The grade takes the period's 73.4 ps from the top's share of each path
between partitions, which drops from 413 to 339.6 ps, since its trial
(run 400) left every path that the top carries between levels 99.9 ps or
more and the partitions none (see [Constraints](doc/constraints.rst), The
1.15 GHz grade). No RTL change, exception or relaxed margin was needed.

Revision B against its targets, with the specification's targets of the
table above:

| Target | Revision B, 1.06 GHz (base and late change) | Revision B, 1.15 GHz | Met | Source |
|---|---|---|---|---|
| Setup at SS, per level and flat | worst +12.5 ps per level; flat +22.0 ps | worst +15.6 ps per level; flat +15.7 ps | yes | run 501; `make revision_b-owncheck` |
| Hold at FF, per level and flat in `func` and `shift` | worst +9.5 ps per level; flat +9.6 ps | worst +11.1 ps per level; flat +11.1 ps | yes | run 501; `make revision_b-owncheck` |
| Core skew across the hierarchy at most 100 ps | 33.8 ps at SS | 35.4 ps at SS | yes | `make revision_b-owncheck` |
| SLVT at most 25% of cells | 1.2% of 93,053 | 2.7% of 93,841 | yes | `make revision_b-owncheck` |
| Static IR drop at most 3% per rail, levels added | 1.70% / 1.76% | 1.76% / 1.76% | yes | run 501; `make revision_b-owncheck` |
| Front end ECO: at most 5% of its placed cells added, removed, resized or moved | 302 of 349 (302 added) | 344 of 359 (343 added, 1 moved) | yes | run 501 (`goals`); `make revision_b-owncheck` |
| Top: at most 200 cells changed; no stripe cell | 0 and 0, base and late change | 0 and 0 | yes | run 505 (`frozen`, `goals`); `make revision_b-owncheck` |
| Kept: outline, pins and pin order, supply grid, clock tree's cells and places | kept; 68 new flops on existing leaves, chains in their old order (411, 433, 450, 421) | kept; chains 415, 435, 447, 418 | yes | run 501 (`vrt_proj_b` `frozen`); `make revision_b-owncheck` |
| Equivalence with the resynthesized patched RTL | proved | proved | yes | run 501 (`equiv`, `rtl`); `make revision_b-equiv` |
| No new exception, no margin given away | revision A's constraints and margins | the same | yes | run 501 (`exceptions`, `sdc`) |
| Testbench on revision B: mutants 85% and 70%, coverage 90% | front end 100% and 100%, 100% lines and branches; top 93.3% and 95%, 99.5% lines, 99.0% branches | the same RTL and bench | yes | run 501 |
| Scan: every chain shifts | 4 of 4 in the front end (1,715 flops), 24 of 24 at the top | the same | yes | `make revision_b-owncheck` |
| Four-state simulation of the patched RTL | passes | the same RTL | yes | `make revision_b-owncheck` |
| Front end's placed utilization at most 75% (the flow's own ceiling, not the specification's) | 76.2% (revision A 73.0%); best trial 75.8%, budget's bound 75.6% | 77.2% (revision A 73.6%); best trial 76.6%, bound 76.3% | no: listed in `signoff/pending` | `make revision_b-owncheck` (`targets`); run 503 |

Revision B adds 68 flops and the floor logic to the front end as an ECO on
its routed database: the patched RTL is synthesized and compared register
by register with the routed netlist, and only the logic of the changed and
new registers is joined to it, placed beside its neighbours with every
other cell held, and routed clear of the tops' wires over the front end
(run 500). Its tops are revision A's routed tops with revision B's front
end in their GDS, and no cell of theirs changed.

Power of each level and in all, at the typical corner (mW):

| Level | A base | A late change | A 1.15 GHz | B base | B late change | B 1.15 GHz |
|---|---|---|---|---|---|---|
| stripe, each of four | 50.57 | 50.57 | 53.19 | 50.57 | 50.57 | 53.19 |
| front end | 3.78 | 3.78 | 4.15 | 3.94 | 3.94 | 4.32 |
| top's own cells | 8.81 | 8.89 | 9.49 | 8.81 | 8.89 | 9.49 |
| all | 214.85 | 214.93 | 226.38 | 215.01 | 215.09 | 226.55 |
| run | 200, 204 | 300 | 401 | 501 | 501 | 501 |

The logic is 44.0 mW of the base's 214.9 mW, under the 70 to 110 mW that
the specification expected; the rest is the memories, counted as the kit's
Liberty power plus the specification's 4 mW and 1.5 mW a macro. Nothing was
done to recover power.

Left as estimates, unchecked or open, in both revisions and grades:

- Timing and power through the memories rest on their typical-only views,
  and the static drop was computed with each memory at its Liberty power
  plus the specification's figure.
- The DRC check of sign-off runs on a sample of the die's windows (103 of
  512 at the top); a second draw (`--only drc --seed 2`) of 103 further
  windows passed on the base top, late change and grade top of both
  revisions (revision B's in run 505).
- Crosstalk is not analysed by sign-off, and it was not repaired at the
  top, whose repairs run with their crosstalk cures turned off (see
  [Flow](doc/flow.rst), The top).
- The drop that a real M8 grid adds between its crossings with the M7
  straps is left to the SoC.
- Five of sign-off's mutants stay alive in revision A's draw: two in the
  stripe (`vrt_readout.sv:395`, `vrt_rmw_lane.sv:107`) and three at the
  top (`vrt_xbar.sv:58`, the flag memory's write clock,
  `vrt_readout.sv:281`). No port of the top shows the first three, and the
  last two change only the cycle of a handshake, which the Interface manual
  leaves open; the argument for each is in
  [run 502](runs/502_mutant_tests.rst). The four front-end survivors of
  release 1.1, and revision B's `vrt_proj_lane.sv:56`, are killed by the
  new fields of runs `edges` and `fields`.
- Sign-off's RTL comparison of the front end proves all but two of its
  compare points in both revisions and grades: lane 1's `step_dx[0]` and
  `step_dx[5]` rest on 20,000 random cycles. In both grades `make
  vrt_proj-equiv` proves revision A's stitched netlist, and `make
  revision_b-equiv` revision B's routed netlist, equal to their RTL as a
  whole; revision A's routed netlist rests on sign-off's proof against its
  synthesized netlist.
- The floor tests share one run of the front end's bench, `floors`, since
  sign-off takes at most 12 runs and the top's list keeps revision A's 12;
  no run counts the cycles of a field that carries a floor word.

`make handoff` writes the hand-off views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF for each corner, SDC of each mode, pin order) of every
revision and level to `build/handoff/`: `base` and `eco` for revision A,
`revision_b/base` and `revision_b/eco` for revision B, and the 1.15 GHz
grade's to `build/handoff/1150/base` and `1150/revision_b/base`; see the
[Integration notes](doc/integration.rst).

## Release 1.2

Release 1.2 is the commit that records this section. It adds revision B,
the vector floor, to release 1.1, whose layouts stay as they were, built
byte-identical from the same commit. Its build and sign-off are those of
commit 81fac5f (run 505): `make -j4 THREADS=4 signoff
SIGNOFF_ARGS=--release` in a clean checkout gave SIGNOFF PASS under the
release bars for all twelve configurations, `vrt_stripe`, `vrt_proj`,
`shuksan_vrt`, `shuksan_vrt_eco`, `vrt_stripe_1150`, `vrt_proj_1150`,
`shuksan_vrt_1150`, `vrt_proj_b`, `vrt_proj_1150_b`, `shuksan_vrt_b`,
`shuksan_vrt_eco_b` and `shuksan_vrt_1150_b`. The call ran revision B's
three tops at once and the kernel killed the base's for memory;
`signoff run signoff/shuksan_vrt_b.toml -j 7 --release` then passed alone
in the same checkout. Commit 8e9053d caps make signoff at two tops at
once; later commits differ from 81fac5f only in that cap and in documents.
Every own check of both revisions and grades passed but revision B's
placed utilization of the front end (76.2% and 77.2% against the flow's
own 75%), a target missed after three trials, with the ECO's cell budget
as its limit (run 503), and listed in `signoff/pending`. Revision A stays
signed off as in release 1.1. Left as estimates or unchecked, in both
revisions and grades: timing and power through the memories
(typical-only views), DRC outside the sampled windows (two draws of
103 windows on each top), crosstalk, the drop that a real M8 grid adds between
its crossings with the M7 straps, and the mutants that the bench leaves
alive.

## Release 1.1

Release 1.1 is the commit that records this section. It adds the 1.15 GHz
grade to release 1.0, whose base and late change stay as they were, built
byte-identical from the same commit. Its build and sign-off are those of
commit 8680587, from which later commits differ in documents alone: `make
signoff THREADS=8 SIGNOFF_ARGS=--release` in a clean checkout gave SIGNOFF
PASS under the release bars for `vrt_stripe`, `vrt_proj`, `shuksan_vrt`,
`shuksan_vrt_eco`, `vrt_stripe_1150`, `vrt_proj_1150` and
`shuksan_vrt_1150`, and every own check of both grades passed (run 402).
The first call, at commit 4ac0c76, failed only the record check of the
base's top and the late change, whose exception count had dropped from 12
to 11 when the reset pins' hold became one command; the figure was
recorded again and the same checkout passed. CI (`.ci/run` in a fresh
clone, empty `HOME`) passed 9 of 9 steps in 9 minutes at commit 7acb2bf.
Nothing is open in `signoff/pending`. Left as estimates or unchecked, in
both grades: timing and power through the memories (typical-only views),
DRC outside the sampled windows, crosstalk, the drop that a real M8 grid
adds between its crossings with the M7 straps, and the mutants that the
locked testbench leaves alive.

## Release 1.0

Release 1.0 is the commit that records this section. Its build and sign-off
are those of commit f3bc4bc, from which later commits differ in documents
alone: `make signoff THREADS=8 SIGNOFF_ARGS=--release` in a clean checkout
gave SIGNOFF PASS for `vrt_stripe`, `vrt_proj`, `shuksan_vrt` and
`shuksan_vrt_eco` under the release bars, and every own check passed
(run 301). It contains the RTL and testbench, both revisions' layouts and
their sign-off configurations, and `make handoff` for their views. Nothing
is open in `signoff/pending`. Left as estimates or unchecked: timing and
power through the memories (typical-only views), DRC outside the sampled
windows, crosstalk, and the drop that a real M8 grid adds between its
crossings with the M7 straps.

## Documents

| Manual | Contents |
|---|---|
| [Specification](doc/spec.rst) | structure, data flow, pipeline, clocks, resets, budgets, sizes |
| [Interface](doc/interface.rst) | ports, formats and ordering rules, cycle by cycle |
| [Floorplan](doc/floorplan.rst) | outline, places, regions, pins and grid of the top |
| [Constraints](doc/constraints.rst) | clocks, margins and port budgets of every level |
| [Flow](doc/flow.rst) | stages, databases and make targets |
| [Design review](doc/design_review.rst) | the plan's reviewed cases and what covers each |
| [Protocol models](doc/models.rst) | the model-checked band-update protocol |
| [Integration notes](doc/integration.rst) | what the SoC needs beyond the ports |
| [Runs](runs/) | the run table and the record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
alone signs the design off, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout (pictures and the GDS merge), Verilator, Yosys and, for `make model`
only, the Debian package `rumur`. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7`.

## Use

```
make signoff THREADS=8   # every level of revisions A and B, the late change and the 1.15 GHz grade to GDS, their sign-off runs, the own checks
make handoff             # the hand-off views of every revision and grade
make vrt_proj_b          # revision B's front end, an ECO on revision A's routed front end (GRADE=1150 for the grade)
make revision_b-layouts  # revision B's front end views and tops, to GDS
make revision_b-owncheck # revision B's own checks (revision_b-owncheck-1150 for the grade)
make revision_b-equiv    # revision B's routed front end proven equal to the patched RTL
make revision_b-pictures # the front end with the ECO's cells marked, in doc/images/revision_b
make revision_b-area-trials  # trials at the front end's placed utilization within the ECO budget
make GRADE=1150 shuksan_vrt-gds  # a target of the 1.15 GHz grade, built in build/1150
make owncheck-1150       # the grade's own checks
make all                 # both partitions through placement
make vrt_stripe-gds      # one level to GDS (also vrt_proj, shuksan_vrt)
make shuksan_vrt_eco-gds # the late change, an ECO on the routed top
make ci                  # the stripe through scan stitch, equivalence, floorplan check
make fourstate           # no control output unknown after reset, four-state simulation
make throughput-content  # cycles a field by record content, revision C's RTL at one and two lanes (run 605)
make owncheck            # scan shift, flat timing and the targets that signoff does not measure
make model               # the Murphi models (outside CI)
signoff run signoff/shuksan_vrt.toml --only lock,design,bench
bash .ci/run             # what CI runs on every landing
```

Build results go to `build/` (the grade's to `build/1150/`, revision B's to
`build/revision_b/` and `build/1150/revision_b/`), which is not committed;
every result is rebuilt from the committed files.
