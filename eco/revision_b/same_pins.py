#!/usr/bin/env python3
"""Holds revision B's front end abstract to revision A's outline and pins.

usage: eco/revision_b/same_pins.py A.lef B.lef
The obstructions may differ, since they follow the routed wires inside.
"""
import re
import sys


def outline_and_pins(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE .*;$', text, re.M)
    pins = re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1$', text, re.M | re.S)
    if size is None or not pins:
        sys.exit('%s: no SIZE or no PIN read' % path)
    return size.group(0).strip(), {name: body for name, body in pins}


start_size, start_pins = outline_and_pins(sys.argv[1])
final_size, final_pins = outline_and_pins(sys.argv[2])
faults = []
if start_size != final_size:
    faults.append('outline %s, was %s' % (final_size, start_size))
for name in sorted(start_pins.keys() | final_pins.keys()):
    if start_pins.get(name) != final_pins.get(name):
        faults.append('pin %s differs or is missing' % name)
if faults:
    print('FAIL  %s against %s: %s' % (sys.argv[2], sys.argv[1], '; '.join(faults[:5])))
    sys.exit(1)
print('PASS  %s: outline and %d pins as in %s' % (sys.argv[2], len(start_pins), sys.argv[1]))
