#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py: netlist patch from the resynthesized RTL
# =============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text, or None if opaque
        self.state = None        # (first, second, next_state) of an ff group
        self.opaque = False      # latch or state table


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = None
        cell_depth = pin_depth = None
        pin = direction = function = None
        depth = 0
        ff_next = False
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin, direction, function = match.group(1), None, None
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        direction = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and depth == pin_depth + 1:
                        function = match.group(1)
                else:
                    match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', stripped)
                    if match:
                        cell.state = [match.group(1), match.group(2), None]
                        ff_next = True
                    if re.match(r'(latch|statetable)\s*\(', stripped):
                        cell.opaque = True
                    match = re.match(r'next_state\s*:\s*"([^"]*)"', stripped)
                    if match and ff_next:
                        cell.state[2] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                if direction == 'input':
                    cell.inputs.append(pin)
                elif direction == 'output':
                    cell.outputs[pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell.name, cell)
                cell = None
                ff_next = False
    return cells


def compile_function(text):
    """Liberty boolean function to a Python expression over pin values."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^\']|[01]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M^%s)' % primary()
        if token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError('unbalanced function: ' + text)
        elif token == '1':
            value = 'M'
        elif token == '0':
            value = '0'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(M^%s)' % value
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = '(%s^%s)' % (value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ('*', '&') or (peek() not in (None, ')', '+', '|')):
            if peek() in ('*', '&'):
                take()
            value = '(%s&%s)' % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value = '(%s|%s)' % (value, conjunction())
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError('unparsed function: ' + text)
    return eval('lambda v, M: ' + expression)


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;\[\]{}:]")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}      # name -> (cell, {pin: net})


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def net_ref():
        nonlocal position
        token = tokens[position]
        position += 1
        if re.match(r"\d+'", token):
            return ["1'b1" if token.endswith('1') else "1'b0"]
        if token == '{':
            nets = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                nets.extend(net_ref())
            position += 1
            return nets
        name = name_of(token)
        if tokens[position] == '[':
            index = tokens[position + 1]
            position += 3
            name = '%s[%s]' % (name, index)
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'wire'):
            position += 1
            width = None
            if tokens[position] == '[':
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = name_of(tokens[position])
                    bits = [name] if width is None else \
                        ['%s[%d]' % (name, bit) for bit in range(min(width), max(width) + 1)]
                    if token == 'input':
                        netlist.inputs.extend(bits)
                    elif token == 'output':
                        netlist.outputs.extend(bits)
                position += 1
            position += 1
        elif token == 'endmodule':
            position += 1
        else:
            cell = token
            instance = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ')':
                    nets = []
                else:
                    nets = net_ref()
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins['%s[%d]' % (pin, bit)] = net
            position += 2
            netlist.instances[instance] = (cell, pins)
    return netlist


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def pattern(key, seed):
    """Random bits for one free variable, at four densities."""
    generator = random.Random('%d:%s' % (seed, key))
    quarter = WIDTH // 4
    words = [generator.getrandbits(quarter) for _ in range(9)]
    half = words[0]
    low = words[1] & words[2] & words[3]
    high = words[4] | words[5] | words[6]
    mixed = words[7] & words[8] if generator.random() < 0.5 else words[7] | words[8]
    return half | (low << quarter) | (high << 2 * quarter) | (mixed << 3 * quarter)


class Simulation:
    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.drivers = {}
        self.loads = defaultdict(list)
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.functions = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    raise SystemExit('eco_netlist: no Liberty cell %s (%s)' % (cell_name, name))
                continue
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if base in cell.outputs or pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.values[port] = pattern('port:' + port, seed)

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            text = self.cells[cell_name].outputs[pin]
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    def register_values(self, name, cell, state=None):
        """Values of a flop's two state variables for its register name."""
        if state is None:
            state = pattern('reg:' + name, self.seed)
        first, second, next_state = cell.state
        # the polarity of the first variable against D, with scan off
        probe = compile_function(next_state)
        sample = {pin: 0 for pin in cell.inputs}
        sample['D'] = 1
        positive = probe(sample, 1) & 1
        value = state if positive else MASK ^ state
        return {first: value, second: MASK ^ value}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = pattern('net:' + current, self.seed)
                stack.pop()
                continue
            name, pin = driver
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if cell.state is not None:
                state = self.register_values(name, cell)
                for out_pin, text in cell.outputs.items():
                    if out_pin in pins and text:
                        self.values[pins[out_pin]] = compile_function(text)(state, MASK)
                stack.pop()
                continue
            function = self.function(cell_name, pin) if pin in cell.outputs else None
            if cell.opaque or function is None:
                self.values[current] = pattern('out:%s/%s' % (name, pin), self.seed)
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit('eco_netlist: combinational loop at %s' % current)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                      for input_pin in cell.inputs}
            self.values[current] = function(inputs, MASK) & MASK
            stack.pop()
        return self.values[net]


def supports(simulation):
    """Leaf set of every driven net: registers, input ports, opaque outputs."""
    netlist, cells = simulation.netlist, simulation.cells
    result = {port: frozenset(['port:' + port]) for port in netlist.inputs}
    for net in simulation.drivers:
        if net in result:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            driver = simulation.drivers.get(current)
            if driver is None:
                result[current] = frozenset(['net:' + current])
                stack.pop()
                continue
            name, pin = driver
            cell_name, pins = netlist.instances[name]
            cell = cells[cell_name]
            if cell.state is not None:
                result[current] = frozenset(['reg:' + name])
                stack.pop()
                continue
            if cell.opaque or not cell.outputs.get(pin):
                result[current] = frozenset(['out:%s/%s' % (name, pin)])
                stack.pop()
                continue
            inputs = [pins[input_pin] for input_pin in cell.inputs if input_pin in pins]
            missing = [input_net for input_net in inputs
                       if input_net not in result and input_net not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            leaves = set()
            for input_net in inputs:
                leaves |= result.get(input_net, frozenset())
            result[current] = frozenset(leaves)
            stack.pop()
    return result


# AND and OR cells for a resubstitution of two to five divisors
AND_CELLS = {2: 'AND2x2_ASAP7_75t_R', 3: 'AND3x1_ASAP7_75t_R', 4: 'AND4x1_ASAP7_75t_R',
             5: 'AND5x1_ASAP7_75t_R'}
OR_CELLS = {2: 'OR2x2_ASAP7_75t_R', 3: 'OR3x1_ASAP7_75t_R', 4: 'OR4x1_ASAP7_75t_R',
            5: 'OR5x1_ASAP7_75t_R'}
INPUT_PINS = ['A', 'B', 'C', 'D', 'E']


def popcount(value):
    return bin(value).count('1')


def resubstitute(on, off, divisors, depth=2, width=4):
    """A tree of AND and OR gates over routed nets that is 1 on every pattern
    of `on` and 0 on every pattern of `off`; other patterns are free. The
    result is a routed net's name, or (kind, [subtrees])."""
    for net, value in divisors:
        if value & on == on and value & off == 0:
            return net
    if depth == 0:
        return None
    best = None
    for kind in ('and', 'or'):
        # an AND gate: every input is 1 where the result is 1, and the inputs'
        # zeros cover the result's zeros; an OR gate is the dual
        if kind == 'and':
            usable = [(net, MASK ^ value) for net, value in divisors if value & on == on]
            left = off
        else:
            usable = [(net, value) for net, value in divisors if value & off == 0]
            left = on
        chosen = []
        while left and len(chosen) < width:
            net, cover = max(usable, key=lambda item: popcount(item[1] & left), default=(None, 0))
            if net is None or cover & left == 0:
                break
            chosen.append(net)
            left &= ~cover
        if left:
            if kind == 'and':
                rest = resubstitute(on, left, divisors, depth - 1, width)
            else:
                rest = resubstitute(left, off, divisors, depth - 1, width)
            if rest is None:
                continue
            chosen.append(rest)
        if len(chosen) < 2:
            continue
        tree = (kind, chosen)
        if best is None or size(tree) < size(best):
            best = tree
    return best


def size(tree):
    if isinstance(tree, str):
        return 0
    return 1 + sum(size(branch) for branch in tree[1])


def cofactor(simulation, support, net, forced, memo):
    """Value of a net with some leaves forced to constants."""
    if net in memo:
        return memo[net]
    leaves = support.get(net)
    if leaves is None or not (leaves & forced.keys()):
        memo[net] = simulation.value(net)
        return memo[net]
    name, pin = simulation.drivers[net]
    cell_name, pins = simulation.netlist.instances[name]
    cell = simulation.cells[cell_name]
    if cell.state is not None:
        state = simulation.register_values(name, cell, forced['reg:' + name])
        value = compile_function(cell.outputs[pin])(state, MASK)
    else:
        inputs = {input_pin: cofactor(simulation, support, pins[input_pin], forced, memo)
                  if input_pin in pins else 0 for input_pin in cell.inputs}
        value = simulation.function(cell_name, pin)(inputs, MASK) & MASK
    memo[net] = value
    return value


def informative(value):
    ones = bin(value).count('1')
    return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def tcl_name(name):
    return '{%s}' % name


# Both netlists are simulated on the same random patterns, with every
# register, input port and macro output a free variable that has the same
# name in both. A new net takes a routed net of equal patterns, else a small
# tree of gates over routed nets of the same leaves, else a copy of its own
# gate. Equal patterns are no proof: the equivalence check of the patched
# layout against the resynthesized netlist is.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed design')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--registers', required=True, help='file of changed registers')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--flop-map', default=r'DFFHQNx(\d+)_ASAP7_75t_(\w+)=SDFHx\1_ASAP7_75t_\2')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--resubstitute', action='store_true',
                        help='build nets as gates over routed nets of the same leaves where one serves')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    routed = read_verilog(args.routed)
    new = read_verilog(args.new)
    old_sim = Simulation(routed, cells, args.seed)
    new_sim = Simulation(new, cells, args.seed)

    # each line: a register, and for a new one the register whose clock it takes
    registers = []
    with open(args.registers) as handle:
        for line in handle:
            fields = line.split('#')[0].split()
            if fields:
                registers.append((fields[0], fields[1] if len(fields) > 1 else None))

    # routed nets by their patterns, both polarities
    by_value = defaultdict(list)
    for net in sorted(set(old_sim.drivers) | set(routed.inputs)):
        value = old_sim.value(net)
        if informative(value):
            by_value[value].append(net)

    report = []
    edits = []
    copies = {}           # new net -> routed reference
    counter = [0]

    # A net that depends on a new register has no routed twin, whatever the
    # patterns say: the change can hinge on inputs that random patterns
    # seldom set, such as sixteen address bits at zero.
    tainted = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            driver = new_sim.drivers.get(current)
            if driver is None:
                tainted[current] = False
                stack.pop()
                continue
            name, _ = driver
            cell_name, pins = new.instances[name]
            cell = cells[cell_name]
            if cell.state is not None or cell.opaque:
                tainted[current] = cell.state is not None and name not in routed.instances
                stack.pop()
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            missing = [input_net for input_net in inputs if input_net not in tainted]
            if missing:
                stack.extend(missing)
                continue
            tainted[current] = any(tainted[input_net] for input_net in inputs)
            stack.pop()
        return tainted[net]

    def reference(net):
        """A routed net that carries this new net, built where needed."""
        if net in copies:
            return copies[net]
        value = new_sim.value(net)
        if net in ("1'b0", "1'b1"):
            copies[net] = ('const', net)
            return copies[net]
        if informative(value) and value in by_value and not depends_on_new(net):
            copies[net] = ('routed', by_value[value])
            return copies[net]

        # A gate over routed nets of the same leaves, where one serves: the
        # top stages of a compare that the two syntheses split differently.
        if args.resubstitute and informative(value) and not depends_on_new(net) and net in new_support:
            leaves = new_support[net]
            divisors = [(nets[0], other) for other, nets in by_value.items()
                        if old_support.get(nets[0], leaves | {'x'}) <= leaves]
            divisors += cofactor_divisors(leaves, {other for _, other in divisors})
            found = resubstitute(value, MASK ^ value, divisors, depth=3)
            if isinstance(found, str) and found in cofactored:
                copies[net] = build_cofactor(*cofactored[found], {})
                return copies[net]
            if found is not None and not isinstance(found, str) and size(found) <= 5:
                copies[net] = ('new', build_tree(found, name_of_value))
                return copies[net]

        driver = new_sim.drivers.get(net)
        if driver is None:
            raise SystemExit('eco_netlist: new net %s has no driver and no routed twin' % net)
        name, pin = driver
        cell_name, pins = new.instances[name]
        cell = cells[cell_name]
        if cell.state is not None and name in added_registers:
            copies[net] = ('new', added_registers[name])
            return copies[net]
        if cell.state is not None or cell.opaque:
            raise SystemExit('eco_netlist: new net %s comes from register %s, which the '
                             'routed design lacks; list it as changed' % (net, name))
        counter[0] += 1
        instance = 'eco_cell_%d' % counter[0]
        output = 'eco_net_%d' % counter[0]
        copies[net] = ('new', output)
        inputs = [(input_pin, reference(pins[input_pin])) for input_pin in cell.inputs if input_pin in pins]
        edits.append(('cell', instance, cell_name, pin, output, inputs, name))
        return copies[net]

    # Routed nets with a few register leaves held constant, such as a window's
    # compare merged with its permission bits: with the permission forced on,
    # the merged net is the bare compare. Each is a divisor named 'cofactor#N'.
    cofactored = {}

    def cofactor_divisors(leaves, known, most=7):
        found = []
        seen = set(known)
        for net, support in old_support.items():
            if not (support & leaves) or net not in old_sim.drivers:
                continue
            extra = support - leaves
            if not extra or len(extra) > most or any(not key.startswith('reg:') for key in extra):
                continue
            extra = sorted(extra)
            for assignment in range(1 << len(extra)):
                forced = {key: MASK if assignment >> bit & 1 else 0 for bit, key in enumerate(extra)}
                value = cofactor(old_sim, old_support, net, forced, {})
                if not informative(value) or value in seen:
                    continue
                seen.add(value)
                key = 'cofactor#%d' % len(cofactored)
                cofactored[key] = (net, forced)
                found.append((key, value))
        return found

    def build_cofactor(net, forced, memo):
        """Copies of the gates between the forced leaves and a routed net."""
        if net in memo:
            return memo[net]
        support = old_support.get(net, frozenset())
        if not (support & forced.keys()):
            memo[net] = ('routed', [net])
            return memo[net]
        value = cofactor(old_sim, old_support, net, forced, {})
        if value == 0 or value == MASK:
            memo[net] = ('const', "1'b1" if value else "1'b0")
            return memo[net]
        name, pin = old_sim.drivers[net]
        cell_name, pins = routed.instances[name]
        cell = cells[cell_name]
        if cell.state is not None:
            raise SystemExit('eco_netlist: forced register %s is not constant' % name)
        inputs = [(input_pin, build_cofactor(pins[input_pin], forced, memo))
                  for input_pin in cell.inputs if input_pin in pins]
        counter[0] += 1
        instance = 'eco_cell_%d' % counter[0]
        output = 'eco_net_%d' % counter[0]
        edits.append(('cell', instance, cell_name, pin, output, inputs, 'cofactor of ' + name))
        resubstituted[0] += 1
        memo[net] = ('new', output)
        return memo[net]

    def build_tree(tree, names):
        """Cells for a resubstitution tree; returns the output net."""
        kind, branches = tree
        inputs = []
        for index, branch in enumerate(branches):
            if isinstance(branch, str) and branch in cofactored:
                net, forced = cofactored[branch]
                reference_of = build_cofactor(net, forced, {})
            elif isinstance(branch, str):
                reference_of = ('routed', names[branch])
            else:
                reference_of = ('new', build_tree(branch, names))
            inputs.append((INPUT_PINS[index], reference_of))
        counter[0] += 1
        instance = 'eco_cell_%d' % counter[0]
        output = 'eco_net_%d' % counter[0]
        table = AND_CELLS if kind == 'and' else OR_CELLS
        edits.append(('cell', instance, table[len(inputs)], 'Y', output, inputs,
                      '%s of %d routed nets' % (kind, len(inputs))))
        resubstituted[0] += 1
        return output

    old_support = supports(old_sim)
    new_support = supports(new_sim)
    resubstituted = [0]
    name_of_value = {nets[0]: nets for nets in by_value.values()}

    # output nets of the new registers
    added_registers = {}
    for register, _ in registers:
        if register not in routed.instances:
            added_registers[register] = 'eco_net_q%d' % (len(added_registers) + 1)

    flop_from, flop_to = args.flop_map.split('=')
    for register, neighbour in registers:
        present = register in routed.instances
        cell_name, pins = new.instances[register]
        data = pins['D']
        new_value = new_sim.value(data)
        if present:
            old_value = old_sim.value(routed.instances[register][1]['D'])
            state = 'changed' if old_value != new_value else 'changed (equal on the random patterns)'
        else:
            state = 'new'
        source = reference(data)
        if present:
            edits.append(('data', register, source))
        else:
            master = re.sub(flop_from, flop_to, cell_name)
            if neighbour not in routed.instances:
                raise SystemExit('eco_netlist: new register %s needs a routed neighbour' % register)
            output_pin = [pin for pin in cells[cell_name].outputs if pin in pins][0]
            edits.append(('register', register, master, source, output_pin,
                          added_registers[register], neighbour))
        report.append('register %-44s %s' % (register, state))

    # routed nets that the new cells take from the routed design
    taken = set()
    for edit in edits:
        references = [ref for _, ref in edit[5]] if edit[0] == 'cell' else [edit[2] if edit[0] == 'data' else edit[3]]
        taken.update(tuple(ref[1]) for ref in references if ref[0] == 'routed')
    taken = sorted(taken)
    added = sum(1 for edit in edits if edit[0] == 'cell')
    report.append('cells copied            %d' % (added - resubstituted[0]))
    report.append('gates over routed nets  %d' % resubstituted[0])
    report.append('routed nets taken       %d' % len(taken))

    with open(args.tcl, 'w') as out:
        out.write('# Generated by scripts/eco_netlist.py; do not edit.\n')
        out.write('# routed: %s\n# new:    %s\n\n' % (args.routed, args.new))
        candidates = sorted({net for group in taken for net in group})
        out.write('eco_candidates {%s}\n' % ' '.join(tcl_name(net) for net in candidates))
        for edit in edits:
            if edit[0] == 'cell':
                _, instance, cell_name, pin, output, inputs, origin = edit
                connections = ' '.join('%s %s' % (input_pin, format_ref(ref)) for input_pin, ref in inputs)
                out.write('eco_cell %s %s %s %s {%s}\n' % (instance, cell_name, pin, output, connections))
            elif edit[0] == 'data':
                _, register, ref = edit
                out.write('eco_data %s %s\n' % (tcl_name(register), format_ref(ref)))
            else:
                _, register, master, ref, output_pin, output, neighbour = edit
                out.write('eco_register %s %s %s %s %s %s\n' % (
                    tcl_name(register), master, format_ref(ref), output_pin, output, tcl_name(neighbour)))
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))


def format_ref(ref):
    kind, value = ref
    if kind == 'routed':
        return '{routed {%s}}' % ' '.join(tcl_name(net) for net in value)
    if kind == 'const':
        return '{constant %s}' % ('1' if value.endswith('1') else '0')
    return '{new %s}' % value


if __name__ == '__main__':
    sys.exit(main())
