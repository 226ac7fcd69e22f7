#!/usr/bin/env python3
# usage: eco/revision_b/patch.py --routed ROUTED.v --new SYNTH.v --lib LIB ... --out PATCH [--hold PORT ...]
#
# Nets are matched by their values under random states and by the registers
# and inputs that they read. Matching is only a guide to where the new
# logic can join the old: sign-off's equivalence check proves the result.
import argparse
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# blocks of vectors and their density of ones: (extra random words ANDed
# in, inverted), from 1/2 down to 1/64 and up to 63/64
BLOCK = 256
DENSITY = [(0, False), (2, False), (2, True), (4, False), (4, True), (1, False), (1, True), (5, False), (5, True)]
# a net joins only if its value is not nearly constant, so that rare
# conditions (a wide equality, say) are rebuilt rather than matched
MIN_COUNT = 96


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def group_end(text, index):
    """index of the brace that closes the group opened at or after index"""
    depth = 0
    while True:
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index
        index += 1


def liberty_functions(paths, cells):
    """direction and function of each pin of the named cells"""
    functions = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in cells or name in functions:
                continue
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1)]
                # attributes of the pin itself, not of its inner groups
                top = re.sub(r'\{[^{}]*\}', '', pin_body[1:])
                while re.search(r'\{[^{}]*\}', top):
                    top = re.sub(r'\{[^{}]*\}', '', top)
                direction = re.search(r'direction\s*:\s*"?(\w+)', top)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', top)
                pins[pin.group(1)] = (direction.group(1) if direction else '',
                                      function.group(1) if function else None)
            functions[name] = pins
    missing = cells - set(functions)
    if missing:
        sys.exit('no Liberty cell for: ' + ', '.join(sorted(missing)))
    return functions


def python_expression(function):
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', ' MASK ', expression)
    expression = re.sub(r'\b0\b', ' 0 ', expression)
    return expression.strip()


TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.finditer(text):
        yield token.group(0)


class Netlist:
    """one flat gate-level module: ports, cells and their pin connections"""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.widths = {}
        stream = list(tokens(read_text(path)))
        position = 0

        def name(token):
            return token[1:] if token.startswith('\\') else token

        while position < len(stream):
            token = stream[position]
            if token == 'module':
                while stream[position] != ';':
                    position += 1
                position += 1
            elif token in ('input', 'output', 'inout', 'wire'):
                position += 1
                low = high = None
                if stream[position] == '[':
                    high = int(stream[position + 1])
                    low = int(stream[position + 3])
                    position += 5
                names = []
                while stream[position] != ';':
                    if stream[position] != ',':
                        names.append(name(stream[position]))
                    position += 1
                position += 1
                for item in names:
                    bits = [item] if high is None else [
                        '%s[%d]' % (item, bit) for bit in range(min(low, high), max(low, high) + 1)]
                    if token != 'wire':
                        for bit in bits:
                            self.ports[bit] = token
            elif token == 'assign':
                sys.exit('assign statements are not handled: %s' % path)
            elif token == 'endmodule':
                position += 1
            else:
                cell = token
                instance = name(stream[position + 1])
                position += 2
                if stream[position] != '(':
                    sys.exit('unexpected token after %s %s: %s' % (cell, instance, stream[position]))
                position += 1
                pins = {}
                while stream[position] != ')':
                    if stream[position] == '.':
                        pin = stream[position + 1]
                        position += 3
                        net = None
                        if stream[position] != ')':
                            net = name(stream[position])
                            position += 1
                            if stream[position] == '[':
                                net = '%s[%s]' % (net, stream[position + 1])
                                position += 3
                        position += 1
                        pins[pin] = net
                    else:
                        position += 1
                position += 2
                self.cells[instance] = (cell, pins)


# gates that may join existing nets in place of a copied cone
RESUBSTITUTE = ['INVx1_ASAP7_75t_R', 'AND2x2_ASAP7_75t_R', 'OR2x2_ASAP7_75t_R', 'NAND2x1_ASAP7_75t_R',
                'NOR2x1_ASAP7_75t_R', 'XOR2x1_ASAP7_75t_R', 'XNOR2x1_ASAP7_75t_R', 'AO21x1_ASAP7_75t_R',
                'OA21x2_ASAP7_75t_R', 'AOI21x1_ASAP7_75t_R', 'OAI21x1_ASAP7_75t_R', 'AND3x1_ASAP7_75t_R',
                'OR3x1_ASAP7_75t_R', 'NAND3x1_ASAP7_75t_R', 'NOR3x1_ASAP7_75t_R']
# an old net with this many new loads drives them through a buffer
FANOUT_BUFFER = 4
FANOUT_MASTER = 'BUFx4_ASAP7_75t_R'
# the nets of the new logic within this depth are tried as inputs
RESUBSTITUTE_DEPTH = 5
RESUBSTITUTE_INPUTS = 32
FILTER = (1 << 512) - 1
# bit of each register and input in a support set, the same in both netlists
SOURCES = {}


def sequential(cell):
    return cell.startswith(('DFF', 'SDF'))


def clock_gate(cell):
    return cell.startswith('ICG')


class Values:
    """random simulation of one netlist's combinational logic"""

    def __init__(self, netlist, library, sources):
        self.netlist = netlist
        self.library = library
        self.sources = sources
        self.driver = {}
        for instance, (cell, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if net is not None and library[cell].get(pin, ('', None))[0] == 'output':
                    self.driver[net] = (instance, pin)
        self.values = {}
        self.supports = {}
        self.expressions = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.source(current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.netlist.cells[instance]
            inputs = [pins.get(name) for name, (direction, _) in self.library[cell].items()
                      if direction == 'input']
            waiting = [item for item in inputs if item is not None and item not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {'MASK': MASK}
            for name, (direction, _) in self.library[cell].items():
                if direction == 'input':
                    connected = pins.get(name)
                    scope[name] = self.values[connected] if connected is not None else 0
            expression = self.library[cell][pin][1]
            key = (cell, pin)
            if key not in self.expressions:
                self.expressions[key] = compile(python_expression(expression), key[0], 'eval')
            self.values[current] = eval(self.expressions[key], scope) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        """the registers and inputs that the net's logic reads, as a bit set"""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.supports[current] = 0 if key == 'constant' else 1 << SOURCES.setdefault(key, len(SOURCES))
                stack.pop()
                continue
            instance, _ = self.driver[current]
            cell, pins = self.netlist.cells[instance]
            inputs = [pins.get(name) for name, (direction, _) in self.library[cell].items()
                      if direction == 'input' and pins.get(name) is not None]
            waiting = [item for item in inputs if item not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            result = 0
            for item in inputs:
                result |= self.supports[item]
            self.supports[current] = result
            stack.pop()
        return self.supports[net]

    def source_key(self, net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return 'constant'
        if net in self.netlist.ports and self.netlist.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            return 'constant'
        instance, _ = self.driver[net]
        cell = self.netlist.cells[instance][0]
        if sequential(cell):
            return ('register', instance)
        if clock_gate(cell):
            return 'constant'
        return None

    def source(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.netlist.ports and self.netlist.ports[net] == 'input':
            return self.sources['port', net]
        if net not in self.driver:
            if net in self.netlist.ports:
                sys.exit('output port without driver: %s' % net)
            return 0
        instance, pin = self.driver[net]
        cell = self.netlist.cells[instance][0]
        if sequential(cell):
            state = self.sources['register', instance]
            return state ^ MASK if pin == 'QN' else state
        if clock_gate(cell):
            return 0
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help="the routed layout's netlist")
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='input ports held at 0 (scan)')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--leave-out', default=None, help="name prefix of the routed layout's spare cells")
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)

    # Spare cells serve no function until a metal change uses them, and no
    # synthesis writes them: they are neither registers to match nor nets
    # to join.
    if arguments.leave_out:
        for instance in [name for name in routed.cells if name.startswith(arguments.leave_out)]:
            del routed.cells[instance]
    cells = {cell for cell, _ in routed.cells.values()} | {cell for cell, _ in new.cells.values()}
    cells |= set(RESUBSTITUTE) | {FANOUT_MASTER}
    library = liberty_functions(arguments.lib, cells)

    # The same random state for registers and inputs of both netlists. Each
    # block of vectors has its own density of ones, so that conditions on
    # many bits (an opcode in a given state, say) come true often enough to
    # tell apart two nets that differ only there.
    generator = random.Random(arguments.seed)

    def random_value(generator=generator):
        value = 0
        for block in range(WIDTH // BLOCK):
            bits = generator.getrandbits(BLOCK)
            for _ in range(DENSITY[block % len(DENSITY)][0]):
                bits &= generator.getrandbits(BLOCK)
            if DENSITY[block % len(DENSITY)][1]:
                bits ^= (1 << BLOCK) - 1
            value |= bits << (block * BLOCK)
        return value

    sources = {}
    for port, direction in sorted(new.ports.items()):
        if direction == 'input':
            sources['port', port] = 0 if port.split('[')[0] in arguments.hold else random_value()
    for instance, (cell, _) in sorted(new.cells.items()):
        if sequential(cell):
            sources['register', instance] = random_value()
    for instance, (cell, _) in sorted(routed.cells.items()):
        if sequential(cell) and ('register', instance) not in sources:
            sources['register', instance] = random_value()
    if set(routed.ports) != set(new.ports):
        sys.exit('the ports differ: %s' % sorted(set(routed.ports) ^ set(new.ports)))

    old_values = Values(routed, library, sources)
    new_values = Values(new, library, sources)

    # the clock of each register and clock gate: the port, or the gate
    def clock_source(netlist, values, instance):
        net = netlist.cells[instance][1]['CLK']
        while net in values.driver:
            driver, _ = values.driver[net]
            cell, pins = netlist.cells[driver]
            if clock_gate(cell):
                return driver
            net = pins['A']
        return net

    # points to compare: D of registers, ENA of clock gates, outputs
    changed = []
    added = []
    for instance, (cell, pins) in sorted(new.cells.items()):
        if not (sequential(cell) or clock_gate(cell)):
            continue
        pin = 'D' if sequential(cell) else 'ENA'
        if instance not in routed.cells:
            if clock_gate(cell):
                sys.exit('new clock gate %s: the clock tree stays as built' % instance)
            added.append(instance)
            continue
        old_cell, old_pins = routed.cells[instance]
        if clock_source(new, new_values, instance) != clock_source(routed, old_values, instance):
            sys.exit('register %s changes its clock' % instance)
        if new_values.value(pins[pin]) != old_values.value(old_pins[pin]):
            changed.append((instance, pin))
    removed = [instance for instance, (cell, _) in routed.cells.items()
               if sequential(cell) and instance not in new.cells]
    if removed:
        sys.exit('registers gone from the new netlist: %s' % ', '.join(sorted(removed)[:20]))
    outputs = [port for port, direction in new.ports.items() if direction == 'output'
               and not port.startswith('scan_out')]
    routed_port_net = {}
    for instance, (cell, pins) in routed.cells.items():
        for pin, net in pins.items():
            if net in routed.ports:
                routed_port_net[net] = net
    for port in outputs:
        if new_values.value(port) != old_values.value(port):
            sys.exit('output %s changes: outputs are not patched' % port)

    # Nets of the routed netlist by value and by the registers and inputs
    # that they read, excluding clock and scan nets. Both must match for a
    # join, so a net that differs only in a rare case of an input that the
    # other net does not read is never taken for it.
    held = set()
    for instance, (cell, pins) in routed.cells.items():
        if sequential(cell) or clock_gate(cell):
            for pin in ('CLK', 'SE', 'SI'):
                if pins.get(pin):
                    held.add(pins[pin])
    anchor = {}
    for instance, (cell, pins) in routed.cells.items():
        for pin, net in pins.items():
            if net is None or net in held or library[cell].get(pin, ('', None))[0] != 'output':
                continue
            if clock_gate(cell) or cell.startswith(('TAP', 'FILL', 'DECAP')):
                continue
            value = old_values.value(net)
            count = bin(value).count('1')
            if MIN_COUNT <= count <= WIDTH - MIN_COUNT:
                anchor.setdefault((value, old_values.support(net)), ['pin', instance, pin])
    for port, direction in routed.ports.items():
        if direction == 'input' and port.split('[')[0] not in arguments.hold:
            anchor.setdefault((old_values.value(port), old_values.support(port)), ['port', port])

    # Four more sets of vectors check every net that the patch joins or
    # makes. A join that fails there is barred and the patch made again.
    checks = []
    for round_seed in range(1, 5):
        second = random.Random(arguments.seed + round_seed)
        check_sources = {key: random_value(second) for key in sorted(sources)}
        checks.append((Values(routed, library, check_sources), Values(new, library, check_sources), check_sources))
    barred_joins = set()
    barred_gates = set()
    for attempt in range(10):
        # copy the new logic where no routed net carries its value
        new_cells = []
        implemented = {}
        counter = [0]

        def fresh(kind):
            counter[0] += 1
            return '%s%s_%d' % (arguments.prefix, kind, counter[0])

        def implement(net):
            if net in implemented:
                return implemented[net]
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                sys.exit('a constant input in the new logic is not handled')
            if new.ports.get(net) == 'input':
                implemented[net] = ['port', net]
                return implemented[net]
            instance, pin = new_values.driver[net]
            cell, pins = new.cells[instance]
            if sequential(cell):
                implemented[net] = ['pin', instance, pin]
                return implemented[net]
            value = new_values.value(net)
            key = (value, new_values.support(net))
            if key in anchor and net not in barred_joins:
                implemented[net] = anchor[key]
                return implemented[net]
            found = resubstitute(net, value) if net not in barred_gates else None
            if found is not None:
                master, inputs = found
                output = ['new', fresh('net')]
                connections = {pin_name: reference for pin_name, reference in inputs}
                output_pin = [name for name, (direction, _) in library[master].items() if direction == 'output'][0]
                connections[output_pin] = output
                new_cells.append({'name': fresh('cell'), 'master': master, 'pins': connections, 'from': 'resubstitution'})
                implemented[net] = output
                return output
            connections = {}
            for name, connected in pins.items():
                if library[cell].get(name, ('', None))[0] == 'input' and connected is not None:
                    connections[name] = implement(connected)
            copy = fresh('cell')
            output = ['new', fresh('net')]
            connections[pin] = output
            new_cells.append({'name': copy, 'master': cell, 'pins': connections, 'from': instance})
            implemented[net] = output
            return output

        # Before a cell is copied, one gate over nets that exist already, or
        # that the patch makes anyway, is tried: the new logic's nets near the
        # target, and the old net of the point being changed.
        extra = []
        gate_inputs = {}
        for master in RESUBSTITUTE:
            pins = [name for name, (direction, _) in library[master].items() if direction == 'input']
            output = [name for name, (direction, _) in library[master].items() if direction == 'output'][0]
            gate_inputs[master] = (pins, compile(python_expression(library[master][output][1]), master, 'eval'))

        def available(net):
            if net in implemented:
                return True
            if new.ports.get(net) == 'input':
                return True
            driver = new_values.driver.get(net)
            if driver is None:
                return False
            if sequential(new.cells[driver[0]][0]):
                return True
            return (new_values.value(net), new_values.support(net)) in anchor

        def resubstitute(net, value):
            count = bin(value).count('1')
            if count < MIN_COUNT or count > WIDTH - MIN_COUNT:
                return None
            seen = {net}
            frontier = [net]
            inputs = []
            for _ in range(RESUBSTITUTE_DEPTH):
                following = []
                for current in frontier:
                    driver = new_values.driver.get(current)
                    if driver is None:
                        continue
                    cell, pins = new.cells[driver[0]]
                    if sequential(cell) or clock_gate(cell):
                        continue
                    for name, connected in pins.items():
                        if connected is None or connected in seen:
                            continue
                        if library[cell].get(name, ('', None))[0] != 'input':
                            continue
                        seen.add(connected)
                        following.append(connected)
                        if available(connected):
                            inputs.append((new_values.value(connected), connected, new_values.support(connected)))
                frontier = following
            candidates = inputs[:RESUBSTITUTE_INPUTS] + extra
            short = [(item_value & FILTER, item_value, reference, reads)
                     for item_value, reference, reads in candidates]
            target = value & FILTER
            target_support = new_values.support(net)
            for master in RESUBSTITUTE:
                pins, expression = gate_inputs[master]
                width = len(pins)
                if width == 1:
                    choices = ((a,) for a in short)
                elif width == 2:
                    choices = ((a, b) for i, a in enumerate(short) for b in short[i + 1:])
                else:
                    choices = ((a, b, c) for i, a in enumerate(short) for b in short[i + 1:]
                               for c in short if c is not a and c is not b)
                for choice in choices:
                    reads = 0
                    for item in choice:
                        reads |= item[3]
                    if reads != target_support:
                        continue
                    scope = {'MASK': FILTER}
                    scope.update({pin_name: item[0] for pin_name, item in zip(pins, choice)})
                    if eval(expression, scope) & FILTER != target:
                        continue
                    scope = {'MASK': MASK}
                    scope.update({pin_name: item[1] for pin_name, item in zip(pins, choice)})
                    if eval(expression, scope) & MASK != value:
                        continue
                    return master, [(pin_name, item[2] if isinstance(item[2], list) else implement(item[2]))
                                    for pin_name, item in zip(pins, choice)]
            return None

        # A changed point whose new function is its old one gated by a term of
        # one gate (an added condition, say) keeps its old logic: the point
        # takes a two-input gate of the old net and that term.
        def gate_old(net, old_value, old_reference, old_support):
            value = new_values.value(net)
            target_support = new_values.support(net)
            seen = {net}
            frontier = [net]
            inputs = []
            for _ in range(RESUBSTITUTE_DEPTH):
                following = []
                for current in frontier:
                    driver = new_values.driver.get(current)
                    if driver is None:
                        continue
                    cell, pins = new.cells[driver[0]]
                    if sequential(cell) or clock_gate(cell):
                        continue
                    for name, connected in pins.items():
                        if connected is None or connected in seen or library[cell].get(name, ('', None))[0] != 'input':
                            continue
                        seen.add(connected)
                        following.append(connected)
                        if available(connected):
                            inputs.append((new_values.value(connected), connected, new_values.support(connected)))
                frontier = following
            inputs = inputs[:RESUBSTITUTE_INPUTS]
            terms = [(item_value, [item], reads) for item_value, item, reads in inputs]
            for master in RESUBSTITUTE:
                pins, expression = gate_inputs[master]
                if len(pins) == 2:
                    choices = ((a, b) for i, a in enumerate(inputs) for b in inputs[i + 1:])
                elif len(pins) == 3:
                    choices = ((a, b, c) for i, a in enumerate(inputs) for b in inputs[i + 1:]
                               for c in inputs if c is not a and c is not b)
                else:
                    continue
                for choice in choices:
                    reads = 0
                    for item in choice:
                        reads |= item[2]
                    if reads | old_support != target_support:
                        continue
                    scope = {'MASK': MASK}
                    scope.update({pin_name: item[0] for pin_name, item in zip(pins, choice)})
                    terms.append((eval(expression, scope) & MASK, [master] + [item[1] for item in choice], reads))
            for outer, fits in (('AND2x2_ASAP7_75t_R', lambda term: term & old_value == value),
                                ('OR2x2_ASAP7_75t_R', lambda term: term | old_value == value)):
                for term, recipe, reads in terms:
                    if reads | old_support != target_support or not fits(term):
                        continue
                    if len(recipe) == 1:
                        inner = implement(recipe[0])
                    else:
                        master = recipe[0]
                        inner = ['new', fresh('net')]
                        connections = {pin_name: implement(item) for pin_name, item in zip(gate_inputs[master][0], recipe[1:])}
                        connections['Y'] = inner
                        new_cells.append({'name': fresh('cell'), 'master': master, 'from': 'resubstitution',
                                          'pins': connections})
                    output = ['new', fresh('net')]
                    new_cells.append({'name': fresh('cell'), 'master': outer, 'from': 'resubstitution',
                                      'pins': {'A': old_reference, 'B': inner, 'Y': output}})
                    return output
            return None

        reconnect = []
        for instance, pin in changed:
            old_net = routed.cells[instance][1][pin]
            old_value = old_values.value(old_net)
            old_support = old_values.support(old_net)
            old_key = (old_value, old_support)
            extra = [(old_value, anchor[old_key], old_support)] if old_key in anchor else []
            net = new.cells[instance][1][pin]
            gated = None
            if old_key in anchor and net not in barred_gates:
                gated = gate_old(net, old_value, anchor[old_key], old_support)
            reconnect.append({'instance': instance, 'pin': pin, 'net': gated if gated is not None else implement(net)})
        extra = []
        flops = []
        for instance in added:
            cell, pins = new.cells[instance]
            clock = clock_source(new, new_values, instance)
            flops.append({'name': instance, 'master': cell, 'clock': clock,
                          'D': implement(pins['D']), 'QN': ['pin', instance, 'QN']})


        points = dict(implemented)
        for item in reconnect:
            points[new.cells[item['instance']][1][item['pin']]] = item['net']
        faults = set()
        for check_old, check_new, check_sources in checks:
            faults |= set(verify(check_old, check_new, check_sources, library, routed, new_cells, points))
        if not faults:
            break
        for net, kind in faults:
            (barred_joins if kind == 'join' else barred_gates).add(net)
        print('round %d: %d joins or gates barred' % (attempt + 1, len(faults)))
    else:
        sys.exit('the patch still differs on the second vectors after 10 rounds')

    # An old net that feeds many new pins does so through one new buffer,
    # so that the old paths through it see a single extra load.
    new_loads = {}
    for item in new_cells:
        for pin_name, reference in item['pins'].items():
            if library[item['master']][pin_name][0] == 'input' and reference[0] in ('pin', 'port'):
                new_loads.setdefault(tuple(reference), []).append((item['pins'], pin_name))
    for item in flops:
        if item['D'][0] in ('pin', 'port'):
            new_loads.setdefault(tuple(item['D']), []).append((item, 'D'))
    for item in reconnect:
        if item['net'][0] in ('pin', 'port'):
            new_loads.setdefault(tuple(item['net']), []).append((item, 'net'))
    buffered = 0
    for reference, pins in sorted(new_loads.items()):
        if len(pins) < FANOUT_BUFFER:
            continue
        if reference[0] == 'pin' and reference[1] not in routed.cells:
            continue
        output = ['new', fresh('net')]
        new_cells.append({'name': fresh('cell'), 'master': FANOUT_MASTER, 'from': 'fanout',
                          'pins': {'A': list(reference), 'Y': output}})
        for holder, pin_name in pins:
            holder[pin_name] = output
        buffered += 1

    # gates of the routed netlist that feed nothing once the points move
    loads = {}
    for instance, (cell, pins) in routed.cells.items():
        for pin, net in pins.items():
            if net is not None and library[cell].get(pin, ('', None))[0] == 'input':
                loads.setdefault(net, set()).add((instance, pin))
    for item in reconnect:
        old_net = routed.cells[item['instance']][1][item['pin']]
        loads[old_net].discard((item['instance'], item['pin']))
    for item in new_cells:
        for name, reference in item['pins'].items():
            if name in library[item['master']] and library[item['master']][name][0] == 'input' \
                    and reference[0] == 'pin':
                net = routed.cells[reference[1]][1][reference[2]] if reference[1] in routed.cells else None
                if net is not None:
                    loads.setdefault(net, set()).add((item['name'], name))
    for item in reconnect + flops:
        reference = item['net'] if 'net' in item else item['D']
        if reference[0] == 'pin' and reference[1] in routed.cells:
            net = routed.cells[reference[1]][1][reference[2]]
            loads.setdefault(net, set()).add(('patch', item.get('pin', 'D')))
    # sweep from the drivers of the nets that the changed points left
    dead = []
    removed_set = set()
    work = []
    for item in reconnect:
        old_net = routed.cells[item['instance']][1][item['pin']]
        if old_net in old_values.driver:
            work.append(old_values.driver[old_net][0])
    while work:
        instance = work.pop()
        if instance in removed_set:
            continue
        cell, pins = routed.cells[instance]
        if sequential(cell) or clock_gate(cell):
            continue
        outputs_of = [net for pin, net in pins.items()
                      if library[cell].get(pin, ('', None))[0] == 'output']
        if any(net is not None and (loads.get(net) or net in routed.ports) for net in outputs_of):
            continue
        removed_set.add(instance)
        dead.append(instance)
        for pin, net in pins.items():
            if net is not None and library[cell].get(pin, ('', None))[0] == 'input':
                loads.get(net, set()).discard((instance, pin))
                if net in old_values.driver:
                    work.append(old_values.driver[net][0])

    # one edit a line, each field in braces, for the layout script
    def field(reference):
        return ' '.join('{%s}' % item for item in reference)

    with open(arguments.out, 'w') as handle:
        # the new flops' outputs get plain names, which SPEF paths keep as they are
        for index, item in enumerate(flops):
            handle.write('flop {%s} {%s} {%s}\n' % (item['name'], item['master'], item['clock']))
            handle.write('connect {%s} {QN} {new} {%sq_%d}\n' % (item['name'], arguments.prefix, index))
        for item in new_cells:
            handle.write('cell {%s} {%s}\n' % (item['name'], item['master']))
        for item in new_cells:
            for pin, reference in sorted(item['pins'].items()):
                handle.write('connect {%s} {%s} %s\n' % (item['name'], pin, field(reference)))
        for item in flops:
            handle.write('connect {%s} {D} %s\n' % (item['name'], field(item['D'])))
        for item in reconnect:
            handle.write('reconnect {%s} {%s} %s\n' % (item['instance'], item['pin'], field(item['net'])))
        for instance in sorted(dead):
            handle.write('remove {%s}\n' % instance)
    print('registers compared: %d, changed: %d, added: %d' % (
        sum(1 for cell, _ in new.cells.values() if sequential(cell)), len(changed), len(added)))
    print('cells copied: %d, of them %d buffers for old nets with %d or more new loads, cells swept: %d' % (
        len(new_cells), buffered, FANOUT_BUFFER, len(dead)))
    for instance, pin in changed:
        print('changed %s/%s' % (instance, pin))


def verify(old_values, new_values, sources, library, routed, new_cells, implemented):
    """nets of the new netlist whose join or made gate differs on other vectors"""
    driven = {}
    for item in new_cells:
        for pin, reference in item['pins'].items():
            if library[item['master']][pin][0] == 'output' and reference[0] == 'new':
                driven[reference[1]] = item
    memo = {}

    def value(reference):
        key = tuple(reference)
        if key in memo:
            return memo[key]
        if reference[0] == 'port':
            result = old_values.value(reference[1])
        elif reference[0] == 'pin' and reference[1] in routed.cells:
            result = old_values.value(routed.cells[reference[1]][1][reference[2]])
        elif reference[0] == 'pin':
            result = sources['register', reference[1]] ^ MASK
        else:
            item = driven[reference[1]]
            output = [pin for pin, ref in item['pins'].items() if ref == reference][0]
            scope = {'MASK': MASK}
            for pin, (direction, _) in library[item['master']].items():
                if direction == 'input':
                    scope[pin] = value(item['pins'][pin]) if pin in item['pins'] else 0
            result = eval(python_expression(library[item['master']][output][1]), scope) & MASK
        memo[key] = result
        return result

    faults = []
    for net, reference in implemented.items():
        if value(reference) == new_values.value(net):
            continue
        if reference[0] == 'new':
            faults.append((net, 'gate'))
        else:
            faults.append((net, 'join'))
    return faults


if __name__ == '__main__':
    main()
