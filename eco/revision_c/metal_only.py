#!/usr/bin/env python3
# usage: eco/revision_c/metal_only.py --start START.def --final FINAL.def --nets NETS --lef TECH.lef
#
# Holds revision C's stripe to its start: cells, fill, pins and the supply
# grid exactly as they were, and the wiring of every net but the change's
# byte-identical. Prints the nets of the change that were routed again and
# the layers whose shapes changed.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--start', required=True)
parser.add_argument('--final', required=True)
parser.add_argument('--nets', required=True, help="the change's nets, one a line")
parser.add_argument('--lef', required=True, help='technology LEF, for the layers of each via')
arguments = parser.parse_args()

SECTIONS = ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS')


def split(path):
    text = open(path).read()
    parts = {}
    rest = text
    for name in SECTIONS:
        found = re.search(r'^%s \d+ ;\n(.*?)^END %s\n' % (name, name), text, re.M | re.S)
        if found is None:
            sys.exit('%s: no %s section' % (path, name))
        parts[name] = found.group(0)
        rest = rest.replace(found.group(0), '')
    vias = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS\n', rest, re.M | re.S)
    parts['VIAS'] = dict(re.findall(r'^\s*- (\S+)(.*?;)\s*$', vias.group(1), re.M | re.S)) if vias else {}
    parts['HEADER'] = rest.replace(vias.group(0), '') if vias else rest
    return parts


def net_entries(section):
    entries = {}
    for name, body in re.findall(r'^    - (\S+) (.*?;)\s*$', section, re.M | re.S):
        entries[name] = body
    return entries


def via_layers(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'VIA':
            name = words[1]
            layers[name] = set()
        elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
            name = None
        elif name and len(words) >= 2 and words[0] == 'LAYER':
            layers[name].add(words[1])
    return layers


def shapes(body, vias):
    """the routing of one net as a set of (layer, text) items"""
    routing = body.split('+ ROUTED', 1)
    found = set()
    if len(routing) < 2:
        return found
    for piece in re.split(r'\bNEW\b', routing[1]):
        words = piece.replace(';', ' ').split()
        if not words:
            continue
        layer = words[0]
        item = ' '.join(words)
        via = [word for word in words[1:] if word in vias]
        if via:
            for name in vias[via[0]]:
                found.add((name, item))
        if '(' in words[1:] and words.count('(') >= 2 or 'RECT' in words:
            found.add((layer, item))
    return found


start = split(arguments.start)
final = split(arguments.final)
changed = {line.strip() for line in open(arguments.nets) if line.strip()}
faults = []

if start['HEADER'] != final['HEADER']:
    faults.append('the header (outline, rows, tracks or rules) differs')
for name in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
    if start[name] != final[name]:
        faults.append('%s differs' % name)
for name, body in start['VIAS'].items():
    if final['VIAS'].get(name) != body:
        faults.append('via %s of the start differs or is gone' % name)
added_vias = sorted(set(final['VIAS']) - set(start['VIAS']))

start_nets = net_entries(start['NETS'])
final_nets = net_entries(final['NETS'])
if len(start_nets) < 2:
    sys.exit('%s: no nets read' % arguments.start)
held = 0
moved = []
for name, body in start_nets.items():
    if name in changed:
        continue
    if final_nets.get(name) != body:
        moved.append(name)
    else:
        held += 1
for name in set(final_nets) - set(start_nets):
    if name not in changed:
        moved.append(name)
missing = [name for name in changed if name not in final_nets]
if moved:
    faults.append('%d nets not of the change differ, first: %s' % (len(moved), ' '.join(sorted(moved)[:8])))
if missing:
    faults.append('nets of the change missing: %s' % ' '.join(sorted(missing)[:8]))

tech_vias = via_layers(arguments.lef)
for name, body in final['VIAS'].items():
    tech_vias.setdefault(name, set(re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', body)[0])
                         if '+ LAYERS' in body else set(re.findall(r'\+ RECT (\S+)', body)))
layers = set()
rerouted = 0
for name in changed:
    before = shapes(start_nets.get(name, ''), tech_vias)
    after = shapes(final_nets.get(name, ''), tech_vias)
    if before != after:
        rerouted += 1
    layers |= {layer for layer, _ in before ^ after}

print('nets held byte-identical: %d, nets of the change: %d (%d new), routed again: %d' % (
    held, len(changed), len(changed - set(start_nets)), rerouted))
print('layers changed: %s' % (' '.join(sorted(layers, key=lambda item: (item[1:], item[0]))) or 'none'))
if added_vias:
    print('vias added to the DEF: %s' % ' '.join(added_vias))
if faults:
    for fault in faults:
        print('FAIL  %s' % fault)
    sys.exit(1)
print('PASS  cells, fill, pins, supply grid and %d held nets as in %s' % (held, arguments.start))
