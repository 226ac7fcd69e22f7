#!/usr/bin/env python3
# usage: eco/revision_b/area_bound.py --start START.def --final FINAL.def --lef LEF ... [--limit-percent 5]
#
# The lowest placed utilization that the ECO's cell budget allows, with
# timing set aside: the change's buffers gone and its other cells at their
# smallest size, and the budget that is left spent on the largest savings
# among the start's cells (a buffer removed, any other cell at its smallest
# size). Sizes that the flow does not use are left out.
import argparse
import fnmatch
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$")
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4_ASAP7*"]
FIXED = re.compile(r"^(SDF|DFF|ICG|TAP)")


# spare cells are left out of the budget and of the start's cells that give area back
SPARE = "spare_"

def cell_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = float(found.group(1)) * float(found.group(2))
                master = None
    return sizes


def components(path):
    cells = {}
    rows = 0.0
    inside = False
    for line in open(path):
        found = re.match(r"ROW \S+ \S+ \d+ \d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if found:
            count = int(found.group(1)) * int(found.group(2))
            rows += count
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                cells[found.group(1)] = found.group(2)
    return cells, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-percent", type=float, default=5.0)
    parser.add_argument("--site-area", type=float, default=0.054 * 0.27)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    start, _ = components(arguments.start)
    final, sites = components(arguments.final)
    row_area = sites * arguments.site_area
    smallest = {}
    for master, area in sizes.items():
        found = FUNCTION.match(master)
        if not found or any(fnmatch.fnmatch(master, pattern) for pattern in DONT_USE):
            continue
        key = found.groups()
        if key not in smallest or area < sizes[smallest[key]]:
            smallest[key] = master

    def smallest_area(master):
        found = FUNCTION.match(master)
        return sizes[smallest[found.groups()]] if found and found.groups() in smallest else sizes[master]

    placed = sum(sizes[master] for master in final.values() if not FILL.match(master))
    budget = int(sum(not PHYSICAL.match(master) and not name.startswith(SPARE) for name, master in start.items())
                 * arguments.limit_percent / 100)
    added = [name for name, master in final.items() if name not in start and not PHYSICAL.match(master)]
    added_area = sum(sizes[final[name]] for name in added)
    kept = [name for name in added if not final[name].startswith("BUF")]
    kept_area = sum(smallest_area(final[name]) for name in kept)

    savings = []
    for name, master in start.items():
        if name not in final or final[name] != master or PHYSICAL.match(master) or FIXED.match(master):
            continue
        if re.match(r"^(clk|input|output)", name) or name.startswith(SPARE):
            continue
        saving = sizes[master] if master.startswith("BUF") else sizes[master] - smallest_area(master)
        if saving > 0:
            savings.append(saving)
    savings.sort(reverse=True)
    left = max(budget - len(kept), 0)
    recovered = sum(savings[:left])
    bound = placed - (added_area - kept_area) - recovered

    print(f"placed utilization {100 * placed / row_area:.2f}% ({placed:.2f} of {row_area:.2f} um2)")
    print(f"change: {len(added)} cells, {added_area:.2f} um2; without its buffers and at smallest sizes "
          f"{len(kept)} cells, {kept_area:.2f} um2")
    print(f"budget {budget} cells, {left} left for the start's cells, which can give back {recovered:.2f} um2")
    print(f"lowest placed utilization within the budget: {100 * bound / row_area:.2f}%")


if __name__ == "__main__":
    main()
