#!/usr/bin/env python3
# usage: eco/revision_c/map_spares.py --routed 6_final.v --def 6_final.def --new 1_synth.v --change change.sv
#          --binding change.txt --lib LIB ... --out MAPPING [--work DIR] [--hold PORT ...]
#
# Maps revision C's change onto the spare cells of the routed stripe. The
# change is a small module over signals of the start (change.sv), whose
# ports change.txt binds to register states and to nets found by their
# function under random states. Yosys maps it to the spare types alone,
# gates whose value a net of the start already carries are dropped, and
# each gate and flop takes a free spare of its type near the pins it is
# wired to. The patched netlist is then compared with revision C's
# synthesized stripe at every register and output under random states, as
# a guide before sign-off's equivalence check proves it.
import argparse
import importlib.util
import itertools
import json
import os
import random
import re
import subprocess
import sys

# revision B's netlist reader and simulation, left without a byte-code copy
sys.dont_write_bytecode = True
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location('revision_b_patch', os.path.join(here, '..', 'revision_b', 'patch.py'))
patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(patch)
MASK = patch.MASK

SPARE_GATES = ['INVx2', 'BUFx2', 'NAND2x1', 'NOR2x1', 'AOI21x1', 'OAI21x1', 'AOI22x1', 'OAI22x1', 'XOR2x1', 'XNOR2x1']
SPARE_FLOP = 'SDFHx1'
MAPPED_FLOP = 'DFFHQNx1'
SUFFIX = '_ASAP7_75t_R'
MACRO_PREFIX = 'fake'
NEW_NET = 'revision_c_'


def base(instance):
    """a register's name without the suffix that synthesis gives it"""
    return instance.split('$', 1)[0]


def strip_macros(path, out):
    """the netlist without its macros, and each macro's pins as nets by bit"""
    text = patch.read_text(path)
    macros = {}
    statement = re.compile(r'^\s*(%s\w*)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$' % MACRO_PREFIX, re.M | re.S)
    for match in statement.finditer(text):
        instance = match.group(2).lstrip('\\')
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', match.group(3), re.S):
            items = value.strip('{}').split(',') if value.startswith('{') else [value]
            nets = [item.strip().lstrip('\\').strip() for item in items]
            pins[pin] = [net for net in reversed(nets)]
        macros[instance] = pins
    with open(out, 'w') as handle:
        handle.write(statement.sub('', text))
    return macros


def random_value(generator):
    value = 0
    for block in range(patch.WIDTH // patch.BLOCK):
        bits = generator.getrandbits(patch.BLOCK)
        for _ in range(patch.DENSITY[block % len(patch.DENSITY)][0]):
            bits &= generator.getrandbits(patch.BLOCK)
        if patch.DENSITY[block % len(patch.DENSITY)][1]:
            bits ^= (1 << patch.BLOCK) - 1
        value |= bits << (block * patch.BLOCK)
    return value


class Design:
    """one netlist with its macro outputs taken as inputs"""

    def __init__(self, netlist, macros, library):
        self.netlist = netlist
        self.library = library
        self.macro_outputs = {}
        driven = set()
        for instance, (cell, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if net is not None and library[cell].get(pin, ('', None))[0] == 'output':
                    driven.add(net)
        for instance, pins in macros.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net and net not in driven and netlist.ports.get(net) != 'input' and not net.startswith("1'"):
                        self.macro_outputs[net] = (instance, pin, bit)
                        netlist.ports[net] = 'input'

    def registers(self):
        return {instance: cell for instance, (cell, _) in self.netlist.cells.items() if patch.sequential(cell)}


def sources_for(design, seed, hold, states=None):
    """random states for the inputs, macro outputs and registers, the same
    in every design for the same seed and name"""
    sources = {}
    for port, direction in sorted(design.netlist.ports.items()):
        if direction != 'input':
            continue
        key = design.macro_outputs.get(port, port)
        generator = random.Random('%d %s' % (seed, key))
        sources['port', port] = 0 if isinstance(key, str) and key.split('[')[0] in hold else random_value(generator)
    for instance in sorted(design.registers()):
        name = (states or {}).get(instance, instance)
        sources['register', instance] = random_value(random.Random('%d register %s' % (seed, name)))
    return sources


def parse_binding(path):
    """ports of the change: kind, what, expression or name, bit by bit"""
    entries = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        kind, port = words[0], words[1]
        rest = words[2] if len(words) > 2 else ''
        ranges = re.findall(r'\[(\d+):(\d+)\]', port + ' ' + rest)
        widths = {abs(int(high) - int(low)) + 1 for high, low in ranges}
        if len(widths) > 1:
            sys.exit('%s: ranges of different widths: %s' % (path, line))
        width = widths.pop() if widths else 1
        for bit in range(width):
            def pick(match, bit=bit):
                high, low = int(match.group(1)), int(match.group(2))
                return '[%d]' % (low + bit if high >= low else low - bit)
            entries.append((kind, re.sub(r'\[(\d+):(\d+)\]', pick, port), re.sub(r'\[(\d+):(\d+)\]', pick, rest)))
    return entries


NAME = re.compile(r'[A-Za-z_][\w.]*(?:\[\d+\])?')


def evaluate(expression, registers, sources):
    """an expression of register states, and the registers that it reads"""
    read = []

    def state(match):
        name = match.group(0)
        if name not in registers:
            sys.exit('no register %s in the start' % name)
        read.append(registers[name])
        return 'S[%d]' % (len(read) - 1)
    text = NAME.sub(state, expression).replace('~', 'MASK ^ ')
    value = eval(text, {'S': [sources['register', instance] for instance in read], 'MASK': MASK}) & MASK
    support = 0
    for instance in read:
        support |= 1 << patch.SOURCES.setdefault(('register', instance), len(patch.SOURCES))
    return value, support


def net_index(values, design, held):
    """each driven net of the design by value, with its support"""
    index = {}
    for net, (instance, pin) in values.driver.items():
        cell = design.netlist.cells[instance][0]
        if net in held or patch.clock_gate(cell) or patch.sequential(cell):
            continue
        index.setdefault(values.value(net), []).append(net)
    return index


def extract_liberty(paths, cells, out):
    """a Liberty of the named cells, with the first file's header"""
    header = None
    bodies = {}
    for path in paths:
        text = patch.read_text(path)
        first = re.search(r'\n\s*cell\s*\(', text)
        if header is None and first:
            header = text[:first.start()]
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            if match.group(1) in cells and match.group(1) not in bodies:
                bodies[match.group(1)] = text[match.start():patch.group_end(text, match.end() - 1) + 1]
    missing = set(cells) - set(bodies)
    if missing:
        sys.exit('no Liberty cell for: %s' % ' '.join(sorted(missing)))
    with open(out, 'w') as handle:
        handle.write(header + ''.join(bodies[cell] for cell in cells) + '\n}\n')


def run_yosys(work, change, ports, inputs, outputs, liberty):
    """the change mapped to the spare types: cells and the wrapper's ports"""
    lines = ['module revision_c_bound (']
    declared = ['  input logic clk']
    declared += ['  input logic in_%d' % index for index in range(len(inputs))]
    declared += ['  output logic out_%d' % index for index in range(len(outputs))]
    lines.append(',\n'.join(declared))
    lines.append(');')
    connections = []
    for port, bits in ports.items():
        width = max(bits) + 1
        items = []
        for bit in reversed(range(width)):
            if bit not in bits:
                sys.exit('port %s has no binding for bit %d' % (port, bit))
            items.append(bits[bit])
        connections.append('    .%s({%s})' % (port, ', '.join(items)))
    lines.append('  revision_c_change u_change (\n    .clk(clk),\n%s\n  );' % ',\n'.join(connections))
    lines.append('endmodule')
    wrapper = os.path.join(work, 'bound.sv')
    with open(wrapper, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    mapped = os.path.join(work, 'mapped.json')
    # ABC's area mapping, since an island holds one gate of each type and
    # the change's paths are short. Its delay mapping took 26 gates, this
    # one 19.
    recipe = os.path.join(work, 'map.abc')
    with open(recipe, 'w') as handle:
        handle.write('strash\ndc2\ndch -f\namap\ntopo\n')
    script = os.path.join(work, 'map.ys')
    with open(script, 'w') as handle:
        handle.write('\n'.join([
            'read_verilog -sv %s %s' % (change, wrapper),
            'synth -flatten -top revision_c_bound',
            'splitnets',
            'rename -wire t:$_DFF_P_',
            'dfflibmap -liberty %s' % liberty,
            'abc -liberty %s -script %s' % (liberty, recipe),
            'opt_clean -purge',
            'stat -liberty %s' % liberty,
            'write_json %s' % mapped]) + '\n')
    log = os.path.join(work, 'yosys.log')
    with open(log, 'w') as handle:
        status = subprocess.call(['yosys', '-s', script], stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, TMPDIR='/tmp'))
    if status:
        sys.exit('yosys failed, see %s' % log)
    design = json.load(open(mapped))['modules']['revision_c_bound']
    return design


def placed(path):
    """origin of each placed instance, in database units"""
    locations = {}
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for name, x, y in re.findall(r'^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)', section, re.M):
        locations[name.replace('\\', '')] = (int(x), int(y))
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help="the start's netlist")
    parser.add_argument('--def', dest='placement', required=True, help="the start's DEF, for the places")
    parser.add_argument('--new', required=True, help="revision C's synthesized netlist")
    parser.add_argument('--change', required=True)
    parser.add_argument('--binding', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='input ports held at 0 (scan)')
    parser.add_argument('--slack', required=True, help="setup slack and arrival at each net's driver in the start, ps")
    parser.add_argument('--join-slack', type=float, default=150.0,
                        help='least slack of a start net that may stand in for a gate, ps')
    parser.add_argument('--isolate-slack', type=float, default=150.0,
                        help="below this slack a start net drives even one load of the change through a spare buffer, ps")
    parser.add_argument('--work', default=None)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    work = arguments.work or os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(work, exist_ok=True)

    routed_macros = strip_macros(arguments.routed, os.path.join(work, 'routed.v'))
    new_macros = strip_macros(arguments.new, os.path.join(work, 'new.v'))
    routed_netlist = patch.Netlist(os.path.join(work, 'routed.v'))
    new_netlist = patch.Netlist(os.path.join(work, 'new.v'))
    if set(routed_netlist.ports) != set(new_netlist.ports):
        sys.exit('the ports differ: %s' % sorted(set(routed_netlist.ports) ^ set(new_netlist.ports))[:10])
    spare_masters = {gate + SUFFIX for gate in SPARE_GATES} | {SPARE_FLOP + SUFFIX}
    cells = {cell for cell, _ in routed_netlist.cells.values()} | {cell for cell, _ in new_netlist.cells.values()}
    library = patch.liberty_functions(arguments.lib, cells | spare_masters | {MAPPED_FLOP + SUFFIX})
    routed = Design(routed_netlist, routed_macros, library)
    new = Design(new_netlist, new_macros, library)
    hold = set(arguments.hold)

    # the start's registers by name, and the nets that joins leave alone
    registers = {}
    for instance in routed.registers():
        if not instance.startswith('spare_'):
            registers.setdefault(base(instance), instance)
    held = set()
    for instance, (cell, pins) in routed_netlist.cells.items():
        if patch.sequential(cell) or patch.clock_gate(cell):
            for pin in ('CLK', 'SE', 'SI'):
                if pins.get(pin):
                    held.add(pins[pin])
    sources = sources_for(routed, 1, hold)
    values = patch.Values(routed_netlist, library, sources)
    index = net_index(values, routed, held)

    slacks = {}
    arrivals = {}
    for line in open(arguments.slack):
        name, slack, arrival = line.split()
        slacks[name] = float(slack)
        arrivals[name] = float(arrival)
    if not slacks:
        sys.exit('%s: no slack read' % arguments.slack)

    def driver_reference(net):
        instance, pin = values.driver[net]
        return ['pin', instance, pin]

    def reference_net(reference):
        return routed_netlist.cells[reference[1]][1][reference[2]]

    def find_net(value, support, inverted_too):
        for polarity, wanted in ((False, value), (True, value ^ MASK)):
            if polarity and not inverted_too:
                break
            found = [net for net in index.get(wanted, []) if values.support(net) == support]
            if found:
                return polarity, found
        return None, []

    def upstream(net):
        """the nets behind a net's chain of buffers and inverters"""
        found = set()
        while net in values.driver:
            instance, _ = values.driver[net]
            cell, pins = routed_netlist.cells[instance]
            if not re.match(r'^(BUF|INV|HB)', cell):
                break
            net = pins['A']
            found.add(net)
        return found

    # ports of the change, bound to the start
    binding = parse_binding(arguments.binding)
    inputs = []
    outputs = []
    ports = {}
    flops = {}
    for kind, port, rest in binding:
        if kind == 'clock':
            continue
        if kind == 'flop':
            flops[port] = rest
            continue
        name, bit = (re.match(r'^(\w+)\[(\d+)\]$', port).groups() if '[' in port else (port, '0'))
        what, text = rest.split(None, 1)
        if kind == 'input' and what == 'register':
            if text not in registers:
                sys.exit('no register %s in the start' % text)
            instance = registers[text]
            pins = routed_netlist.cells[instance][1]
            if pins.get('QN'):
                reference, inverted = ['pin', instance, 'QN'], True
            elif pins.get('Q'):
                reference, inverted = ['pin', instance, 'Q'], False
            else:
                sys.exit('register %s drives nothing' % text)
        elif what == 'net':
            value, support = evaluate(text, registers, sources)
            count = bin(value).count('1')
            if count < patch.MIN_COUNT or count > patch.WIDTH - patch.MIN_COUNT:
                sys.exit('%s %s: %s is nearly constant under random states' % (kind, port, text))
            inverted, found = find_net(value, support, kind == 'input')
            if not found:
                sys.exit('%s %s: no net of the start carries %s' % (kind, port, text))
            # Of equal nets the first is taken, which buffered copies follow,
            # so that an input read where an output takes the loads is the
            # old value.
            roots = [net for net in found if not upstream(net) & set(found)]
            if len(roots) != 1:
                sys.exit('%s %s: %d nets of the start carry %s: %s' % (kind, port, len(roots), text, ' '.join(roots)))
            reference = driver_reference(roots[0]) if kind == 'input' else roots[0]
        else:
            sys.exit('%s: unknown binding %s %s' % (arguments.binding, kind, rest))
        if kind == 'input':
            ports.setdefault(name, {})[int(bit)] = ('~' if inverted else '') + 'in_%d' % len(inputs)
            inputs.append((port, reference, inverted))
        else:
            ports.setdefault(name, {})[int(bit)] = 'out_%d' % len(outputs)
            outputs.append((port, reference))

    # the change in spare types
    liberty = os.path.join(work, 'spares.lib')
    extract_liberty(arguments.lib, [gate + SUFFIX for gate in SPARE_GATES] + [MAPPED_FLOP + SUFFIX], liberty)
    mapped = run_yosys(work, arguments.change, ports, inputs, outputs, liberty)
    bit_source = {}
    for port, item in mapped['ports'].items():
        if item['direction'] == 'input' and port.startswith('in_'):
            bit_source[item['bits'][0]] = inputs[int(port[3:])][1]
    output_bits = {mapped['ports']['out_%d' % index]['bits'][0]: index for index in range(len(outputs))}
    gates = {}
    flop_cells = {}
    for name, cell in mapped['cells'].items():
        master = cell['type']
        if master == MAPPED_FLOP + SUFFIX:
            register = re.sub(r'\$_DFF_P_$', '', name.lstrip('\\')).replace('u_change.', '')
            register = re.sub(r'\s*\[(\d+)\]', r'[\1]', register)
            if register not in flops:
                sys.exit('mapped flop %s has no name in change.txt' % name)
            flop_cells[name] = register
        elif master not in spare_masters:
            sys.exit('mapped cell %s is a %s, no spare type' % (name, master))
        gates[name] = (master, {pin: bits[0] for pin, bits in cell['connections'].items()})
    for pin_bits in [pins for _, pins in gates.values()]:
        for bit in pin_bits.values():
            if isinstance(bit, str):
                sys.exit('the mapped change has a constant input: a spare has no tie to spare')
    if len(flop_cells) != len(flops):
        sys.exit('%d flops mapped, change.txt names %d' % (len(flop_cells), len(flops)))

    # Each mapped net by the cell pin that drives it: a start's net, a gate
    # output or a flop's QN.
    drivers = {}
    for name, (master, pins) in gates.items():
        for pin, bit in pins.items():
            if library[master if master in library else MAPPED_FLOP + SUFFIX].get(pin, ('', None))[0] == 'output':
                drivers[bit] = (name, pin)

    # Gates whose value a net of the start already carries are dropped, and
    # the gates that then feed nothing with them. A join needs the same
    # value and the same support, as in revision B's patch, and takes the
    # earliest such net that has the slack for new loads. Deep in the flag's
    # buffer tree, the first join put 250 ps on the change's paths.
    flop_state = {}
    for name, register in flop_cells.items():
        flop_state[name] = random_value(random.Random('1 register %s' % register))

    def mapped_value(bit, memo):
        if bit in memo:
            return memo[bit]
        if bit in bit_source:
            reference = bit_source[bit]
            result = values.value(routed_netlist.cells[reference[1]][1][reference[2]])
            support = values.support(routed_netlist.cells[reference[1]][1][reference[2]])
        else:
            name, pin = drivers[bit]
            master, pins = gates[name]
            if name in flop_cells:
                result = flop_state[name] ^ MASK
                support = 1 << patch.SOURCES.setdefault(('register', flop_cells[name]), len(patch.SOURCES))
            else:
                scope = {'MASK': MASK}
                support = 0
                for input_pin, (direction, _) in library[master].items():
                    if direction == 'input':
                        scope[input_pin], reads = mapped_value(pins[input_pin], memo)
                        support |= reads
                result = eval(patch.python_expression(library[master][pin][1]), scope) & MASK
        memo[bit] = (result, support)
        return memo[bit]

    # A net whose complement the start carries becomes an inverter of it.
    memo = {}
    joins = {}
    inverted_joins = {}
    for bit, (name, pin) in list(drivers.items()):
        if name in flop_cells:
            continue
        value, support = mapped_value(bit, memo)
        count = bin(value).count('1')
        if count < patch.MIN_COUNT or count > patch.WIDTH - patch.MIN_COUNT:
            continue
        found = sorted([net for net in index.get(value, []) if values.support(net) == support
                        and slacks.get(net, -1e9) >= arguments.join_slack], key=lambda net: arrivals[net])
        if found:
            joins[bit] = driver_reference(found[0])
            continue
        found = sorted([net for net in index.get(value ^ MASK, []) if values.support(net) == support
                        and slacks.get(net, -1e9) >= arguments.join_slack], key=lambda net: arrivals[net])
        if found and not gates[name][0].startswith('INV'):
            inverted_joins[bit] = driver_reference(found[0])
    for bit, reference in joins.items():
        bit_source[bit] = reference
    # The gate that drove such a net keeps an output of its own, which
    # nothing reads, and goes with the unread gates below.
    for number, (bit, reference) in enumerate(sorted(inverted_joins.items())):
        name, pin = drivers[bit]
        source_bit = 10 ** 9 + number
        bit_source[source_bit] = reference
        gates[name][1][pin] = 10 ** 9 + 10 ** 6 + number
        gates['join_inverter_%d' % number] = ('INVx2' + SUFFIX, {'A': source_bit, 'Y': bit})
        drivers[bit] = ('join_inverter_%d' % number, 'Y')
    used = set()
    work_bits = list(output_bits)
    for name in flop_cells:
        work_bits.append(gates[name][1]['D'])
    while work_bits:
        bit = work_bits.pop()
        if bit in bit_source or bit not in drivers:
            continue
        name, _ = drivers[bit]
        if name in used or name in flop_cells:
            continue
        used.add(name)
        master, pins = gates[name]
        for input_pin, (direction, _) in library[master].items():
            if direction == 'input':
                work_bits.append(pins[input_pin])
    dropped = [name for name in gates if name not in flop_cells and name not in used]
    for name in dropped:
        del gates[name]
    print('mapped: %d gates and %d flops, %d gates dropped for %d nets of the start that carry their value '
          'and %d that carry its complement' % (len(gates) - len(flop_cells), len(flop_cells), len(dropped),
                                                 len(joins), len(inverted_joins)))

    # free spares by type, their places, and the places of the start's pins
    locations = placed(arguments.placement)
    free = {}
    for instance, (cell, pins) in routed_netlist.cells.items():
        if instance.startswith('spare_') and cell in spare_masters:
            free.setdefault(cell, []).append(instance)
    for instance, (cell, pins) in routed_netlist.cells.items():
        if instance.startswith('spare_') and cell == SPARE_FLOP + SUFFIX:
            clock = pins.get('CLK')
            while clock in values.driver:
                driver, _ = values.driver[clock]
                if not re.match(r'^(BUF|INV|HB)', routed_netlist.cells[driver][0]):
                    sys.exit('spare flop %s is clocked through %s' % (instance, driver))
                clock = routed_netlist.cells[driver][1]['A']
            if clock != 'clk':
                sys.exit('spare flop %s is not clocked by clk' % instance)
    for register in flops.values():
        instance = [name for name in new.registers() if base(name) == register]
        if len(instance) != 1:
            sys.exit('no register %s in the synthesized netlist' % register)
        clock = new_netlist.cells[instance[0]][1]['CLK']
        if clock != 'clk':
            sys.exit('register %s of the synthesized netlist is not clocked by clk: a spare flop is' % register)

    # A start net that the change loads more than once, or that has little
    # slack, drives the change's loads through one spare buffer, the free
    # one nearest its driver, so that its own paths see one load. Without
    # it four new loads on the flag register's output, 11 fF where it drove
    # 0.5, and four on the first inverter after it took 225 ps from paths
    # of the start that had 178 ps.
    fixed_spares = {}
    read_bits = {}
    for name, (master, pins) in gates.items():
        for pin, bit in pins.items():
            if bit in bit_source and not (name in flop_cells and pin == 'CLK'):
                read_bits.setdefault(bit, []).append((name, pin))
    isolated = []
    buffer_master = 'BUFx2' + SUFFIX
    for bit, readers in sorted(read_bits.items(), key=lambda item: str(item[0])):
        net = reference_net(bit_source[bit])
        if len(readers) < 2 and slacks.get(net, -1e9) >= arguments.isolate_slack:
            continue
        driver = locations[values.driver[net][0]]
        choices_ = [spare for spare in free.get(buffer_master, []) if spare not in fixed_spares.values()]
        if not choices_:
            sys.exit('no spare buffer left for net %s' % net)
        spare = min(choices_, key=lambda item: abs(locations[item][0] - driver[0]) + abs(locations[item][1] - driver[1]))
        name = 'isolate_%d' % len(isolated)
        buffered = 2 * 10 ** 9 + len(isolated)
        gates[name] = (buffer_master, {'A': bit, 'Y': buffered})
        drivers[buffered] = (name, 'Y')
        memo[buffered] = mapped_value(bit, memo)
        for reader, pin in readers:
            gates[reader][1][pin] = buffered
        fixed_spares[name] = spare
        isolated.append('%s (%.1f ps)' % (net, slacks.get(net, float('nan'))))
    if isolated:
        print('start nets behind a spare buffer: %s' % ', '.join(isolated))

    # Each gate may take any spare type that forms its output from the same
    # input nets in some order of its pins (on the random states), so that
    # an island's one gate of a type is not the only choice.
    spare_inputs = {}
    spare_output = {}
    expressions = {}
    for master in sorted(spare_masters - {SPARE_FLOP + SUFFIX}):
        spare_inputs[master] = [pin for pin, (direction, _) in library[master].items() if direction == 'input']
        spare_output[master] = [pin for pin, (direction, _) in library[master].items() if direction == 'output'][0]
        expressions[master] = compile(patch.python_expression(library[master][spare_output[master]][1]), master, 'eval')
    choices = {}
    for name, (master, pins) in gates.items():
        if name in flop_cells:
            choices[name] = [(SPARE_FLOP + SUFFIX, {pin: bit for pin, bit in pins.items() if pin != 'CLK'})]
            continue
        inputs_of = [pins[pin] for pin in spare_inputs[master]]
        output_bit = pins[spare_output[master]]
        target = mapped_value(output_bit, memo)[0]
        found = []
        for other in sorted(spare_inputs, key=lambda item: item != master):
            if len(spare_inputs[other]) != len(inputs_of):
                continue
            for order in itertools.permutations(inputs_of):
                scope = {'MASK': MASK}
                scope.update({pin: mapped_value(bit, memo)[0] for pin, bit in zip(spare_inputs[other], order)})
                if eval(expressions[other], scope) & MASK == target:
                    mapping = dict(zip(spare_inputs[other], order))
                    mapping[spare_output[other]] = output_bit
                    found.append((other, mapping))
                    break
        choices[name] = found

    # Spares are chosen for the least half-perimeter of the change's nets:
    # a start net that the change reads is routed again with all its pins.
    start_pins = {}
    for instance, (cell, pins) in routed_netlist.cells.items():
        for pin, net in pins.items():
            if net is not None and instance in locations:
                start_pins.setdefault(net, []).append(locations[instance])

    # A flop's output net is its chain net of the start, whose pins depend
    # on the spare that the flop takes.
    placement_nets = {}
    gate_nets = {}
    chain_box = {}
    for name in flop_cells:
        for spare in free[SPARE_FLOP + SUFFIX]:
            points = start_pins.get(routed_netlist.cells[spare][1].get('QN'), [])
            if points:
                chain_box[spare] = (min(point[0] for point in points), max(point[0] for point in points),
                                    min(point[1] for point in points), max(point[1] for point in points))
        break
    for name in gates:
        for pin, bit in choices[name][0][1].items():
            if bit in bit_source:
                key = ('start', reference_net(bit_source[bit]))
                fixed = start_pins.get(key[1], [])
            elif bit in drivers and drivers[bit][0] in flop_cells:
                key = ('chain', drivers[bit][0])
                fixed = []
            else:
                key = ('new', bit)
                fixed = []
                if bit in output_bits:
                    net = outputs[output_bits[bit]][1]
                    driver = values.driver[net][0]
                    fixed = [locations[instance] for instance, (cell, pins) in routed_netlist.cells.items()
                             if instance != driver and instance in locations and net in pins.values()]
            if key not in placement_nets:
                xs = [point[0] for point in fixed]
                ys = [point[1] for point in fixed]
                placement_nets[key] = ((min(xs), max(xs), min(ys), max(ys)) if fixed else None, set())
            placement_nets[key][1].add(name)
            gate_nets.setdefault(name, set()).add(key)

    assignment = {}

    def net_cost(key):
        box, names = placement_nets[key]
        if key[0] == 'chain' and key[1] in assignment:
            box = chain_box.get(assignment[key[1]][0])
        points = [locations[assignment[name][0]] for name in names if name in assignment]
        if box is None and not points:
            return 0
        xs = [point[0] for point in points] + ([box[0], box[1]] if box else [])
        ys = [point[1] for point in points] + ([box[2], box[3]] if box else [])
        return max(xs) - min(xs) + max(ys) - min(ys)

    # The square of each net's half-perimeter is summed, so that the span
    # from the median's first stage to the readout's output registers is
    # shared out between the change's nets rather than left on one. Summed
    # plainly, one x1 gate drove 145 um and broke the slew limit.
    def gate_cost(names):
        return sum(net_cost(key) ** 2 for key in set().union(*[gate_nets[name] for name in names]))

    spares_of = {}
    for master, instances in free.items():
        for instance in instances:
            spares_of[instance] = master
    holder = {}

    def place(name, spare):
        master = spares_of[spare]
        choice = [item for item in choices[name] if item[0] == master][0]
        assignment[name] = (spare, choice)
        holder[spare] = name

    def fits(name, spare):
        return any(item[0] == spares_of[spare] for item in choices[name])

    for name, spare in fixed_spares.items():
        place(name, spare)
    order = sorted([name for name in gates if name not in fixed_spares],
                   key=lambda name: -sum(1 for key in gate_nets[name] if key[0] == 'start'))
    for name in order:
        candidates = [spare for spare in spares_of if spare not in holder and fits(name, spare)]
        if not candidates:
            sys.exit('too few spares for %s, a %s' % (name, ' or '.join(sorted({item[0] for item in choices[name]}))))
        best = None
        for spare in candidates:
            place(name, spare)
            score = gate_cost([name])
            del holder[spare]
            if best is None or score < best[0]:
                best = (score, spare)
        place(name, best[1])
    for _ in range(50):
        better = False
        for name in order:
            current = assignment[name][0]
            for spare in spares_of:
                if spare == current or not fits(name, spare):
                    continue
                other = holder.get(spare)
                if other is not None and (other in fixed_spares or not fits(other, current)):
                    continue
                touched = [name] + ([other] if other else [])
                before = gate_cost(touched)
                saved = dict(assignment)
                del holder[current]
                if other:
                    del holder[spare]
                    place(other, current)
                place(name, spare)
                if gate_cost(touched) < before:
                    better = True
                    current = spare
                else:
                    assignment.clear()
                    assignment.update(saved)
                    holder.clear()
                    holder.update({item[0]: gate for gate, item in assignment.items()})
        if not better:
            break
    half_perimeter = sum(net_cost(key) for key in placement_nets) / 1000.0
    longest = max(net_cost(key) for key in placement_nets if key[0] != 'start') / 1000.0
    for name, (spare, (master, pins)) in list(assignment.items()):
        if name in flop_cells:
            gates[name] = (gates[name][0], dict(gates[name][1], **pins))
        else:
            gates[name] = (master, pins)
        assignment[name] = spare
    print('half-perimeter of the change\'s nets: %.1f um, of its longest new net %.1f um' % (half_perimeter, longest))

    # new nets and the connections of each used spare
    net_names = {}

    def net_reference(bit):
        if bit in bit_source:
            return bit_source[bit]
        if bit in drivers and drivers[bit][0] in flop_cells:
            return ['pin', assignment[drivers[bit][0]], 'QN']
        if bit not in net_names:
            net_names[bit] = NEW_NET + '%d' % (len(net_names) + 1)
        return ['new', net_names[bit]]

    edits = []
    for name in sorted(gates, key=lambda item: assignment[item]):
        spare = assignment[name]
        master, pins = gates[name]
        if name in flop_cells:
            edits.append(('use', spare, SPARE_FLOP + SUFFIX, flops[flop_cells[name]]))
            edits.append(('connect', spare, 'D', net_reference(pins['D'])))
            continue
        edits.append(('use', spare, master, ''))
        for pin in sorted(pins):
            edits.append(('connect', spare, pin, net_reference(pins[pin])))
    moved_loads = []
    for bit, index_ in sorted(output_bits.items(), key=lambda item: item[1]):
        net = outputs[index_][1]
        reference = net_reference(bit)
        driver = values.driver[net]
        for instance, (cell, pins) in sorted(routed_netlist.cells.items()):
            for pin, connected in sorted(pins.items()):
                if connected == net and (instance, pin) != driver:
                    moved_loads.append((instance, pin, reference, outputs[index_][0]))

    # An input that the start forms from a net whose loads the change takes
    # would close a loop through the change.
    fanout = {}
    for instance, (cell, pins) in routed_netlist.cells.items():
        if patch.sequential(cell) or patch.clock_gate(cell):
            continue
        outputs_of = [net for pin, net in pins.items() if net and library[cell].get(pin, ('', None))[0] == 'output']
        for pin, net in pins.items():
            if net and library[cell].get(pin, ('', None))[0] == 'input':
                fanout.setdefault(net, []).extend(outputs_of)
    read_nets = {reference_net(reference) for reference in bit_source.values()}
    for bit, index_ in output_bits.items():
        cone = set()
        waiting = list(fanout.get(outputs[index_][1], []))
        while waiting:
            net = waiting.pop()
            if net in cone:
                continue
            cone.add(net)
            waiting.extend(fanout.get(net, []))
        if cone & read_nets:
            sys.exit('output %s: the change reads %s, which the start forms from the net it replaces' % (
                outputs[index_][0], ' '.join(sorted(cone & read_nets)[:4])))

    # The patched netlist against revision C's: every register's next state
    # and every output, on five sets of random states.
    patched_cells = dict(routed_netlist.cells)
    state_names = {}
    for kind, spare, pin, reference in [edit for edit in edits if edit[0] == 'connect']:
        cell, pins = patched_cells[spare]
        pins = dict(pins)
        pins[pin] = routed_netlist.cells[reference[1]][1][reference[2]] if reference[0] == 'pin' else reference[1]
        patched_cells[spare] = (cell, pins)
    for name, register in flop_cells.items():
        state_names[assignment[name]] = [item for item in new.registers() if base(item) == flops[register]][0]
    for name in gates:
        if name in flop_cells:
            continue
        cell, pins = patched_cells[assignment[name]]
        pins = dict(pins)
        for pin, bit in gates[name][1].items():
            if library[cell][pin][0] == 'output':
                pins[pin] = net_reference(bit)[1]
        patched_cells[assignment[name]] = (cell, pins)
    for instance, pin, reference, _ in moved_loads:
        cell, pins = patched_cells[instance]
        pins = dict(pins)
        pins[pin] = reference[1] if reference[0] == 'new' else routed_netlist.cells[reference[1]][1][reference[2]]
        patched_cells[instance] = (cell, pins)
    patched_netlist = patch.Netlist.__new__(patch.Netlist)
    patched_netlist.ports = routed_netlist.ports
    patched_netlist.cells = patched_cells
    patched_netlist.widths = {}
    patched = Design.__new__(Design)
    patched.netlist = patched_netlist
    patched.library = library
    patched.macro_outputs = routed.macro_outputs
    faults = set()
    for seed in range(2, 7):
        old_values = patch.Values(patched_netlist, library, sources_for(patched, seed, hold, state_names))
        new_values = patch.Values(new_netlist, library, sources_for(new, seed, hold))
        for instance, (cell, pins) in new_netlist.cells.items():
            if not (patch.sequential(cell) or patch.clock_gate(cell)):
                continue
            pin = 'D' if patch.sequential(cell) else 'ENA'
            routed_instance = ([spare for spare, item in state_names.items() if item == instance] or [instance])[0]
            if routed_instance not in patched_cells:
                faults.add('register %s is not in the start' % instance)
                continue
            if old_values.value(patched_cells[routed_instance][1][pin]) != new_values.value(pins[pin]):
                faults.add('register %s' % instance)
        for port, direction in new_netlist.ports.items():
            if direction == 'output' and not port.startswith('scan_out'):
                if old_values.value(port) != new_values.value(port):
                    faults.add('output %s' % port)
    if faults:
        sys.exit('the patched stripe differs from revision C at %d points: %s' % (
            len(faults), ', '.join(sorted(faults)[:10])))

    # the mapping, for the edit stage
    def field(reference):
        return ' '.join('{%s}' % item for item in reference)

    spare_used = {}
    with open(arguments.out, 'w') as handle:
        handle.write('# revision C on spare cells: %d gates, %d flops\n' % (len(gates) - len(flop_cells), len(flop_cells)))
        for edit in edits:
            if edit[0] == 'use':
                spare_used[edit[2]] = spare_used.get(edit[2], 0) + 1
                handle.write('use {%s} {%s}%s\n' % (edit[1], edit[2], '  # %s' % edit[3] if edit[3] else ''))
            else:
                handle.write('connect {%s} {%s} %s\n' % (edit[1], edit[2], field(edit[3])))
        handle.write('# loads of the start that take the change\'s outputs\n')
        for instance, pin, reference, port in moved_loads:
            handle.write('connect {%s} {%s} %s  # %s\n' % (instance, pin, field(reference), port))
    for master in sorted(free):
        print('spares %s: %d used, %d left' % (master.replace(SUFFIX, ''), spare_used.get(master, 0),
                                               len(free[master]) - spare_used.get(master, 0)))
    print('new nets: %d, loads moved: %d, start nets read: %d' % (
        len(net_names), len(moved_loads), len({tuple(item) for item in bit_source.values()})))
    print('patched netlist equals revision C at every register and output on five sets of random states')


if __name__ == '__main__':
    main()
