#!/usr/bin/env python3
# usage: scripts/floorplan_compare.py digest DEF [--comment TEXT] > FILE
#        scripts/floorplan_compare.py compare --reference FILE DEF [--name LEVEL]

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
SUPPLY_USES = ("POWER", "GROUND")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
SKIPPED = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
           "STYLES", "PINPROPERTIES", "SLOTS", "BEGINEXT")
NET_OPTIONS = ("SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY")
# (x, y) of a shape point after the orientation, before the placement offset
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def sha256(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def read_cells():
    """The standard cells' names and the sites' sizes in um."""
    cells, sites = set(), {}
    for path in CELL_LEFS:
        if not path.exists():
            raise CheckError(f"no LEF {path}")
        site = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cells.add(words[1])
                site = None
            elif len(words) >= 2 and words[0] == "SITE" and not line.startswith(" "):
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
    if not cells or not sites:
        raise CheckError("no standard cell or site read from the cell LEFs")
    return cells, sites


def statements(lines, path, section):
    """Statements of a section, joined, each as its tokens without the closing semicolon."""
    current = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not current:
            return
        if not current and words[0] == "-" and words[-1] == ";" and line.count(";") == 1:
            yield number, words[:-1]
            continue
        for word in words:
            if word.endswith(";"):
                if word != ";":
                    current.append(word[:-1])
                if not current or current[0] != "-":
                    raise CheckError(f"{path}:{number}: statement not read: {' '.join(current)[:80]}")
                yield number, current
                current = []
            else:
                current.append(word)
    raise CheckError(f"{path}: {section} has no END")


def points(tokens, start):
    """Points ( x y ) from tokens[start], with * taken from the point before; returns the points and the next index."""
    found, index = [], start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) < 2:
            raise CheckError(f"point not read: {' '.join(tokens[index:close + 1])}")
        x = found[-1][0] if values[0] == "*" and found else values[0]
        y = found[-1][1] if values[1] == "*" and found else values[1]
        found.append((x, y, *values[2:]))
        index = close + 1
    return found, index


def supply_shapes(tokens, path, number):
    """{layer or via: [shape]} of one special net's wiring, and its header."""
    shapes = defaultdict(list)
    index = tokens.index("+") if "+" in tokens else len(tokens)
    header = tokens[2:index]
    use = None
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CheckError(f"{path}:{number}: special wiring not read at {' '.join(tokens[index:index + 6])}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "USE":
            use = tokens[index]
            header += ["+", "USE", use]
            index += 1
        elif keyword in WIRING:
            if keyword == "SHIELD":
                index += 1
            while True:
                end = index
                while end < len(tokens) and tokens[end] != "NEW" and not (
                        tokens[end] == "+" and end + 1 < len(tokens) and tokens[end + 1] not in SEGMENT_OPTIONS):
                    end += 1
                segment = tokens[index:end]
                if len(segment) < 3:
                    raise CheckError(f"{path}:{number}: wire not read: {' '.join(segment)}")
                layer, rest = segment[0], segment[1:]
                text, cursor = [layer], 0
                while cursor < len(rest):
                    if rest[cursor] == "(":
                        found, cursor = points(rest, cursor)
                        text += [f"( {' '.join(point)} )" for point in found]
                    else:
                        text.append(rest[cursor])
                        cursor += 1
                shapes[layer].append(" ".join(text))
                index = end
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[index]
            found, end = points(tokens, index + 1)
            shapes[layer].append(f"{keyword} {layer} " + " ".join(f"( {' '.join(point)} )" for point in found))
            index = end
        elif keyword == "VIA":
            via = tokens[index]
            end = index + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            shapes[f"via {via}"].append(" ".join(tokens[index:end]))
            index = end
        elif keyword in NET_OPTIONS:
            end = index
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            header += ["+", keyword] + tokens[index:end]
            index = end
        else:
            raise CheckError(f"{path}:{number}: special net keyword {keyword} not read")
    return header, use, shapes


def pin_boxes(tokens):
    """Absolute boxes (layer, x0, y0, x1, y1) of every port of one pin."""
    boxes, port = [], []
    place = None
    index = 0

    def flush():
        if place is None:
            return
        x, y, orientation = place
        for layer, corners in port:
            moved = [ORIENT[orientation](px, py) for px, py in corners]
            xs, ys = [x + px for px, _ in moved], [y + py for _, py in moved]
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))

    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "PORT":
                flush()
                port, place = [], None
            elif keyword in ("LAYER", "POLYGON"):
                layer = tokens[index + 2]
                cursor = index + 3
                while cursor < len(tokens) and tokens[cursor] != "(":
                    cursor += 1
                found, _ = points(tokens, cursor)
                port.append((layer, [(int(point[0]), int(point[1])) for point in found]))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                found, cursor = points(tokens, index + 2)
                place = (int(found[0][0]), int(found[0][1]), tokens[cursor])
        index += 1
    flush()
    return boxes


def digest(path, cells, sites):
    """The compared items of one DEF as {item: value}, in order."""
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no DEF {path}")
    items = {}
    rows = []
    blocks = {}
    pins = {}
    supply = {}
    vias = {}
    die = None
    sections = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) >= 2 and "design" not in items:
                items["design"] = words[1]
            elif keyword == "UNITS":
                items["units"] = " ".join(words[1:-1])
            elif keyword == "DIEAREA":
                corners, _ = points(words, 1)
                die = [(int(x), int(y)) for x, y, *_ in corners]
                items["outline"] = " ".join(f"( {x} {y} )" for x, y in die)
            elif keyword == "ROW":
                found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
                if not found:
                    raise CheckError(f"{path}:{number}: row not read: {line.strip()[:80]}")
                rows.append(found.groups())
            elif keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 3:
                sections.add(keyword)
                declared = int(words[1])
                count = 0
                if keyword == "NETS":
                    for number, line in lines:
                        if line.startswith("END NETS"):
                            break
                    else:
                        raise CheckError(f"{path}: NETS has no END")
                    continue
                for number, tokens in statements(lines, path, keyword):
                    count += 1
                    name = tokens[1]
                    if keyword == "VIAS":
                        vias[name] = " ".join(tokens[2:])
                    elif keyword == "COMPONENTS":
                        if tokens[2] in cells:
                            continue
                        text = " ".join(tokens)
                        found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                        blocks[name] = f"{tokens[2]} {found[2]} {found[3]} {found[4]}" if found else f"{tokens[2]} unplaced"
                    elif keyword == "PINS":
                        pins[name] = tokens[2:]
                    else:
                        header, use, shapes = supply_shapes(tokens, path, number)
                        if use in SUPPLY_USES:
                            supply[name] = (header, shapes)
                if count != declared:
                    raise CheckError(f"{path}: {count} of {declared} {keyword.lower()} read")
            elif keyword in SKIPPED:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise CheckError(f"{path}: {keyword} has no END")
            elif keyword == "END" and len(words) >= 2 and words[1] == "DESIGN":
                sections.add("END DESIGN")
    for needed in ("design", "units", "outline"):
        if needed not in items:
            raise CheckError(f"{path}: no {needed}")
    missing = {"COMPONENTS", "PINS", "SPECIALNETS", "END DESIGN"} - sections
    if missing:
        raise CheckError(f"{path}: no {', '.join(sorted(missing))}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    if not supply:
        raise CheckError(f"{path}: no supply net in SPECIALNETS")
    units = int(items["units"].split()[-1])

    # rows' extent
    boxes = []
    for site, x, y, orientation, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{path}: no size for site {site}")
        width, height = (round(value * units) for value in sites[site])
        x, y, across, up, step_x, step_y = map(int, (x, y, across, up, step_x, step_y))
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    items["rows"] = (f"{len(rows)}, box ( {min(b[0] for b in boxes)} {min(b[1] for b in boxes)} ) "
                     f"( {max(b[2] for b in boxes)} {max(b[3] for b in boxes)} )")
    items["rows sha256"] = sha256(sorted(" ".join(row) for row in rows))

    for name in sorted(blocks):
        items[f"block {plain(name)}"] = blocks[name]
    # A port's net takes the name of a buffer's net when repair drives the
    # port through one, so the net name is left out of the pin.
    for name in sorted(pins):
        tokens = pins[name]
        at = next((index for index in range(len(tokens) - 2) if tokens[index:index + 2] == ["+", "NET"]), None)
        if at is not None:
            tokens = tokens[:at] + tokens[at + 3:]
        items[f"pin {plain(name)}"] = " ".join(tokens)

    # pin order along each edge
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    right, top = max(x for x, _ in die), max(y for _, y in die)
    edges = defaultdict(list)
    for name, tokens in pins.items():
        if "SPECIAL" in tokens or any(use in tokens for use in SUPPLY_USES):
            continue
        boxes = pin_boxes(tokens)
        if not boxes:
            raise CheckError(f"{path}: pin {plain(name)} has no shape or place")
        touched = {edge for _, x0, y0, x1, y1 in boxes for edge, hit in (
            ("north", y1 == top), ("south", y0 == bottom), ("east", x1 == right), ("west", x0 == left)) if hit}
        edge = touched.pop() if len(touched) == 1 else "inside" if not touched else "corner"
        x = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        y = (min(b[2] for b in boxes) + max(b[4] for b in boxes)) / 2
        edges[edge].append((x if edge in ("north", "south") else y, plain(name)))
    for edge in ("north", "east", "south", "west", "inside", "corner"):
        if edges[edge]:
            order = [name for _, name in sorted(edges[edge])]
            items[f"order {edge}"] = f"{len(order)} pins: " + " ".join(order)

    # supply grid
    used_vias = set()
    for name in sorted(supply):
        header, shapes = supply[name]
        items[f"supply {plain(name)}"] = " ".join(header)
        for layer in sorted(shapes):
            items[f"supply {plain(name)} {layer}"] = f"{len(shapes[layer])} shapes, sha256 {sha256(sorted(shapes[layer]))}"
            for shape in shapes[layer]:
                used_vias.update(word for word in shape.split() if word in vias)
    for via in sorted(used_vias):
        items[f"supply via {via}"] = vias[via]
    return items


def read_digest(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no reference {path}")
    items = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        if " = " not in line:
            raise CheckError(f"{path}:{number}: item not read: {line[:80]}")
        item, value = line.split(" = ", 1)
        if item in items:
            raise CheckError(f"{path}:{number}: item {item} stands twice")
        items[item] = value
    if not items:
        raise CheckError(f"{path}: no item")
    return items


def difference(item, was, now):
    if item.startswith("order ") and was.split(": ", 1)[0] == now.split(": ", 1)[0]:
        before, after = was.split(": ", 1)[1].split(), now.split(": ", 1)[1].split()
        at = next(index for index, (a, b) in enumerate(zip(before, after)) if a != b)
        return (f"differs {item}: {len(before)} pins in both, first at position {at + 1}: "
                f"reference {before[at]}, now {after[at]}")
    return f"differs {item}: reference {was}; now {now}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("digest", help="write the digest of a DEF")
    make.add_argument("def_file", metavar="DEF")
    make.add_argument("--comment", help="the text of the digest's opening comment")
    compare = commands.add_parser("compare", help="compare a DEF with a digest")
    compare.add_argument("def_file", metavar="DEF")
    compare.add_argument("--reference", required=True)
    compare.add_argument("--name", help="the level, for the report")
    arguments = parser.parse_args()

    if arguments.command == "digest":
        try:
            items = digest(arguments.def_file, *read_cells())
        except (CheckError, OSError, ValueError) as error:
            print(f"floorplan digest: {error}: FAIL", file=sys.stderr)
            return 1
        print(f"# {arguments.comment or f'floorplan digest of {arguments.def_file} by scripts/floorplan_compare.py'}")
        for item, value in items.items():
            print(f"{item} = {value}")
        return 0

    level = arguments.name or Path(arguments.reference).stem
    try:
        reference = read_digest(arguments.reference)
        items = digest(arguments.def_file, *read_cells())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print(f"floorplan compare {level}: FAIL")
        return 1
    faults = []
    for item in reference:
        if item not in items:
            faults.append(f"missing {item}: reference {reference[item]}")
        elif items[item] != reference[item]:
            faults.append(difference(item, reference[item], items[item]))
    faults += [f"added {item}: now {items[item]}" for item in items if item not in reference]
    for fault in faults:
        print(fault)
    kinds = defaultdict(int)
    for item in reference:
        kinds[item.split()[0]] += 1
    print(f"compared {len(reference)} items of {arguments.reference} ("
          + ", ".join(f"{count} {kind}" for kind, count in kinds.items()) + f"): {len(faults)} differ")
    verdict = "FAIL" if faults else "PASS"
    print(f"floorplan compare {level}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
