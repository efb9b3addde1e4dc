#!/usr/bin/env python3
# Functional ECO cones

"""Find the registers whose next state a functional change alters, and write
the new fan-in cones of those registers for the layout's ECO stage.

Two syntheses of the same script restructure logic far from the change, so
registers are compared by function, not by structure: both netlists are
simulated on the same random values of every register output, macro output
and input port, and a register whose data pins differ in any pattern has
changed. The equivalence check of the ECO's sign-off proves the result.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

WORD_BITS = 256
MASK = (1 << WORD_BITS) - 1
SEED = 20261223

# Pattern words, each with the share of ones that its random values have
# Even values alone seldom reach a wide compare such as a count at its end,
# so some words hold mostly ones or mostly zeros.
DENSITIES = [(1, 2), (1, 2), (1, 2), (1, 2), (1, 4), (3, 4), (1, 16), (15, 16),
             (1, 64), (63, 64), (1, 256), (255, 256)]

# Least number of ones and of zeros in a reused net's values
# A net that is nearly constant can match another by chance.
LEAST_EACH = 64

# Most register outputs and ports that a proof tries in full
# Equal values in every random pattern are not proof: in a rehearsal a net
# that was the pixel reset or'ed with a rare AND of other registers matched
# the reset alone, and the ECO's equivalence check failed. A net of the new
# netlist is therefore reused only when an old net equals it on every value
# of the register outputs and ports that either depends on, which is tried
# in full up to this many of them.
PROVE_KEYS = 18

# Above PROVE_KEYS, a candidate is proven on binary decision diagrams of
# both nets over the same register outputs and ports, in one order, up to
# this many of them and this many diagram nodes; a net whose diagrams grow
# larger is not reused. A CRC's next state, an XOR of some 40 register
# outputs and ports under a few selects, needs a few thousand nodes.
BDD_KEYS = 256
BDD_NODES = 400000


def group_body(text, start):
    """Return the text of a Liberty group from just after its opening brace."""
    depth = 1
    position = start
    while depth:
        brace = re.compile(r'[{}]').search(text, position)
        depth += 1 if brace.group() == '{' else -1
        position = brace.end()
    return text[start:position]


def read_liberty(paths):
    """Return {cell: {'outputs': {pin: function}, 'inputs': [pins], 'sequential': bool}}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            entry = {'outputs': {}, 'inputs': [], 'sequential': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'output':
                    entry['outputs'][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    entry['inputs'].append(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                if bus.group(2) == 'output':
                    entry.setdefault('buses', []).append(bus.group(1))
            # A cell with an output of no function, such as a memory, bounds every cone
            if entry.get('buses') or None in entry['outputs'].values():
                entry['sequential'] = True
            cells[name] = entry
    return cells


def compile_function(function):
    """Turn a Liberty function into a Python expression over a dict v of words."""
    if function in ('0', '1'):
        return None
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', function)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(expression, function, 'eval')


def read_netlist(path):
    """Return (ports {name: direction}, instances {name: (master, {pin: net})})."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{]+)\s*\)', body):
            pins[pin] = net.strip().lstrip('\\')
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*\{(.*?)\}\s*\)', body, re.S):
            bits = [net.strip().lstrip('\\') for net in re.findall(r'\\\S+\s|[^,\s]+', nets)]
            for index, net in enumerate(reversed(bits)):
                pins['%s[%d]' % (pin, index)] = net
        instances[name.lstrip('\\')] = (master, pins)
    return ports, instances


def register_name(instance):
    """Strip the synthesis suffix that names the inferred flop type."""
    return re.sub(r'\$.*$', '', instance)


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                sys.exit('eco cones: no Liberty for %s of %s' % (master, name))
            for pin, net in pins.items():
                if pin in cell['outputs'] or pin.split('[')[0] in cell.get('buses', ()):
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if self.is_boundary(master) and master in library and library[master]['sequential']:
                self.registers[register_name(name)] = name

    def is_boundary(self, master):
        cell = self.library.get(master)
        return cell is None or cell['sequential']

    def data_pins(self, instance):
        master, pins = self.instances[instance]
        cell = self.library.get(master)
        inputs = cell['inputs'] if cell else []
        return {pin: net for pin, net in pins.items() if pin in inputs and pin != 'CLK'}

    def boundary_key(self, net):
        """Name the source of a net that no combinational cell drives."""
        source = self.driver.get(net)
        if source is None:
            return ('port', net)
        instance, pin = source
        master = self.instances[instance][0]
        cell = self.library.get(master)
        if cell is not None and not cell['sequential']:
            function = cell['outputs'].get(pin)
            if function in ('0', '1'):
                return ('constant', function)
            return None
        return ('pin', register_name(instance), pin)

    def simulate(self, values):
        """Evaluate every net from boundary values, in one word of patterns each."""
        memo = {}
        compiled = {}

        def net_value(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                key = self.boundary_key(current)
                if key is not None:
                    if key[0] == 'constant':
                        memo[current] = MASK if key[1] == '1' else 0
                    else:
                        memo[current] = values(key)
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                master, pins = self.instances[instance]
                cell = self.library[master]
                missing = [pins[p] for p in cell['inputs'] if p in pins and pins[p] not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                function = cell['outputs'][pin]
                code = compiled.get(function)
                if code is None:
                    code = compiled[function] = compile_function(function)
                inputs = {p: memo[pins[p]] for p in cell['inputs'] if p in pins}
                memo[current] = eval(code, {}, {'v': inputs}) & MASK
                stack.pop()
            return memo[net]

        return net_value

    def walk(self, nets, stop):
        """Walk back from some nets through combinational cells, to the
        boundary and to nets for which stop() is true, and return the cells
        passed and the nets stopped at."""
        cells = set()
        ends = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary_key(net) is not None or stop(net):
                ends.add(net)
                continue
            instance = self.driver[net][0]
            cells.add(instance)
            master, pins = self.instances[instance]
            for pin in self.library[master]['inputs']:
                if pin in pins:
                    stack.append(pins[pin])
        return cells, ends

    def support(self, net):
        """Return the register outputs and ports that a net depends on."""
        keys = (self.boundary_key(end) for end in self.walk([net], lambda _: False)[1])
        return frozenset(key for key in keys if key[0] != 'constant')

    def cone(self, nets, equal=None):
        """Return the combinational cells behind some nets, up to the boundary
        and up to nets that equal one of the old netlist."""
        equal = equal or {}
        return self.walk(nets, lambda net: net in equal)[0]


def compare(old, new, layout, reusable):
    """Return the registers added, removed and changed, and the new netlist's
    nets that equal a reusable net of the frozen layout."""
    generator = random.Random(SEED)
    draws = {}
    density = [DENSITIES[0]]

    def values(key):
        if key not in draws:
            ones, total = density[0]
            word = MASK
            for _ in range(total.bit_length() - 1):
                word &= generator.getrandbits(WORD_BITS)
            draws[key] = word if ones == 1 else MASK ^ word
        return draws[key]

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = defaultdict(set)
    old_signatures = defaultdict(list)
    new_signatures = defaultdict(list)
    for word_density in DENSITIES:
        density[0] = word_density
        draws.clear()
        old_value = old.simulate(values)
        new_value = new.simulate(values)
        layout_value = layout.simulate(values)
        for net in reusable:
            old_signatures[net].append(layout_value(net))
        for net in new.driver:
            if new.boundary_key(net) is None:
                new_signatures[net].append(new_value(net))
        for register, instance in new.registers.items():
            if register in added:
                continue
            old_pins = old.data_pins(old.registers[register])
            new_pins = new.data_pins(instance)
            if set(old_pins) != set(new_pins):
                sys.exit('eco cones: %s has other pins after the change' % register)
            for pin in new_pins:
                if old_value(old_pins[pin]) != new_value(new_pins[pin]):
                    changed[register].add(pin)

    # Match nets by their values in every pattern, then prove each match
    by_signature = defaultdict(list)
    patterns = WORD_BITS * len(DENSITIES)
    for net in sorted(reusable):
        ones = sum(bin(word).count('1') for word in old_signatures[net])
        if ones < LEAST_EACH or patterns - ones < LEAST_EACH:
            continue
        by_signature[tuple(old_signatures[net])].append(net)
    candidates = {}
    for net, signature in new_signatures.items():
        matches = by_signature.get(tuple(signature))
        if matches:
            candidates[net] = matches
    return added, removed, dict(changed), ProvenEqual(new, layout, candidates)


def same_function(first, first_net, second, second_net, keys):
    """Compare two nets on every value of the register outputs and ports
    that both depend on."""
    keys = sorted(keys)
    count = 1 << len(keys)
    for start in range(0, count, WORD_BITS):
        width = min(WORD_BITS, count - start)
        words = {}
        for index, key in enumerate(keys):
            word = 0
            for bit in range(width):
                if (start + bit) >> index & 1:
                    word |= 1 << bit
            words[key] = word
        mask = (1 << width) - 1
        values = lambda key: words.get(key, 0)
        if first.simulate(values)(first_net) & mask != second.simulate(values)(second_net) & mask:
            return False
    return True


class DiagramFull(Exception):
    """A decision diagram grew past its node limit."""


class Diagrams:
    """Reduced, ordered binary decision diagrams over numbered variables.
    A node is an int: 0 and 1 are the constants, and node n > 1 stands for
    (var, low, high) at index n. Equal functions get the same node."""

    def __init__(self, limit):
        self.limit = limit
        self.nodes = [None, None]
        self.unique = {}
        self.memo = {}

    def variable(self, index):
        return self.node(index, 0, 1)

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise DiagramFull()
            found = self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return found

    def top(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def apply(self, operator, first, second):
        if operator == '&':
            if first == 0 or second == 0:
                return 0
            if first == 1:
                return second
            if second == 1 or first == second:
                return first
        elif operator == '|':
            if first == 1 or second == 1:
                return 1
            if first == 0:
                return second
            if second == 0 or first == second:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        found = self.memo.get(key)
        if found is not None:
            return found
        var = min(self.top(first), self.top(second))
        first_low, first_high = self.nodes[first][1:] if self.top(first) == var else (first, first)
        second_low, second_high = self.nodes[second][1:] if self.top(second) == var else (second, second)
        found = self.node(var, self.apply(operator, first_low, second_low),
                          self.apply(operator, first_high, second_high))
        self.memo[key] = found
        return found


class Function:
    """A node of a Diagrams, with the operators of a compiled Liberty
    function; the ints 0 and MASK stand for the constants."""

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def other(self, value):
        if isinstance(value, Function):
            return value.node
        value &= MASK
        return 1 if value == MASK else 0 if value == 0 else None

    def combine(self, operator, value):
        node = self.other(value)
        if node is None:
            raise ValueError('a decision diagram meets the value %r' % value)
        return Function(self.diagrams, self.diagrams.apply(operator, self.node, node))

    def __and__(self, value):
        return self.combine('&', value)

    def __or__(self, value):
        return self.combine('|', value)

    def __xor__(self, value):
        return self.combine('^', value)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.apply('^', self.node, 1))


def diagram_order(netlist, net, keys):
    """Order the register outputs and ports of a net by how many cells of its
    cone they reach, most first: selects that many terms share stand above
    the data that they select, which keeps XOR trees under muxes small."""
    cells, _ = netlist.walk([net], lambda _: False)
    readers = defaultdict(list)
    for cell in cells:
        master, pins = netlist.instances[cell]
        outputs = [pins[pin] for pin in netlist.library[master]['outputs'] if pin in pins]
        for pin in netlist.library[master]['inputs']:
            if pin in pins:
                readers[pins[pin]].extend(outputs)
    boundary = defaultdict(list)
    for end in netlist.walk([net], lambda _: False)[1]:
        boundary[netlist.boundary_key(end)].append(end)
    reach = {}
    for key in keys:
        seen = set()
        stack = list(boundary.get(key, ()))
        while stack:
            current = stack.pop()
            for output in readers.get(current, ()):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        reach[key] = len(seen)
    return sorted(keys, key=lambda key: (-reach[key], key))


def same_function_diagrams(first, first_net, second, second_net, keys, limit=BDD_NODES):
    """Compare two nets on binary decision diagrams over the register
    outputs and ports that both depend on; None when the diagrams grow past
    the node limit."""
    order = diagram_order(first, first_net, keys)
    diagrams = Diagrams(limit)
    try:
        variables = {key: Function(diagrams, diagrams.variable(index)) for index, key in enumerate(order)}
        first_value = first.simulate(lambda key: variables.get(key, 0))(first_net)
        second_value = second.simulate(lambda key: variables.get(key, 0))(second_net)
    except DiagramFull:
        return None
    return first_value.node == second_value.node


class ProvenEqual:
    """The new netlist's nets that equal a reusable net of the layout, each
    proven on demand: the same value on every value of the register outputs
    and ports that either net depends on, tried in full up to PROVE_KEYS of
    them and on decision diagrams up to BDD_KEYS."""

    def __init__(self, new, layout, candidates):
        self.new = new
        self.layout = layout
        self.candidates = candidates
        self.proven = {}
        # Layout nets whose values matched but which were not proven
        self.refused = 0
        # Nets proven on decision diagrams, above PROVE_KEYS inputs
        self.by_diagrams = 0

    def get(self, net):
        if net not in self.candidates:
            return None
        if net not in self.proven:
            self.proven[net] = None
            own = self.new.support(net)
            for match in self.candidates[net]:
                # Both nets are tried on every value of the register outputs
                # and ports that either depends on, so a dependency that
                # cancels out in one of them does not stop the proof
                keys = own | self.layout.support(match)
                if len(keys) <= BDD_KEYS and self.equal(net, match, keys):
                    self.proven[net] = match
                    break
                self.refused += 1
        return self.proven[net]

    def equal(self, net, match, keys):
        if len(keys) <= PROVE_KEYS:
            return same_function(self.new, net, self.layout, match, keys)
        if same_function_diagrams(self.new, net, self.layout, match, keys):
            self.by_diagrams += 1
            return True
        return False

    def __contains__(self, net):
        return self.get(net) is not None

    def __getitem__(self, net):
        match = self.get(net)
        if match is None:
            raise KeyError(net)
        return match


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='netlist of the frozen design')
    parser.add_argument('--new', required=True, help='netlist of the changed design')
    parser.add_argument('--layout', required=True, help='netlist of the frozen layout, whose nets can be reused')
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of the cells')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--out', required=True, help='Tcl file for the ECO stage')
    parser.add_argument('--report', required=True, help='text report of the change')
    parser.add_argument('--json', help='the same cones as JSON, for the metal-only stage')
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    print('eco cones: reading netlists', flush=True)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    print('eco cones: %d and %d registers' % (len(old.registers), len(new.registers)), flush=True)

    # Nets of the frozen layout that logic drives, whose values are taken
    # from the layout's own netlist, because repairs there may have moved a
    # synthesized net's name onto another function
    layout = Netlist(arguments.layout, library)
    reusable = [net for net in layout.driver if layout.boundary_key(net) is None]
    print('eco cones: %d nets of the layout can be reused' % len(reusable), flush=True)

    added, removed, changed_pins, equal = compare(old, new, layout, reusable)
    changed = sorted(changed_pins)
    if removed:
        sys.exit('eco cones: registers removed by the change: %s' % ' '.join(removed))
    targets = added + changed
    print('eco cones: %d registers added, %d changed' % (len(added), len(changed)), flush=True)

    # Collect the new cones and their boundary
    target_nets = []
    for register in added:
        target_nets.extend(new.data_pins(new.registers[register]).values())
    for register in changed:
        pins = new.data_pins(new.registers[register])
        target_nets.extend(pins[pin] for pin in changed_pins[register])
    cone = new.cone(target_nets, equal)
    proven = sum(1 for match in equal.proven.values() if match is not None)
    print('eco cones: %d nets reused, each proven equal to a net of the layout (%d of them on decision '
          'diagrams); %d layout nets of equal values refused, on other inputs or unproven'
          % (proven, equal.by_diagrams, equal.refused), flush=True)
    old_targets = []
    for register in changed:
        pins = old.data_pins(old.registers[register])
        old_targets.extend(pins[pin] for pin in changed_pins[register])
    old_cone = old.cone(old_targets)
    old_shared = set()
    for register, instance in old.registers.items():
        pins = old.data_pins(instance)
        kept = [net for pin, net in pins.items() if pin not in changed_pins.get(register, ())]
        old_shared |= old.cone(kept)
    old_exclusive = old_cone - old_shared

    nets = {}
    boundary = {}

    def net_name(net):
        if net in nets:
            return nets[net]
        if net in equal and new.boundary_key(net) is None:
            boundary[net] = ('net', equal[net])
            nets[net] = net
            return net
        key = new.boundary_key(net)
        if key is not None and not (key[0] == 'pin' and key[1] in added):
            boundary[net] = key
            nets[net] = net
            return net
        nets[net] = net if key is not None else '%s_net_%d' % (arguments.prefix, len(nets))
        return nets[net]

    # Name every net of the new cones once, in the order of the Tcl file
    # A new register is clocked like a frozen register that shares its clock
    # net in the changed netlist, its sibling, whose branch the layout's ECO
    # stages find by name.
    clock_loads = defaultdict(list)
    for register, instance in new.registers.items():
        clock = new.instances[instance][1].get('CLK')
        if clock is not None and register not in added:
            clock_loads[clock].append(register)
    new_registers = []
    for register in added:
        instance = new.registers[register]
        master, pins = new.instances[instance]
        siblings = sorted(clock_loads.get(pins.get('CLK'), []))
        if not siblings:
            sys.exit('eco cones: new register %s shares its clock net %s with no frozen register'
                     % (register, pins.get('CLK')))
        connections = {pin: net_name(net) for pin, net in sorted(pins.items()) if pin != 'CLK'}
        new_registers.append({'name': instance, 'master': master, 'pins': connections, 'clock': pins.get('CLK'),
                              'sibling': siblings[0]})
    changed_registers = []
    for register in changed:
        pins = new.data_pins(new.registers[register])
        connections = {pin: net_name(pins[pin]) for pin in sorted(changed_pins[register])}
        changed_registers.append({'name': register, 'pins': connections})
    cells = []
    for index, instance in enumerate(sorted(cone)):
        master, pins = new.instances[instance]
        connections = {pin: net_name(net) for pin, net in sorted(pins.items())}
        cells.append({'name': '%s_%d' % (arguments.prefix, index), 'master': master, 'pins': connections})

    def pin_words(pins):
        return ' '.join('%s %s' % (pin, tcl_word(net)) for pin, net in pins.items())

    lines = ['# generated by flow/eco_cones.py from the frozen and the changed netlist']
    lines.append('set eco_new_registers {')
    for entry in new_registers:
        lines.append('    {%s %s {%s} %s}' % (tcl_word(entry['name']), entry['master'], pin_words(entry['pins']),
                                           tcl_word(entry['sibling'])))
    lines.append('}')
    lines.append('set eco_changed_registers {')
    for entry in changed_registers:
        lines.append('    {%s {%s}}' % (tcl_word(entry['name']), pin_words(entry['pins'])))
    lines.append('}')
    lines.append('set eco_cells {')
    for entry in cells:
        lines.append('    {%s %s {%s}}' % (entry['name'], entry['master'], pin_words(entry['pins'])))
    lines.append('}')
    lines.append('set eco_boundary {')
    for net, key in sorted(boundary.items()):
        lines.append('    {%s %s}' % (tcl_word(net), ' '.join(tcl_word(part) for part in key)))
    lines.append('}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    if arguments.json:
        cones = {'new_registers': new_registers, 'changed_registers': changed_registers, 'cells': cells,
                 'boundary': {net: list(key) for net, key in sorted(boundary.items())}}
        with open(arguments.json, 'w') as handle:
            json.dump(cones, handle, indent=1)
            handle.write('\n')

    masters = defaultdict(int)
    for instance in cone:
        masters[new.instances[instance][0]] += 1
    report = [
        'registers added      %d' % len(added),
        'registers changed    %d' % len(changed),
        'cone cells           %d' % len(cone),
        'boundary nets        %d' % len(boundary),
        'reused old nets      %d' % sum(1 for key in boundary.values() if key[0] == 'net'),
        'old cone cells       %d' % len(old_cone),
        'old exclusive cells  %d' % len(old_exclusive),
        '',
        'added: ' + ' '.join(added),
        'changed: ' + ' '.join(changed),
        '',
        'cone masters: ' + ' '.join('%s %d' % item for item in sorted(masters.items())),
    ]
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:6]), flush=True)


if __name__ == '__main__':
    main()
