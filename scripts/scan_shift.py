#!/usr/bin/env python3
# usage: SCAN_SIM='command' scripts/scan_shift.py LEVEL [--build DIR] [--out DIR] [--netlist LEVEL=FILE]
#   [--chains LEVEL=FILE]
# SCAN_SIM takes Verilator's options and builds a binary of the bench.

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBERTY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib"]
MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_64x64.sv"]
CLOCKS = ("clk", "fab_clk")

# chain files of each level, with the first top-level scan port of each
CHAIN_SOURCES = {
    "vrt_stripe": [("vrt_stripe", 0)],
    "vrt_proj": [("vrt_proj", 0)],
    "shuksan_vrt": [("vrt_stripe", 0), ("vrt_stripe", 4), ("vrt_stripe", 8), ("vrt_stripe", 12),
                    ("vrt_proj", 16), ("shuksan_vrt", 0)],
}
PARTITIONS = {"vrt_stripe": [], "vrt_proj": [], "shuksan_vrt": ["vrt_stripe", "vrt_proj"]}
EXTRA_STEPS = 128


class CheckError(Exception):
    pass


def read_chains(path, offset):
    if not path.exists():
        raise CheckError(f"no chain order file {path}")
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+)(?: \S+)? (\d+) flops$", line)
        if header:
            current = int(header.group(1)) + offset
            chains[current] = {"planned": int(header.group(2)), "flops": []}
        elif current is not None and line.startswith("  ") and not re.match(r"  scan_(in|out)\[\d+\]$", line):
            chains[current]["flops"].append(line.strip())
        elif line.strip() and not re.match(r"  scan_(in|out)\[\d+\]$", line):
            raise CheckError(f"{path}: unread line '{line}'")
    for index, chain in chains.items():
        if chain["planned"] != len(chain["flops"]) or not chain["flops"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, header {chain['planned']}")
    return chains


def used_masters(netlists):
    masters = set()
    modules = set()
    for netlist in netlists:
        for line in netlist.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                modules.add(found.group(1))
            found = re.match(r"\s+(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.add(found.group(1))
    return masters - modules


# functions of the named cells, from the SS Liberty of every threshold voltage
def liberty_cells(names):
    cells = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            path = PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + group.format(vt=vt))
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as source:
                stack = []
                cell = None
                for line in source:
                    opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                    if opened:
                        kind, name = opened.group(1), opened.group(2).strip().strip('"')
                        stack.append(kind)
                        if kind == "cell" and len(stack) == 2:
                            cell = {"pins": {}, "state": None} if name in names else None
                            if cell is not None:
                                cells[name] = cell
                        elif cell is not None and len(stack) == 3 and kind == "pin":
                            cell["pins"][name] = {}
                            current = cell["pins"][name]
                        elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                            cell["state"] = {"kind": kind, "vars": [v.strip() for v in name.split(",")]}
                            current = cell["state"]
                        elif len(stack) == 3:
                            current = {}
                    elif cell is not None and len(stack) == 3:
                        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                        if attribute:
                            current[attribute.group(1)] = attribute.group(2).strip()
                    stack = stack[:len(stack) - line.count("}")] if "}" in line else stack
    return cells


def expression(text):
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    if re.search(r"[^\w\s!*+^()]", text):
        raise CheckError(f"Liberty function '{text}' is not understood")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    ports = []
    body = []
    state = cell["state"]
    if state is not None:
        if state["kind"] != "ff" or "clear" in state or "preset" in state:
            raise CheckError(f"{name}: no model for its {state['kind']}")
        clock = state["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        body.append(f"  reg {state['vars'][0]};")
        body.append(f"  wire {state['vars'][1]} = ~{state['vars'][0]};")
        body.append(f"  always @({edge} {clock.lstrip('!')}) {state['vars'][0]} <= {expression(state['next_state'])};")
    for pin, attributes in sorted(cell["pins"].items()):
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{name}/{pin}: direction {direction}")
        ports.append(f"{direction} {pin}")
        if direction == "output":
            if "function" not in attributes:
                raise CheckError(f"{name}/{pin}: no function")
            body.append(f"  assign {pin} = {expression(attributes['function'])};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n"


def write_models(masters, path):
    own = {"ICGx1_ASAP7_75t_R", "fakeram_256x64", "fakeregfile_64x64"}
    # every clock gate acts as the project's own model of ICGx1
    gates = sorted(m for m in masters if m.startswith("ICG") and m not in own)
    cells = liberty_cells(masters - own - set(gates))
    missing = sorted(masters - own - set(gates) - set(cells))
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    with open(path, "w") as out:
        for name in sorted(cells):
            out.write(cell_model(name, cells[name]))
        for name in gates:
            out.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                      f"  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    return len(cells) + len(gates)


def top_ports(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^module {top}\b", text, re.M)
    if not start:
        raise CheckError(f"{netlist}: no module {top}")
    end = text.index("endmodule", start.start())
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              text[start.start():end], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_bench(path, top, ports, patterns, steps):
    width = int(re.match(r"\[(\d+):0\]", ports["scan_in"][1]).group(1)) + 1 if ports["scan_in"][1] else 1
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             f"  logic [{steps - 1}:0] pattern [{width}];", ""]
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} u_dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(width):
        bits = patterns.get(chain, [0] * steps)
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"    pattern[{chain}] = {steps}'h{value:x};")
    lines += ["    for (int step = 0; step < " + str(steps) + "; step++) begin",
              "      #2;",
              f"      for (int chain = 0; chain < {width}; chain++) scan_in[chain] = pattern[chain][step];",
              "      #3 clock = 1'b1;",
              "      #4 $display(\"out %0d %b\", step, scan_out);",
              "      #1 clock = 1'b0;",
              "    end",
              "    $display(\"done\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path.write_text("\n".join(lines))
    return width


# the chain length at which scan_out repeats the pattern, inverted at odd lengths
def measured_length(observed, pattern, steps, longest):
    for length in range(1, longest + 1):
        invert = length & 1
        if all(observed[step] == pattern[step + 1 - length] ^ invert for step in range(length - 1, steps)):
            return length
    return None


def run(arguments):
    build = Path(arguments.build)
    level = arguments.level
    if level not in CHAIN_SOURCES:
        raise CheckError(f"unknown level {level}")
    out = Path(arguments.out or build / "owncheck" / "scan_shift" / level)
    out.mkdir(parents=True, exist_ok=True)
    simulator = os.environ.get("SCAN_SIM", "")
    if not simulator:
        raise CheckError("no simulator command in SCAN_SIM")

    overrides = dict(item.split("=", 1) for item in arguments.netlist)
    netlists = [Path(overrides.get(name, build / name / "6_final.v")) for name in [level] + PARTITIONS[level]]
    for netlist in netlists:
        if not netlist.exists():
            raise CheckError(f"no netlist {netlist}")

    chain_files = dict(item.split("=", 1) for item in arguments.chains)
    chains = {}
    listed = {}
    for source, offset in CHAIN_SOURCES[level]:
        chain_file = Path(chain_files.get(source, build / source / "reports" / "scan_chains.txt"))
        for index, chain in read_chains(chain_file, offset).items():
            if index in chains:
                raise CheckError(f"scan port {index} appears twice in the chain files")
            chains[index] = chain
            listed.setdefault(source, set()).update(name.replace("\\", "") for name in chain["flops"])

    # every scan flop of a netlist stands in one of its level's chains
    for source, netlist in zip([level] + PARTITIONS[level], netlists):
        flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", netlist.read_text(), re.M))
        if flops != listed[source]:
            raise CheckError(f"{netlist}: {len(flops - listed[source])} scan flops in no chain, "
                             f"{len(listed[source] - flops)} chained flops missing")

    ports = top_ports(netlists[0], level)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if name not in ports:
            raise CheckError(f"{netlists[0]} has no port {name}")
    masters = used_masters(netlists)
    models = write_models(masters, out / "cells.v")

    longest = max(len(chain["flops"]) for chain in chains.values())
    steps = longest + EXTRA_STEPS
    generator = random.Random(2026)
    patterns = {index: [generator.randint(0, 1) for _ in range(steps)] for index in chains}
    width = write_bench(out / "scan_tb.sv", level, ports, patterns, steps)
    if sorted(chains) != list(range(width)):
        raise CheckError(f"chain files give scan ports {sorted(chains)}, the netlist has {width}")

    threads = os.environ.get("THREADS", "4")
    sources = [str(path) for path in netlists] + MODELS + [str(out / "cells.v"), str(out / "scan_tb.sv")]
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--top-module", "scan_tb", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        "-j", threads, "--Mdir", str(out / "obj"), "-o", "scan_tb"] + sources
    with open(out / "build.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("the build timed out")
    if status != 0:
        raise CheckError(f"the build failed (exit {status}), see {out / 'build.log'}")

    binary = out / "obj" / "scan_tb"
    try:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation timed out")
    (out / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not re.search(r"^done$", result.stdout, re.M):
        raise CheckError(f"the simulation failed (exit {result.returncode}), see {out / 'run.log'}")

    observed = {index: [None] * steps for index in chains}
    for line in result.stdout.splitlines():
        found = re.match(r"out (\d+) ([01xzXZ]+)$", line)
        if found:
            step, bits = int(found.group(1)), found.group(2)[::-1]
            for index in chains:
                observed[index][step] = int(bits[index]) if bits[index] in "01" else None
    if any(None in values for values in observed.values()):
        raise CheckError("scan_out was not read at every step")

    flushed = 0
    for index in sorted(chains):
        planned = len(chains[index]["flops"])
        length = measured_length(observed[index], patterns[index], steps, longest + EXTRA_STEPS // 2)
        good = length == planned
        flushed += good
        print(f"chain {index:2d}: {planned:5d} flops planned, "
              f"{'pattern at ' + str(length) if length else 'pattern never seen'}"
              f"{'' if good else '  <-- FAIL'}")
    total = sum(len(chain["flops"]) for chain in chains.values())
    print(f"{models} cell models, {steps} shift cycles")
    return flushed, len(chains), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE in place of its 6_final.v")
    parser.add_argument("--chains", action="append", default=[], help="LEVEL=FILE in place of its chain order file")
    arguments = parser.parse_args()
    try:
        flushed, chains, flops = run(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan shift {arguments.level}: {error}")
        print(f"scan shift {arguments.level}: FAIL")
        return 1
    verdict = "PASS" if flushed == chains else "FAIL"
    print(f"scan shift {arguments.level}: {flushed} of {chains} chains flushed, {flops} flops: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
