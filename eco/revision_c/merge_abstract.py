#!/usr/bin/env python3
# usage: eco/revision_c/merge_abstract.py BLOATED.lef EXACT.lef TOP_WIRES OUT.lef [MARGIN]
#
# Takes the bloated obstructions of the stripe's abstract, and within MARGIN
# microns (0.1) of the tops' wires over the stripe the wires' own shapes in
# their place, layer by layer. The tops' wires run in the gaps of the
# start's bloated abstract, and a new wire bloated there would close one.
# The own shapes everywhere would take half a million rectangles.
import re
import sys

import klayout.db as db

bloated_path, exact_path, wires_path, out_path = sys.argv[1:5]
margin = float(sys.argv[5]) if len(sys.argv) > 5 else 0.1
UNITS = 1000


def split(path):
    text = open(path).read()
    found = re.search(r'^  OBS\n(.*?)^  END\n', text, re.M | re.S)
    if found is None:
        sys.exit('%s: no OBS section' % path)
    layers = {}
    for layer, body in re.findall(r'^    LAYER (\S+) ;\n(.*?)(?=^    LAYER |\Z)', found.group(1), re.M | re.S):
        if 'POLYGON' in body:
            sys.exit('%s: polygons on %s are not handled' % (path, layer))
        region = db.Region()
        for box in re.findall(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', body):
            x0, y0, x1, y1 = [round(float(value) * UNITS) for value in box]
            region.insert(db.Box(x0, y0, x1, y1))
        layers[layer] = (body, region)
    return text, found, layers


bloated_text, bloated_obs, bloated_layers = split(bloated_path)
exact_text, exact_obs, exact_layers = split(exact_path)
if bloated_text[:bloated_obs.start()] != exact_text[:exact_obs.start()]:
    sys.exit('the two abstracts differ outside their obstructions')

near = {}
for line in open(wires_path):
    words = line.split()
    if len(words) != 5:
        sys.exit('%s: %s' % (wires_path, line.strip()))
    x0, y0, x1, y1 = [round(float(value) * UNITS) for value in words[1:]]
    near.setdefault(words[0], db.Region()).insert(db.Box(x0, y0, x1, y1))
if not near:
    sys.exit('%s: no wire of a top' % wires_path)

merged = []
counts = []
for layer in list(bloated_layers) + [layer for layer in exact_layers if layer not in bloated_layers]:
    if layer not in near:
        if layer in bloated_layers:
            merged.append('    LAYER %s ;\n%s' % (layer, bloated_layers[layer][0]))
        continue
    keep_out = near[layer].sized(round(margin * UNITS))
    bloated = bloated_layers[layer][1] if layer in bloated_layers else db.Region()
    exact = exact_layers[layer][1] if layer in exact_layers else db.Region()
    result = ((bloated - keep_out) + (exact & keep_out)).merged()
    boxes = []
    for polygon in result.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if piece.area() != box.area():
                sys.exit('layer %s: a shape that is no rectangle' % layer)
            boxes.append(box)
    body = ''.join('     RECT  %s %s %s %s ;\n' % tuple('%g' % (value / UNITS) for value in
                                                      (box.left, box.bottom, box.right, box.top)) for box in boxes)
    merged.append('    LAYER %s ;\n%s' % (layer, body))
    counts.append('%s %d (%d of them own shapes near the tops\' wires)' % (
        layer, len(boxes), (exact & keep_out).count()))
with open(out_path, 'w') as handle:
    handle.write(bloated_text[:bloated_obs.start()] + '  OBS\n' + ''.join(merged) + '  END\n'
                 + bloated_text[bloated_obs.end():])
print('obstructions: ' + ', '.join(counts))
