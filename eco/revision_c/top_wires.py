#!/usr/bin/env python3
# usage: eco/revision_c/top_wires.py --def TOP.def ... --instance u_stripe0 ... --block BLOCK.lef --lef TECH.lef --out FILE
#
# One stripe layout stands in four places in each top, and the tops route
# their own wires over it wherever its abstract leaves a track free. This
# writes the union of the tops' signal wires and vias over every named
# instance, in the stripe's own coordinates, one shape a line (layer and
# box in microns), for the ECO to hold as routing obstructions.
import argparse
import re
import sys

LAYERS = ('M2', 'M3', 'M4', 'M5')


def layer_rules(path):
    """width and spacing of each routing layer, in microns"""
    rules = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
        elif layer and len(words) >= 3 and words[0] in ('WIDTH', 'SPACING') and words[2] == ';':
            rules.setdefault(layer, {}).setdefault(words[0], float(words[1]))
    return rules


def via_shapes(path):
    """the metal shapes of each via of the technology LEF, in microns"""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'VIA':
            name = words[1]
            vias[name] = []
        elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
            name = None
        elif name and len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif name and words and words[0] == 'RECT' and layer in LAYERS:
            vias[name].append((layer, [float(value) for value in words[1:5]]))
    return vias


def def_vias(text, units):
    """the metal shapes of each via that the DEF defines itself, in microns"""
    vias = {}
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.M | re.S)
    if section is None:
        return vias
    for name, body in re.findall(r'^\s*- (\S+)(.*?);', section.group(1), re.M | re.S):
        shapes = []
        for layer, *box in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', body):
            if layer in LAYERS:
                shapes.append((layer, [int(value) / units for value in box]))
        if '+ VIARULE' in body:
            # a generated via: its cut layers and enclosures are rules, not
            # rectangles, so its metal is taken as the enclosure boxes
            cut = re.search(r'\+ CUTSIZE (\d+) (\d+)', body)
            layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', body)
            spacing = re.search(r'\+ CUTSPACING (\d+) (\d+)', body)
            enclosure = re.search(r'\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', body)
            rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', body)
            if cut and layers and enclosure:
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
                width = columns * int(cut.group(1)) + (columns - 1) * space_x
                height = rows * int(cut.group(2)) + (rows - 1) * space_y
                bottom = [int(value) for value in enclosure.groups()[:2]]
                top = [int(value) for value in enclosure.groups()[2:]]
                for layer, (extra_x, extra_y) in ((layers.group(1), bottom), (layers.group(3), top)):
                    if layer in LAYERS:
                        shapes.append((layer, [(-width / 2 - extra_x) / units, (-height / 2 - extra_y) / units,
                                               (width / 2 + extra_x) / units, (height / 2 + extra_y) / units]))
        vias[name] = shapes
    return vias


def shapes(path, rules, tech_vias):
    """the signal wires and vias of a top, in its own database units"""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    vias = dict(tech_vias)
    vias.update(def_vias(text, units))
    extra = {}
    rules_section = re.search(r'^NONDEFAULTRULES.*?^END NONDEFAULTRULES', text, re.M | re.S)
    if rules_section:
        for name, body in re.findall(r'^\s*- (\S+)(.*?);', rules_section.group(0), re.M | re.S):
            extra[name] = {layer: int(spacing) for layer, spacing in re.findall(r'LAYER (\S+) WIDTH \d+ SPACING (\d+)', body)}
    nets = text[text.index('\nNETS '):text.index('\nEND NETS')]
    found = []
    for net in re.split(r'\n\s*- ', nets)[1:]:
        ndr = re.search(r'\+ NONDEFAULTRULE (\S+)', net)
        bloat = {}
        if ndr and ndr.group(1) in extra:
            for layer, spacing in extra[ndr.group(1)].items():
                if layer in LAYERS:
                    bloat[layer] = max(0, spacing - round(rules[layer]['SPACING'] * units))
        routing = net.split('+ ROUTED', 1)
        if len(routing) < 2:
            continue
        for piece in re.split(r'\bNEW\b', routing[1]):
            tokens = re.findall(r'\(|\)|[^\s()]+', piece)
            if not tokens or tokens[0] not in rules or 'WIDTH' not in rules[tokens[0]]:
                continue
            layer = tokens[0]
            half = round(rules[layer]['WIDTH'] * units / 2)
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == '(':
                    values = []
                    index += 1
                    while tokens[index] != ')':
                        values.append(tokens[index])
                        index += 1
                    x = points[-1][0] if values[0] == '*' else int(values[0])
                    y = points[-1][1] if values[1] == '*' else int(values[1])
                    points.append((x, y))
                elif token == 'RECT':
                    box = [int(value) for value in tokens[index + 2:index + 6]]
                    x, y = points[-1]
                    found.append((layer, x + box[0], y + box[1], x + box[2], y + box[3], bloat.get(layer, 0)))
                    index += 6
                elif token in ('MASK', 'VIRTUAL'):
                    index += 1
                elif token not in (';', '+', 'SHAPE') and points and re.match(r'[A-Za-z_]', token):
                    # a via at the last point, by its shapes, or else a pad of
                    # twice the width on this layer and the next ones
                    x, y = points[-1]
                    if token in vias:
                        for near, box in vias[token]:
                            found.append((near, x + round(box[0] * units), y + round(box[1] * units),
                                          x + round(box[2] * units), y + round(box[3] * units), bloat.get(near, 0)))
                    else:
                        for near in (layer, *[other for other in LAYERS if abs(int(other[1]) - int(layer[1])) == 1]):
                            if near in LAYERS:
                                pad = round(rules[near]['WIDTH'] * units)
                                found.append((near, x - pad, y - pad, x + pad, y + pad, bloat.get(near, 0)))
                index += 1
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                found.append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half,
                              bloat.get(layer, 0)))
    return text, units, found


def placement(text, path, instance):
    placed = re.search(r'^\s*- %s (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;' % re.escape(instance), text, re.M)
    if placed is None:
        sys.exit('%s: no placed instance %s' % (path, instance))
    if placed.group(4) != 'N':
        sys.exit('%s: %s stands %s, only N is handled' % (path, instance, placed.group(4)))
    return int(placed.group(2)), int(placed.group(3))


parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='defs', nargs='+', required=True)
parser.add_argument('--instance', nargs='+', required=True)
parser.add_argument('--block', required=True, help="the instances' abstract, for their outline")
parser.add_argument('--lef', required=True)
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', open(arguments.block).read(), re.M)
if size is None:
    sys.exit('%s: no SIZE' % arguments.block)
rules = layer_rules(arguments.lef)
tech_vias = via_shapes(arguments.lef)
kept = set()
for path in arguments.defs:
    text, units, found = shapes(path, rules, tech_vias)
    width = round(float(size.group(1)) * units)
    height = round(float(size.group(2)) * units)
    for instance in arguments.instance:
        origin_x, origin_y = placement(text, path, instance)
        over = 0
        for layer, x0, y0, x1, y1, bloat in found:
            if layer not in LAYERS:
                continue
            x0, y0, x1, y1 = x0 - origin_x - bloat, y0 - origin_y - bloat, x1 - origin_x + bloat, y1 - origin_y + bloat
            if x1 <= 0 or y1 <= 0 or x0 >= width or y0 >= height:
                continue
            kept.add((layer, max(x0, 0) / units, max(y0, 0) / units, min(x1, width) / units, min(y1, height) / units))
            over += 1
        print('%s %s: %d shapes' % (path, instance, over))
with open(arguments.out, 'w') as handle:
    for shape in sorted(kept):
        handle.write('%s %.3f %.3f %.3f %.3f\n' % shape)
counts = {layer: sum(1 for shape in kept if shape[0] == layer) for layer in LAYERS}
print('top wires over %s: %s' % (' '.join(arguments.instance), ', '.join('%s %d' % item for item in counts.items())))
