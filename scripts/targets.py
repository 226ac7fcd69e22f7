#!/usr/bin/env python3
# usage: scripts/targets.py [--build DIR] [--grade GRADE] [--def LEVEL=FILE] [--report LEVEL=FILE]

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
TOP = "shuksan_vrt"
PARTITIONS = ["vrt_stripe", "vrt_proj"]
LEVELS = PARTITIONS + [TOP]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT_LIMIT = 25.0

# spare cells are counted apart from the design's (Specification, Spare cells)
SPARE_PREFIX = "spare_"
IR_LIMIT = 3.0
# the tolerance of the starting utilization that the floorplan check allows
START_TOLERANCE = 0.02


class CheckError(Exception):
    pass


def cell_sizes():
    sizes = {}
    for tag in ("L", "R", "SL"):
        master = None
        for line in open(PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"):
            found = re.match(r"\s*(MACRO|SITE)\s+(\S+)", line)
            if found:
                master = found.group(2)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
                master = None
    return sizes


def read_def(path, sizes):
    if not path.exists():
        raise CheckError(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    row_area = 0.0
    for site, count, step in re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        width, height = sizes[site]
        row_area += int(count) * int(step) / int(units.group(1)) * height
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or row_area == 0:
        raise CheckError(f"{path}: no rows or components")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read of {section.group(1)}")
    return row_area, components


def netlist_area(path, sizes):
    if not path.exists():
        raise CheckError(f"no netlist {path}")
    area = 0.0
    for master in re.findall(r"^\s+(\w+)\s+\S+\s*\($", path.read_text(), re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    return area


def setting(level, name):
    text = Path(f"flow/{level}/settings.tcl").read_text()
    found = re.search(rf"^set {name} ([\d.]+)$", text, re.M)
    if not found:
        raise CheckError(f"flow/{level}/settings.tcl sets no {name}")
    return float(found.group(1))


# drop per supply net in percent, from the sign-off report of this very layout
def ir_drops(report_path, def_path):
    if not report_path.exists():
        raise CheckError(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest() if def_path.exists() else None
    recorded = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if digest is None or digest not in recorded.values():
        raise CheckError(f"{report_path} is of another layout than {def_path}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{report_path}: the IR check did not run")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        worst = report.get("figures", {}).get("ir_drop_pct")
        if worst is None:
            raise CheckError(f"{report_path}: no IR drop figure")
        drops = {"worst": float(worst)}
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--grade", default="", help="a speed grade, whose sign-off runs are named LEVEL_GRADE")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=FILE in place of 6_final.def")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=FILE in place of the sign-off report")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    defs = {level: Path(path) for level, path in (item.split("=", 1) for item in arguments.defs)}
    reports = {level: Path(path) for level, path in (item.split("=", 1) for item in arguments.report)}
    failures = []

    sizes = cell_sizes()
    counts = {}
    bare = {}
    for level in LEVELS:
        def_path = defs.get(level, build / level / "6_final.def")
        try:
            row_area, components = read_def(def_path, sizes)
            masters = [master for _, master in components]
            start = netlist_area(build / level / "1_synth.v", sizes) / row_area
            cells = [master for master in masters if master in sizes and not PHYSICAL.match(master)]
            spares = [master for name, master in components if name.startswith(SPARE_PREFIX)]
            placed = sum(sizes[master][0] * sizes[master][1] for master in masters
                         if master in sizes and not FILL.match(master)) / row_area
            target = setting(level, "target_utilization")
            ceiling = setting(level, "max_placed_utilization")
        except (CheckError, OSError, KeyError) as error:
            print(f"utilization {level}: {error}: FAIL")
            failures.append(f"utilization {level}")
            continue
        slvt = sum(master.endswith("_SL") for master in cells)
        spare_slvt = sum(master.endswith("_SL") for master in spares)
        counts[level] = (slvt, len(cells), {name: masters.count(name) for name in PARTITIONS})
        bare[level] = (slvt - spare_slvt, len(cells) - len(spares))
        print(f"cells {level}: {len(cells)} with spares, {len(cells) - len(spares)} without ({len(spares)} spares)")
        good = abs(start - target) <= START_TOLERANCE and target - START_TOLERANCE <= placed <= ceiling
        print(f"utilization {level}: {100 * placed:.1f}% placed, {100 * start:.1f}% synthesized, "
              f"start {100 * target:.0f}% (within {100 * START_TOLERANCE:.0f} points), "
              f"placed at most {100 * ceiling:.0f}%: {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"utilization {level}")

    for level in LEVELS:
        if level not in counts:
            print(f"SLVT {level}: not counted: FAIL")
            failures.append(f"SLVT {level}")
            continue
        slvt, total, _ = counts[level]
        share = 100.0 * slvt / total
        bare_slvt, bare_total = bare[level]
        bare_share = 100.0 * bare_slvt / max(bare_total, 1)
        good = share <= SLVT_LIMIT and bare_share <= SLVT_LIMIT
        print(f"SLVT {level}: {share:.1f}% ({slvt} of {total} cells), {bare_share:.1f}% without spares "
              f"({bare_slvt} of {bare_total}), at most {SLVT_LIMIT:.0f}%: {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"SLVT {level}")
    if all(level in counts for level in LEVELS):
        slvt, total, copies = counts[TOP]
        bare_slvt, bare_total = bare[TOP]
        for partition in PARTITIONS:
            slvt += copies[partition] * counts[partition][0]
            total += copies[partition] * counts[partition][1]
            bare_slvt += copies[partition] * bare[partition][0]
            bare_total += copies[partition] * bare[partition][1]
        share = 100.0 * slvt / total
        bare_share = 100.0 * bare_slvt / bare_total
        good = share <= SLVT_LIMIT and bare_share <= SLVT_LIMIT and all(copies[partition] for partition in PARTITIONS)
        print(f"SLVT design: {share:.1f}% ({slvt} of {total} cells, "
              f"{copies['vrt_stripe']} stripes, {copies['vrt_proj']} front end), {bare_share:.1f}% without spares "
              f"({bare_slvt} of {bare_total}): {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append("SLVT design")
    else:
        print("SLVT design: not counted: FAIL")
        failures.append("SLVT design")

    drops = {}
    for level in LEVELS:
        try:
            run = f"{level}_{arguments.grade}" if arguments.grade else level
            drops[level] = ir_drops(reports.get(level, Path("build") / "signoff" / run / "report.json"),
                                    defs.get(level, build / level / "6_final.def"))
            print(f"IR drop {level}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops[level].items())))
        except (CheckError, OSError, ValueError) as error:
            print(f"IR drop {level}: {error}")
    if all(level in drops for level in LEVELS):
        nets = sorted(set().union(*(drops[level] for level in LEVELS)))
        for net in nets:
            def drop(level):
                return drops[level].get(net, drops[level].get("worst", max(drops[level].values())))
            added = drop(TOP) + max(drop(partition) for partition in PARTITIONS)
            good = added <= IR_LIMIT
            print(f"IR drop {net} added: {added:.3f}% (top {drop(TOP):.3f}% and worst partition "
                  f"{max(drop(partition) for partition in PARTITIONS):.3f}%, at most {IR_LIMIT:.0f}%): "
                  f"{'PASS' if good else 'FAIL'}")
            if not good:
                failures.append(f"IR drop {net}")
    else:
        print("IR drop added: a level's figure is missing: FAIL")
        failures.append("IR drop")

    verdict = "FAIL" if failures else "PASS"
    print(f"targets: {len(failures)} failed{' (' + ', '.join(failures) + ')' if failures else ''}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
