#!/usr/bin/env python3
# usage: eco/revision_c/splice.py EDIT.def ROUTED.def NETS OUT.def
#
# Puts the wires of the change's nets, from the route stage's scratch
# session, into the edit stage's DEF. Every other line of that DEF is kept
# as it is.
import re
import sys

edit_path, routed_path, nets_path, out_path = sys.argv[1:5]
changed = [line.strip() for line in open(nets_path) if line.strip()]
if not changed:
    sys.exit('%s: no net of the change' % nets_path)


def nets_section(text, path):
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        sys.exit('%s: no NETS section' % path)
    start = text.index('\n', start + 1)
    return start, end


def entries(text, start, end):
    """each net's entry by name: its text from '- ' to the closing ';'"""
    found = {}
    for match in re.finditer(r'\n    - (\S+) (.*?;)(?=\n    - |\n?$)', text[start:end] + '\n', re.S):
        found[match.group(1)] = match
    return found


edit_text = open(edit_path).read()
routed_text = open(routed_path).read()
edit_start, edit_end = nets_section(edit_text, edit_path)
routed_start, routed_end = nets_section(routed_text, routed_path)
edit_entries = entries(edit_text, edit_start, edit_end)
routed_entries = entries(routed_text, routed_start, routed_end)
# Besides the change's nets, the scratch DEF lists only nets of one pin,
# which have no wires in either.
missing = set(changed) - set(routed_entries)
if missing:
    sys.exit('the scratch DEF lacks nets of the change: %s' % ' '.join(sorted(missing)[:10]))
for name in set(routed_entries) - set(changed):
    if name not in edit_entries or routed_entries[name].group(2) != edit_entries[name].group(2) \
            or '+ ROUTED' in routed_entries[name].group(2):
        sys.exit('net %s, not the change\'s, differs in the scratch DEF' % name)

pieces = []
last = 0
for name in sorted(changed, key=lambda item: edit_entries[item].start() if item in edit_entries else -1):
    if name not in edit_entries:
        sys.exit('%s: no net %s' % (edit_path, name))
    old = edit_entries[name]
    new = routed_entries[name]
    old_head = old.group(2).split('\n')[0].rstrip(' ;')
    new_head = new.group(2).split('\n')[0].rstrip(' ;')
    if old_head != new_head:
        sys.exit('net %s: its pins differ between the two DEFs' % name)
    if '+ ROUTED' in old.group(2):
        sys.exit('net %s: the edit DEF still holds wires' % name)
    pieces.append(edit_text[last:edit_start + old.start()])
    pieces.append('\n    - %s %s' % (name, new.group(2)))
    last = edit_start + old.end()
pieces.append(edit_text[last:])
with open(out_path, 'w') as handle:
    handle.write(''.join(pieces))
print('spliced the wires of %d nets into %s' % (len(changed), out_path))
