#!/usr/bin/env python3
# usage: scripts/spare_check.py DEF [--lef FILE ...] [--name LEVEL] [--share PERCENT] [--distance UM]
#   [--used FILE] [--extra-islands N]

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
SPARE = re.compile(r"^spare_i(\d+)_\S+$")
MIX = Counter({f"{cell}_ASAP7_75t_R": 1 for cell in (
    "INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1",
    "XOR2x1", "XNOR2x1", "TIEHIx1", "TIELOx1")})
GATE_MIX = Counter(MIX)
MIX["SDFHx1_ASAP7_75t_R"] = 2
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")
FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV)")
SHARE = 1.5
FLOP_SHARE = 10.0
DISTANCE = 15.0
SCAN_ENABLE = "scan_en"
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def short(type_name):
    return type_name.replace("_ASAP7_75t_R", "").replace("_ASAP7_75t_L", "_L").replace("_ASAP7_75t_SL", "_SL")


def examples(items, count=4):
    items = list(items)
    return "; ".join(items[:count]) + (f"; and {len(items) - count} more" if len(items) > count else "")


def read_lefs(cell_paths, other_paths):
    """Sizes in um, pin directions, and the names of the standard cells."""
    sizes, directions, standard = {}, {}, set()
    for path in list(cell_paths) + list(other_paths):
        if not Path(path).exists():
            raise CheckError(f"no LEF {path}")
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                directions[master] = {}
                if path in cell_paths:
                    standard.add(master)
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == master:
                master = None
    if not standard:
        raise CheckError(f"no standard cell read from {', '.join(map(str, cell_paths))}")
    return sizes, directions, standard


class Layout:
    """Components and connections of one DEF."""

    def __init__(self, path):
        path = Path(path)
        if not path.exists():
            raise CheckError(f"no DEF {path}")
        self.path = path
        self.units = None
        self.design = None
        self.cells = {}  # name: (master, status, x, y, orientation)
        self.nets = {}  # net: [(cell or PIN, pin)]
        self.pin_net = {}  # (cell, pin): net
        declared = {}
        section = None
        statement = []
        net = None
        in_pins = False
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN" and len(words) >= 2 and self.design is None:
                        self.design = words[1]
                    elif words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if line.startswith("END "):
                    if line.split()[1] != section or statement or (net is not None):
                        raise CheckError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement.append(line.strip())
                    if line.rstrip().endswith(";"):
                        self._component(" ".join(statement), number)
                        statement = []
                    continue

                # only the connections at the head of each net
                if net is None:
                    words = line.split(maxsplit=2)
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise CheckError(f"{path}:{number}: net not read: {line.strip()[:80]}")
                    net = words[1]
                    if net in self.nets:
                        raise CheckError(f"{path}:{number}: net {net} stands twice")
                    self.nets[net] = []
                    in_pins = True
                    line = words[2] if len(words) > 2 else ""
                if in_pins:
                    head = line.split("+", 1)[0].split(";", 1)[0]
                    for cell, pin in CONNECTION.findall(head):
                        self.nets[net].append((cell, pin))
                        self.pin_net[(cell, pin)] = net
                    if "+" in line or ";" in line:
                        in_pins = False
                if line.rstrip().endswith(";"):
                    net = None
        if section is not None:
            raise CheckError(f"{path}: section {section} has no END")
        if self.units is None:
            raise CheckError(f"{path}: no UNITS")
        for name, items in (("COMPONENTS", self.cells), ("NETS", self.nets)):
            if name not in declared:
                raise CheckError(f"{path}: no {name} section")
            if len(items) != declared[name]:
                raise CheckError(f"{path}: {len(items)} of {declared[name]} {name.lower()} read")

    def _component(self, text, number):
        words = text.split(maxsplit=3)
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{self.path}:{number}: component not read: {text[:80]}")
        name, master = words[1], words[2]
        found = PLACEMENT.search(text)
        if found:
            self.cells[name] = (master, found[1], int(found[2]), int(found[3]), found[4])
        elif re.search(r"\b(PLACED|FIXED|COVER)\b", text):
            raise CheckError(f"{self.path}:{number}: placement not read: {text[:80]}")
        else:
            self.cells[name] = (master, "UNPLACED", 0, 0, "N")


class Judge:
    def __init__(self, layout, sizes, directions, standard):
        self.layout = layout
        self.sizes = sizes
        self.directions = directions
        self.standard = standard
        self.results = []

    def report(self, verdict, text):
        self.results.append(verdict)
        print(f"{'PASS' if verdict else 'FAIL'}  {text}")

    def direction(self, cell, pin):
        if cell == "PIN":
            return "PORT"
        return self.directions.get(self.layout.cells[cell][0], {}).get(pin, "INOUT")

    def pins(self, cell, direction):
        return sorted(pin for pin, kind in self.directions[self.layout.cells[cell][0]].items() if kind == direction)

    def box(self, cell):
        master, _, x, y, orientation = self.layout.cells[cell]
        width, height = self.sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        units = self.layout.units
        return x / units, y / units, x / units + width, y / units + height

    def others(self, net, cell, pin):
        return [(other, other_pin) for other, other_pin in self.layout.nets.get(net, []) if (other, other_pin) != (cell, pin)]

    def tie_drivers(self, net):
        return [(cell, pin) for cell, pin in self.layout.nets.get(net, [])
                if cell != "PIN" and TIE.match(self.layout.cells[cell][0]) and self.direction(cell, pin) == "OUTPUT"]

    def scan_enable_source(self, net):
        """Whether a net is the scan enable port's net, its buffer tree, its complement, or something else."""
        seen, steps, inverted = set(), 0, False
        while net is not None and net not in seen:
            seen.add(net)
            pins = self.layout.nets.get(net, [])
            if ("PIN", SCAN_ENABLE) in pins:
                return "inverted" if inverted else "port net" if steps == 0 else "buffer tree"
            drivers = [(cell, pin) for cell, pin in pins if cell != "PIN" and self.direction(cell, pin) == "OUTPUT"]
            if len(drivers) != 1 or not REPEATER.match(self.layout.cells[drivers[0][0]][0]):
                break
            cell = drivers[0][0]
            inverted ^= self.layout.cells[cell][0].startswith("INV")
            inputs = self.pins(cell, "INPUT")
            net = self.layout.pin_net.get((cell, inputs[0])) if len(inputs) == 1 else None
            steps += 1
        return "other"


def read_used(path, spares):
    if not Path(path).exists():
        raise CheckError(f"no list of used spares {path}")
    used = set()
    for number, line in enumerate(open(path), 1):
        name = line.split("#", 1)[0].strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise CheckError(f"{path}:{number}: not one instance name: {line.strip()[:80]}")
        if name not in spares:
            raise CheckError(f"{path}:{number}: {name} is not a spare of the layout")
        used.add(name)
    return used


def judge(arguments):
    sizes, directions, standard = read_lefs(CELL_LEFS, arguments.lef)
    layout = Layout(arguments.def_file)
    check = Judge(layout, sizes, directions, standard)
    cells = layout.cells
    level = arguments.name or layout.design or layout.path.stem

    unknown = sorted({master for master, *_ in cells.values()} - directions.keys())
    if unknown:
        raise CheckError(f"{layout.path}: no LEF for {', '.join(unknown[:5])}")
    spares = {name for name in cells if name.startswith("spare_")}
    unnamed = sorted(name for name in spares if not SPARE.match(name))
    if unnamed:
        raise CheckError(f"spare names without an island index: {', '.join(map(plain, unnamed[:5]))}")
    island_of = {name: int(SPARE.match(name)[1]) for name in spares}
    islands = defaultdict(list)
    for name in spares:
        islands[island_of[name]].append(name)
    used = read_used(arguments.used, spares) if arguments.used else set()

    # what is counted
    counted, physical, blocks, unplaced = [], Counter(), Counter(), []
    for name, (master, status, *_rest) in cells.items():
        if master not in standard:
            blocks[master] += 1
        elif PHYSICAL.match(master):
            physical[PHYSICAL.match(master)[1]] += 1
        elif name in spares:
            continue
        elif status == "UNPLACED":
            unplaced.append(name)
        else:
            counted.append(name)
    by_type = Counter(cells[name][0] for name in spares)
    flops = sorted(name for name in spares if FLOP.match(cells[name][0]))
    print(f"spares {level}: {len(spares)} in {len(islands)} islands, {len(flops)} scan flops"
          f"{f', {len(used)} used' if arguments.used else ''}")
    print("        by type: " + (", ".join(f"{short(master)} {count}" for master, count in sorted(by_type.items())) or "none"))
    print(f"        counted: {len(counted)} placed standard cells other than spares, taps (TAPCELL*), fill (FILLER*) "
          f"and decap (DECAP*); left out: {physical['TAPCELL']} taps, {physical['FILLER']} fill, "
          f"{physical['DECAP']} decap, {sum(blocks.values())} blocks and macros, {len(unplaced)} unplaced cells")

    # share and mix
    share = 100.0 * len(spares) / len(counted) if counted else 0.0
    check.report(bool(spares) and share >= arguments.share,
                 f"share: {len(spares)} spares for {len(counted)} placed standard cells, {share:.2f}% "
                 f"(at least {arguments.share:g}%)")
    if not spares:
        check.report(False, "spares: no instance name begins with spare_, so no other rule applies")
        return level, check.results
    flop_share = 100.0 * len(flops) / len(spares)
    check.report(flop_share >= FLOP_SHARE,
                 f"scan flops: {len(flops)} of {len(spares)} spares, {flop_share:.1f}% (at least {FLOP_SHARE:g}%)")
    # An island that a change adds beyond the grid may hold the gates and
    # ties alone, since a flop there would be a new sink of a frozen tree.
    grid = len(islands) - arguments.extra_islands
    wrong_mix = []
    for index, members in sorted(islands.items()):
        have = Counter(cells[name][0] for name in members)
        if index >= grid and have == GATE_MIX:
            continue
        if have != MIX:
            missing = ", ".join(short(master) for master in sorted((MIX - have).elements()))
            extra = ", ".join(short(master) for master in sorted((have - MIX).elements()))
            wrong_mix.append(f"island {index}" + (f" lacks {missing}" if missing else "") + (f" has extra {extra}" if extra else ""))

    # The grid numbers its islands from 0 without a gap. Islands that a
    # later change adds may take any number.
    indices = sorted(islands)
    gaps = [index for index in range(grid) if index not in islands]
    beyond = [index for index in indices if index >= grid]
    check.report(not wrong_mix and not gaps and grid > 0,
                 f"islands: {len(islands)} ({len(islands) - len(wrong_mix)} of the {sum(MIX.values())}-cell mix), "
                 f"indices {indices[0]} to {indices[-1]}, {arguments.extra_islands} beyond the grid allowed"
                 + (f" ({', '.join(map(str, beyond))})" if arguments.extra_islands else "")
                 + (f": {examples(wrong_mix)}" if wrong_mix else "")
                 + (f": grid islands missing {', '.join(map(str, gaps[:8]))}" if gaps else "")
                 + (": no island left to the grid" if grid <= 0 else ""))

    loose = sorted(name for name in spares if cells[name][1] != "FIXED")
    check.report(not loose,
                 f"fixed: {len(spares) - len(loose)} of {len(spares)} spares FIXED"
                 + (f": {examples(f'{plain(name)} {cells[name][1]}' for name in loose)}" if loose else ""))

    # ties and open outputs
    tie_low = {}
    for index, members in islands.items():
        lows = [name for name in members if TIE_LOW.match(cells[name][0])]
        outputs = check.pins(lows[0], "OUTPUT") if len(lows) == 1 else []
        if len(outputs) == 1:
            tie_low[index] = layout.pin_net.get((lows[0], outputs[0]))
    tie_faults, open_faults, high_faults = [], [], []
    tied = 0
    for name in sorted(spares - used):
        master = cells[name][0]
        island = island_of[name]
        if TIE_LOW.match(master):
            continue
        if TIE_HIGH.match(master):
            for pin in check.pins(name, "OUTPUT"):
                net = layout.pin_net.get((name, pin))
                foreign = [other for other, _ in check.others(net, name, pin)
                           if other == "PIN" or island_of.get(other) != island] if net else []
                if foreign:
                    high_faults.append(f"{plain(name)} {pin} on {plain(net)} with {plain(foreign[0])}")
            continue
        inputs = ["D"] if FLOP.match(master) else check.pins(name, "INPUT")
        for pin in inputs:
            net = layout.pin_net.get((name, pin))
            if net is None:
                tie_faults.append(f"{plain(name)} {pin} open")
            elif net != tie_low.get(island):
                drivers = check.tie_drivers(net)
                source = f"tie {plain(drivers[0][0])}" if drivers else "no tie"
                tie_faults.append(f"{plain(name)} {pin} on {plain(net)} ({source})")
            else:
                tied += 1
        if FLOP.match(master):
            continue
        for pin in check.pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net and check.others(net, name, pin):
                other, other_pin = check.others(net, name, pin)[0]
                open_faults.append(f"{plain(name)} {pin} on {plain(net)} with {plain(other)} {plain(other_pin)}")
    exempt = f", {len(used)} used spares exempt" if used else ""
    check.report(not tie_faults,
                 f"ties: {tied} gate inputs and flop D on their island's TIELO{exempt}"
                 + (f"; {len(tie_faults)} not: {examples(tie_faults)}" if tie_faults else ""))
    check.report(not open_faults,
                 f"outputs: {'unused ' if used else ''}spare gate outputs open, {len(open_faults)} connected"
                 + (f": {examples(open_faults)}" if open_faults else ""))
    check.report(not high_faults,
                 f"tie high: TIEHI outputs open or on their own island's pins, {len(high_faults)} not"
                 + (f": {examples(high_faults)}" if high_faults else ""))

    # spare flops in the clock tree and the scan chains
    flop_faults, clocks, enables, clock_drivers = [], set(), Counter(), Counter()
    for name in flops:
        clock = layout.pin_net.get((name, "CLK"))
        if clock is None or check.tie_drivers(clock):
            flop_faults.append(f"{plain(name)} CLK {'open' if clock is None else 'on a tie'}")
        else:
            clocks.add(clock)
            drivers = [cell for cell, pin in layout.nets[clock] if cell != "PIN" and check.direction(cell, pin) == "OUTPUT"]
            clock_drivers[short(cells[drivers[0]][0]) if drivers else "port"] += 1
        enable = layout.pin_net.get((name, "SE"))
        if enable is None or check.tie_drivers(enable):
            flop_faults.append(f"{plain(name)} SE {'open' if enable is None else 'on a tie'}")
        else:
            source = check.scan_enable_source(enable)
            enables[source] += 1
            if source == "inverted":
                flop_faults.append(f"{plain(name)} SE on the complement of {SCAN_ENABLE}")
        scan_in = layout.pin_net.get((name, "SI"))
        if scan_in is None or check.tie_drivers(scan_in) or not check.others(scan_in, name, "SI"):
            flop_faults.append(f"{plain(name)} SI not stitched")
        scan_out = layout.pin_net.get((name, "QN"))
        if scan_out is None or not check.others(scan_out, name, "QN"):
            flop_faults.append(f"{plain(name)} QN not stitched")
    check.report(bool(flops) and not flop_faults,
                 f"flops: {len(flops)} spare flops, CLK on {len(clocks)} clock nets (drivers: "
                 f"{', '.join(f'{master} {count}' for master, count in sorted(clock_drivers.items())) or 'none'}); "
                 f"SE on the scan_en port net {enables['port net']}, its buffer tree {enables['buffer tree']}, "
                 f"its complement {enables['inverted']}, a net not traced to it {enables['other']}; SI and QN stitched"
                 + (f"; {len(flop_faults)} faults: {examples(flop_faults)}" if flop_faults else ""))

    # distance from each counted cell to the nearest island
    boxes = []
    for index, members in sorted(islands.items()):
        corners = [check.box(name) for name in members if cells[name][1] != "UNPLACED"]
        if corners:
            boxes.append((index, min(c[0] for c in corners), min(c[1] for c in corners),
                          max(c[2] for c in corners), max(c[3] for c in corners)))
    worst, worst_cell, worst_island, far = -1.0, None, None, 0
    for name in counted:
        left, bottom, right, top = check.box(name)
        x, y = (left + right) / 2, (bottom + top) / 2
        nearest, nearest_island = math.inf, None
        for index, x0, y0, x1, y1 in boxes:
            dx = max(x0 - x, 0.0, x - x1)
            dy = max(y0 - y, 0.0, y - y1)
            distance = dx * dx + dy * dy
            if distance < nearest:
                nearest, nearest_island = distance, index
        nearest = math.sqrt(nearest)
        far += nearest > arguments.distance
        if nearest > worst:
            worst, worst_cell, worst_island = nearest, name, nearest_island
    if worst_cell is None or not boxes:
        check.report(False, f"distance: {'no island' if not boxes else 'no counted cell'} to measure")
    else:
        left, bottom, right, top = check.box(worst_cell)
        check.report(worst <= arguments.distance,
                     f"distance: largest {worst:.2f} um from {plain(worst_cell)} ({short(cells[worst_cell][0])} at "
                     f"{(left + right) / 2:.2f} {(bottom + top) / 2:.2f}) to island {worst_island}, "
                     f"{far} cells beyond {arguments.distance:g} um (at most {arguments.distance:g} um)")

    if arguments.used:
        used_types = Counter(cells[name][0] for name in used)
        print("        used: " + (", ".join(f"{short(master)} {count}" for master, count in sorted(used_types.items())) or "none"))
        print("        left: " + ", ".join(f"{short(master)} {by_type[master] - used_types[master]}" for master in sorted(by_type)))
    return level, check.results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF views of the blocks and macros")
    parser.add_argument("--name", help="the level, for the report")
    parser.add_argument("--share", type=float, default=SHARE, help="spares in percent of the placed standard cells")
    parser.add_argument("--distance", type=float, default=DISTANCE, help="um from any standard cell to an island")
    parser.add_argument("--used", help="a file naming the spares that a change has used, one a line")
    parser.add_argument("--extra-islands", type=int, default=0, help="islands beyond the level's grid")
    arguments = parser.parse_args()

    level = arguments.name or Path(arguments.def_file).stem
    try:
        level, results = judge(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        results = [False]
    verdict = bool(results) and all(results)
    print(f"spare check {level}: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
