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

![Placed top level: the stripes along the south edge, the front end and the top's regions in the north band, cell density in blue](doc/images/shuksan_vrt_placed.png)

## Status

The figures below come from the sign-off runs recorded under [runs/](runs/)
and from the project's own checks. The base's layouts were built from
commit c9dc946 (runs 200 and 204) and the late change's from commit ea79282
(run 300); both rebuilt byte-identical from commit 8680587 in a clean
checkout (run 402), whose constraint files differ from theirs only in
comments, in one merged exception and in reading the grade. The 1.15 GHz
grade's layouts and runs are those of commit 7acb2bf (run 401), rebuilt
byte-identical in run 402.
All levels use the RTL of commit e80d424. Timing and power through the
SRAMs rest on their typical-only views and the specification's macro power,
so those figures are estimates.

**Base: signed off.** Every level gives SIGNOFF PASS and every own check
passes; `signoff/pending` is empty.

**Late change: signed off.** The ECO on the routed base gives SIGNOFF PASS
on its own configuration, within its cell budget, and its flat timing passes.

**1.15 GHz grade: signed off.** Every level of the grade gives SIGNOFF PASS
at 869.6 ps with the base's margins, budgets and RTL, and the grade's own
checks pass. It keeps the base's outline, partition outlines, macro places
and top pins.

| Level | Verdict | Setup WNS | Hold WNS | Placed cells | IR drop VDD / VSS | Run |
|---|---|---|---|---|---|---|
| `vrt_stripe` (four copies) | SIGNOFF PASS | +12.5 ps | +14.8 ps | 15,628 and 6 macros | 0.44% / 0.47% | 200 |
| `vrt_proj` | SIGNOFF PASS | +39.9 ps | +12.9 ps | 6,996 | 0.11% / 0.11% | 200 |
| `shuksan_vrt` (partitions by their views) | SIGNOFF PASS | +61.3 ps | +12.3 ps | 23,243 | 1.26% / 1.29% | 204 |
| `shuksan_vrt_eco` (the late change) | SIGNOFF PASS | +32.5 ps | +12.6 ps | 22,919 | 1.26% / 1.29% | 300 |
| `vrt_stripe_1150` | SIGNOFF PASS | +15.6 ps | +11.4 ps | 15,545 and 6 macros | 0.44% / 0.40% | 401 |
| `vrt_proj_1150` | SIGNOFF PASS | +22.6 ps | +13.8 ps | 7,186 | 0.15% / 0.13% | 401 |
| `shuksan_vrt_1150` | SIGNOFF PASS | +91.7 ps | +11.1 ps | 24,132 | 1.32% / 1.35% | 401 |

| Target (the specification's) | Base | 1.15 GHz grade | Met | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 943 ps: worst +12.5 ps per level; flat +22.0 ps | 869.6 ps: worst +15.6 ps per level; flat +17.4 ps | yes | runs 200, 204, 401; `make flat-timing` |
| Hold at FF, 8 ps uncertainty | per level +12.3 ps worst; flat +12.8 ps in `func` and `shift` | per level +11.1 ps worst; flat +11.1 ps in `func` and `shift` | yes | runs 204, 401; `make flat-timing` |
| Fabric clock 800 MHz, 35 ps uncertainty; port budgets 420, 360 and 500 ps | met in every mode and corner | met in every mode and corner | yes | runs 204, 401 (`sdc`, `slack`) |
| Core skew across the hierarchy at most 100 ps | 34.4 ps at SS over 21,396 registers | 35.4 ps at SS over 21,396 registers | yes | `make flat-timing` |
| SLVT at most 25% of cells | 1.2% of 92,751 | 2.7% of 93,498 | yes | `make targets` |
| Static IR drop at most 3% per rail (2.4% top, 0.6% each partition) | levels added 1.70% / 1.76% | levels added 1.76% / 1.76% | yes | runs 200, 204, 401; `make targets` |
| Throughput, cycles per field at two lanes, at most 34,000 | 32,532 | 32,532 (same RTL) | yes | bench `workload` |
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

The DRC check of sign-off runs on a sample of the die's windows (103 of
512 at the top), so the layouts are clean in the windows it drew; a second
draw (`--only drc --seed 2`) of 103 further windows passed on the base's top,
on the late change and on the grade's top as well.
Crosstalk is not analysed by sign-off, and it was not repaired at the top,
whose repairs run with their crosstalk cures turned off (see
[Flow](doc/flow.rst), The top).
The locked testbench leaves the same mutants alive in both grades: four in
the front end (`vrt_req_if.sv:59`, `vrt_src_if.sv:252`, `vrt_src_if.sv:310`,
`vrt_proj_lane.sv:93`), two in the stripe (`vrt_readout.sv:395`,
`vrt_rmw_lane.sv:107`) and three at the top (`vrt_xbar.sv:58`, the flag
memory's write clock, `vrt_readout.sv:281`). They are within the bars and
listed in each run's `mutants/mutants.csv`. No test was added for them,
since the bench is not changed for the grade.

`make handoff` writes the hand-off views of both revisions and every level
to `build/handoff/`, and those of the 1.15 GHz grade to
`build/handoff/1150/base/` (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF for each corner, SDC of each mode, pin order); see the
[Integration notes](doc/integration.rst).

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
make signoff THREADS=8   # every level, the late change and the 1.15 GHz grade to GDS, their sign-off runs, the own checks
make handoff             # the hand-off views of both revisions and of the grade
make GRADE=1150 shuksan_vrt-gds  # a target of the 1.15 GHz grade, built in build/1150
make owncheck-1150       # the grade's own checks
make all                 # both partitions through placement
make vrt_stripe-gds      # one level to GDS (also vrt_proj, shuksan_vrt)
make shuksan_vrt_eco-gds # the late change, an ECO on the routed top
make ci                  # the stripe through scan stitch, equivalence, floorplan check
make fourstate           # no control output unknown after reset, four-state simulation
make owncheck            # scan shift, flat timing and the targets that signoff does not measure
make model               # the Murphi models (outside CI)
signoff run signoff/shuksan_vrt.toml --only lock,design,bench
bash .ci/run             # what CI runs on every landing
```

Build results go to `build/` (the grade's to `build/1150/`), which is not
committed; every result is rebuilt from the committed files.
