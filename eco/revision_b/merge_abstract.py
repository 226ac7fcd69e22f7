#!/usr/bin/env python3
# usage: eco/revision_b/merge_abstract.py BLOATED.lef EXACT.lef OUT.lef LAYER ...
#
# Takes the obstructions of the named layers from the abstract without
# bloat and those of every other layer from the bloated one. The pins and
# outline of the two are the same database's.
import re
import sys

bloated_path, exact_path, out_path = sys.argv[1:4]
exact_layers = set(sys.argv[4:])
if not exact_layers:
    sys.exit('no layer named')


def split(path):
    text = open(path).read()
    found = re.search(r'^  OBS\n(.*?)^  END\n', text, re.M | re.S)
    if found is None:
        sys.exit('%s: no OBS section' % path)
    layers = {}
    for layer, body in re.findall(r'^    LAYER (\S+) ;\n(.*?)(?=^    LAYER |\Z)', found.group(1), re.M | re.S):
        layers[layer] = body
    return text, found, layers


bloated_text, bloated_obs, bloated_layers = split(bloated_path)
exact_text, exact_obs, exact_layers_found = split(exact_path)
if bloated_text[:bloated_obs.start()] != exact_text[:exact_obs.start()]:
    sys.exit('the two abstracts differ outside their obstructions')
missing = exact_layers - set(exact_layers_found)
if missing:
    sys.exit('%s has no obstruction on %s' % (exact_path, ', '.join(sorted(missing))))
merged = []
for layer in list(bloated_layers) + [layer for layer in exact_layers_found if layer not in bloated_layers]:
    body = exact_layers_found[layer] if layer in exact_layers else bloated_layers.get(layer)
    if body is not None:
        merged.append('    LAYER %s ;\n%s' % (layer, body))
with open(out_path, 'w') as handle:
    handle.write(bloated_text[:bloated_obs.start()] + '  OBS\n' + ''.join(merged) + '  END\n'
                 + bloated_text[bloated_obs.end():])
counts = {layer: (exact_layers_found if layer in exact_layers else bloated_layers)[layer].count('RECT')
          for layer in bloated_layers}
print('obstructions: ' + ', '.join('%s %d%s' % (layer, count, ' (no bloat)' if layer in exact_layers else '')
                                   for layer, count in counts.items() if layer.startswith('M')))
