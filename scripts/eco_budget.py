#!/usr/bin/env python3
# usage: scripts/eco_budget.py --start BASE.def --final ECO.def --lef FILE ... [--partition NAME=START.def,FINAL.def ...]
#   [--name LEVEL] [--limit CELLS] [--partition-percent P] [--new-flops]

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP_LIMIT = 1500
PARTITION_PERCENT = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
SUPPLIES = ("VDD", "VSS")


# spare cells count as changes when a change touches them, but not in the
# base of a budget in percent
SPARE = "spare_"

class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """{master: {pin: direction}} of every cell and block, and the names of the blocks."""
    directions, blocks = {}, set()
    for path in paths:
        if not Path(path).exists():
            raise CheckError(f"no LEF {path}")
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return directions, blocks


class Layout:
    """Cells, connections and supply wiring of one DEF."""

    def __init__(self, path, directions, blocks):
        path = Path(path)
        if not path.exists():
            raise CheckError(f"no DEF {path}")
        self.path = path
        self.cells = {}  # name: (master, place)
        self.nets = defaultdict(list)  # net: [(cell or PIN, pin)]
        self.pin_net = {}  # (cell, pin): net
        self.supply = defaultdict(list)  # supply net: its wiring
        section = None
        statement = []
        net = None
        in_routing = False
        for line in open(path):
            head = line.split(maxsplit=2)
            if not head:
                continue
            if head[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and line.rstrip().endswith(";"):
                section = head[0]
                continue
            if head[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    self._component(" ".join(statement))
                    statement = []
            elif section == "NETS":
                if head[0] == "-":
                    net = head[1]
                    in_routing = False
                if not in_routing:
                    before = line.split("+", 1)[0]
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", before):
                        self.nets[net].append((cell, pin))
                        self.pin_net[(cell, pin)] = net
                    in_routing = "+" in line
            elif section == "SPECIALNETS":
                if head[0] == "-":
                    net = head[1]
                    in_routing = False
                if "+ ROUTED" in line or "+ FIXED" in line:
                    in_routing = True
                if in_routing and net in SUPPLIES:
                    self.supply[net].append(line.strip())
        if not self.cells or not self.nets:
            raise CheckError(f"{path}: no components or nets read")
        self.directions = directions
        self.blocks = blocks
        missing = sorted({master for master, _ in self.cells.values()} - directions.keys())
        if missing:
            raise CheckError(f"{path}: no LEF for {', '.join(missing[:5])}")

    def _component(self, text):
        found = re.match(r"- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not found:
            found = re.match(r"- (\S+) (\S+)", text)
            if not found:
                raise CheckError(f"{self.path}: component not read: {text[:80]}")
            self.cells[found[1]] = (found[2], "unplaced")
            return
        self.cells[found[1]] = (found[2], f"{found[5]} {found[6]} {found[7]}")

    def logic_cells(self):
        return {name: cell for name, cell in self.cells.items()
                if not PHYSICAL.match(cell[0]) and cell[0] not in self.blocks}

    def budget_base(self):
        """the placed cells that a budget in percent counts: spare cells are left out"""
        return sum(1 for name in self.logic_cells() if not name.startswith(SPARE))

    def direction(self, cell, pin):
        if cell == "PIN":
            return "PORT"
        return self.directions[self.cells[cell][0]].get(pin, "INOUT")

    def driver(self, net):
        drivers = [(cell, pin) for cell, pin in self.nets.get(net, []) if self.direction(cell, pin) == "OUTPUT"]
        drivers = drivers or [(cell, pin) for cell, pin in self.nets.get(net, []) if cell == "PIN"]
        return "+".join(plain(f"{cell}/{pin}") for cell, pin in sorted(drivers)) or "nothing"

    def next_in_chain(self, net):
        """The scan inputs, partition pins and ports that a chain net reaches through repeaters."""
        reached, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.nets.get(net, []):
                if cell == "PIN":
                    if pin.startswith("scan_out"):
                        reached.append(plain(pin))
                    continue
                master = self.cells[cell][0]
                if master in self.blocks and pin.startswith("scan_in"):
                    reached.append(plain(f"{cell}/{pin}"))
                elif FLOP.match(master) and pin == "SI":
                    reached.append(cell)
                elif REPEATER.match(master) and self.direction(cell, pin) == "INPUT":
                    outputs = [other for other in self.directions[master] if self.direction(cell, other) == "OUTPUT"]
                    queue += [self.pin_net[(cell, output)] for output in outputs if (cell, output) in self.pin_net]
        return reached

    def chains(self):
        """{scan input: [flops and ends in order]} for every chain that starts at a scan_in port."""
        found = {}
        for net, pins in self.nets.items():
            for cell, pin in pins:
                if cell != "PIN" or not pin.startswith("scan_in"):
                    continue
                order, current = [], net
                while True:
                    reached = self.next_in_chain(current)
                    if len(reached) != 1:
                        order.append(f"(branches to {len(reached)}: {', '.join(map(plain, reached[:3]))})")
                        break
                    step = reached[0]
                    if step in order:
                        order.append(f"(loop at {plain(step)})")
                        break
                    order.append(step)
                    if step not in self.cells:
                        break
                    output = self.pin_net.get((step, "QN")) or self.pin_net.get((step, "Q"))
                    if output is None:
                        order.append("(open)")
                        break
                    current = output
                found[plain(pin)] = order
        if not found:
            raise CheckError(f"{self.path}: no scan chain starts at a scan_in port")
        return found



def compare(start, final):
    """Cells added, removed, resized and moved, each as a list of names."""
    before, after = start.logic_cells(), final.logic_cells()
    both = before.keys() & after.keys()
    return {
        "added": sorted(after.keys() - before.keys()),
        "removed": sorted(before.keys() - after.keys()),
        "resized": sorted(name for name in both if before[name][0] != after[name][0]),
        "moved": sorted(name for name in both if before[name][1] != after[name][1]),
    }


def judge_level(name, start, final, limit, results, new_flops=False):
    changes = compare(start, final)
    changed = set().union(*changes.values())
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    verdict = len(changed) <= limit
    results.append(verdict)
    print(f"{'PASS' if verdict else 'FAIL'}  {name}: {len(changed)} cells changed of {len(start.logic_cells())} "
          f"(at most {limit}): {counts}")
    for kind, names in changes.items():
        if names:
            print(f"        {kind}: {', '.join(map(plain, names[:5]))}{' ...' if len(names) > 5 else ''}")

    # Every flop keeps its clock driver, the leaf of its tree, and its place
    # in the chains. Moved flops are named, since the rule is theirs.
    before, after = start.logic_cells(), final.logic_cells()
    flops = sorted(cell for cell in before.keys() & after.keys() if FLOP.match(before[cell][0]))
    moved_flops = [cell for cell in flops if before[cell][1] != after[cell][1]]
    leaf_faults = []
    for cell in flops:
        was = start.driver(start.pin_net.get((cell, "CLK")))
        now = final.driver(final.pin_net.get((cell, "CLK")))
        if was != now:
            leaf_faults.append(f"{plain(cell)} on {now}, was {was}")
    verdict = not leaf_faults
    results.append(verdict)
    print(f"{'PASS' if verdict else 'FAIL'}  {name}: {len(flops) - len(leaf_faults)} of {len(flops)} flops on their "
          f"clock leaf, {len(moved_flops)} flops moved{': ' + '; '.join(leaf_faults[:3]) if leaf_faults else ''}")

    # A change that adds flops hangs each on a leaf that clocked flops of
    # the start, and adds no clock cell.
    added_flops = sorted(cell for cell in after.keys() - before.keys() if FLOP.match(after[cell][0]))
    if added_flops and not new_flops:
        results.append(False)
        print(f"FAIL  {name}: {len(added_flops)} flops added: {', '.join(map(plain, added_flops[:3]))}")
    elif added_flops:
        leaves = {start.driver(start.pin_net.get((cell, "CLK"))) for cell in flops}
        off_leaf = [cell for cell in added_flops if final.driver(final.pin_net.get((cell, "CLK"))) not in leaves]
        verdict = not off_leaf
        results.append(verdict)
        print(f"{'PASS' if verdict else 'FAIL'}  {name}: {len(added_flops) - len(off_leaf)} of {len(added_flops)} "
              f"added flops on a leaf of the start's tree"
              f"{': ' + ', '.join(plain(cell) for cell in off_leaf[:3]) if off_leaf else ''}")

    was_chains, now_chains = start.chains(), final.chains()
    chain_faults = []
    for port in sorted(was_chains.keys() | now_chains.keys()):
        was, now = was_chains.get(port, []), now_chains.get(port, [])
        if new_flops:
            now = [step for step in now if step not in added_flops]
        if was != now:
            at = next((index for index, (a, b) in enumerate(zip(was, now)) if a != b), min(len(was), len(now)))
            chain_faults.append(f"{port} differs at position {at}: "
                                f"{plain(now[at]) if at < len(now) else 'end'}, was {plain(was[at]) if at < len(was) else 'end'}")
    broken = [f"{port}: {order[-1]}" for port, order in now_chains.items() if order and order[-1].startswith("(")]
    verdict = not chain_faults and not broken
    results.append(verdict)
    length = sum(1 for order in now_chains.values() for step in order if step in final.cells)
    print(f"{'PASS' if verdict else 'FAIL'}  {name}: {len(now_chains)} chains through {length} flops, "
          f"{len(now_chains) - len(chain_faults)} in their base order"
          f"{': ' + '; '.join((chain_faults + broken)[:3]) if chain_faults or broken else ''}")
    lengths = ", ".join(f"{plain(port)} {sum(1 for step in order if step in final.cells)}"
                        for port, order in sorted(now_chains.items()))
    print(f"        chain lengths: {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[], help="NAME=START.def,FINAL.def")
    parser.add_argument("--name", default="top", help="the level of --start and --final")
    parser.add_argument("--limit", type=int, default=TOP_LIMIT, help="cells that level may change")
    parser.add_argument("--limit-percent", type=float, help="that limit as a share of the start's cells")
    parser.add_argument("--partition-percent", type=float, default=PARTITION_PERCENT)
    parser.add_argument("--new-flops", action="store_true", help="flops may be added, on leaves of the start")
    arguments = parser.parse_args()

    results = []
    try:
        views = read_lefs(arguments.lef)
        start, final = Layout(arguments.start, *views), Layout(arguments.final, *views)
        level = arguments.name
        limit = arguments.limit
        if arguments.limit_percent is not None:
            limit = int(start.budget_base() * arguments.limit_percent / 100)
        judge_level(level, start, final, limit, results, arguments.new_flops)

        # partitions stand where they stood, and the supply wiring is the same
        blocks = {name: cell for name, cell in start.cells.items() if cell[0] in start.blocks}
        if blocks:
            moved = [plain(name) for name, cell in blocks.items() if final.cells.get(name) != cell]
            verdict = not moved
            results.append(verdict)
            print(f"{'PASS' if verdict else 'FAIL'}  {level}: {len(blocks)} partitions in place"
                  f"{', moved or gone: ' + ', '.join(moved) if moved else ''}")
        elif arguments.partition:
            results.append(False)
            print(f"FAIL  {level}: no partition found in {start.path}")
        changed = [net for net in SUPPLIES if not start.supply[net] or start.supply[net] != final.supply[net]]
        verdict = not changed
        results.append(verdict)
        print(f"{'PASS' if verdict else 'FAIL'}  {level}: supply wiring of {', '.join(SUPPLIES)} "
              f"{'changed or missing in ' + ', '.join(changed) if changed else 'unchanged'}")

        for partition in arguments.partition:
            name, files = partition.split("=", 1)
            start_def, final_def = files.split(",")
            start, final = Layout(start_def, *views), Layout(final_def, *views)
            limit = int(start.budget_base() * arguments.partition_percent / 100)
            judge_level(name, start, final, limit, results, arguments.new_flops)
    except CheckError as error:
        print(f"FAIL  {error}")
        results.append(False)

    verdict = bool(results) and all(results)
    print(f"eco budget: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
