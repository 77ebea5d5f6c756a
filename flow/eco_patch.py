#!/usr/bin/env python3
"""Functional patch from one synthesized netlist to another, as Tcl for the layout's ECO.

usage: eco_patch.py OLD.v NEW.v LIBERTY_DIR OUT.tcl OUT.rpt SCOPE
"""

import gzip
import glob
import os
import random
import re
import sys

from pysat.solvers import Solver

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# liberty functions

def read_functions(lib_dir, masters):
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(os.path.join(lib_dir, '*_SS_*.lib*'))):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = match.group(1)
            if name not in masters or name in functions:
                continue
            end = text.find('\n  cell (', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r'\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]', body):
                sequential.add(name)
            pins = {}
            chunks = re.split(r'\n\s*\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)
            for pin_name, pin_body in zip(chunks[1::2], chunks[2::2]):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin_name] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[name] = pins
    missing = set(masters) - set(functions)
    return functions, sequential, missing


def compile_function(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)
    if text.strip() in ('0', '1'):
        return lambda v, c=int(text): MASK if c else 0
    code = compile(text, expression, 'eval')
    return lambda v, code=code: eval(code) & MASK


def parse_function(expression):
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()01]', expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() == '+':
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() == '*' or (peek() not in (None, '+', '^', ')')):
            if peek() == '*':
                take()
            node = ('and', node, parse_not())
        return node

    def parse_not():
        if peek() == '!':
            take()
            return ('not', parse_not())
        token = take()
        if token == '(':
            node = parse_or()
            take()
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    return parse_or()


class Cnf:
    def __init__(self):
        self.solver = Solver(name='cadical153')
        self.count = 0
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.trees = {}

    def fresh(self):
        self.count += 1
        return self.count

    def node(self, tree, inputs):
        kind = tree[0]
        if kind == 'pin':
            return inputs[tree[1]]
        if kind == 'const':
            return self.true if tree[1] else -self.true
        if kind == 'not':
            return -self.node(tree[1], inputs)
        a = self.node(tree[1], inputs)
        b = self.node(tree[2], inputs)
        out = self.fresh()
        add = self.solver.add_clause
        if kind == 'and':
            add([-out, a]); add([-out, b]); add([out, -a, -b])
        elif kind == 'or':
            add([out, -a]); add([out, -b]); add([-out, a, b])
        else:
            add([-out, a, b]); add([-out, -a, -b]); add([out, -a, b]); add([out, a, -b])
        return out

    def gate(self, master, pin, expression, inputs):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(expression)
        return self.node(self.trees[key], inputs)

    calls = 0

    def equal(self, a, b):
        Cnf.calls += 1
        # an undecided call counts as different, which only makes the patch larger
        if a == b:
            return True
        for assumptions in ([a, -b], [-a, b]):
            self.solver.conf_budget(20000)
            if self.solver.solve_limited(assumptions=assumptions) is not False:
                return False
        return True


# netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        for statement in self.statements(body):
            head = re.match(r'(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            if head:
                kind = head.group(1)
                names = [n.strip() for n in head.group(5).split(',')]
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        step = -1 if high >= low else 1
                        bits = ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if kind == 'input':
                        self.inputs += bits
                    elif kind == 'output':
                        self.outputs += bits
                continue
            cell = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not cell:
                raise SystemExit('eco_patch: unread statement: ' + statement[:80])
            master, name, connections = cell.groups()
            name = name.lstrip('\\')
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)', connections):
                value = value.strip()
                if value.startswith('{'):
                    nets = [self.net(n) for n in value[1:-1].split(',')]
                    for index, net in enumerate(reversed(nets)):
                        pins['%s[%d]' % (pin, index)] = net
                elif value:
                    pins[pin] = self.net(value)
            # fill, tap and decap cells have no signal pins
            if pins:
                self.cells[name] = (master, pins)

    @staticmethod
    def statements(body):
        current = []
        for token in re.split(r'(;)', body):
            if token == ';':
                statement = ''.join(current).strip()
                if statement:
                    yield statement
                current = []
            else:
                current.append(token)

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith('\\'):
            return text[1:].strip()
        return text.replace(' ', '')


class Design:
    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.sinks = {}
        self.gates = {}
        self.state = {}
        for name, (master, pins) in netlist.cells.items():
            library = functions.get(master)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                direction = library[base][0] if library and base in library else None
                if library is None:
                    direction = 'output' if ('out' in base or base in ('QN', 'Q', 'GCLK')) else 'input'
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
            if library is None or master in sequential:
                self.state[name] = master
            else:
                self.gates[name] = master

    def endpoints(self):
        points = {}
        for name in self.state:
            master, pins = self.netlist.cells[name]
            library = self.functions.get(master)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                direction = library[base][0] if library and base in library else None
                if library is None:
                    direction = 'output' if ('out' in base or base in ('QN', 'Q', 'GCLK')) else 'input'
                if direction != 'output' and base not in ('CLK', 'clk', 'rclk', 'wclk'):
                    points[(name, pin)] = net
        for port in self.netlist.outputs:
            points[('port', port)] = port
        return points

    def simulate(self, variables):
        value = {'1\'b0': 0, '1\'b1': MASK, '1\'h0': 0, '1\'h1': MASK}
        for port in self.netlist.inputs:
            value[port] = variables(('port', port))
        for name in self.state:
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    value[net] = variables((name, pin))
        order = self.order()
        for name in order:
            master, pins = self.netlist.cells[name]
            inputs = {}
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin):
                    inputs[pin] = value[net]
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    value[net] = self.evaluate(master, pin, inputs)
        return value

    def encode(self, cnf, variables):
        literal = {"1'b0": -cnf.true, "1'b1": cnf.true, "1'h0": -cnf.true, "1'h1": cnf.true}
        for port in self.netlist.inputs:
            literal[port] = variables(('port', port))
        for name in self.state:
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    literal[net] = variables((name, pin))
        for name in self.order():
            master, pins = self.netlist.cells[name]
            inputs = {pin: literal[net] for pin, net in pins.items() if self.driver.get(net) != (name, pin)}
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    literal[net] = cnf.gate(master, pin, self.functions[master][pin][1], inputs)
        return literal

    def hashes(self, variables):
        value = {}
        for port in self.netlist.inputs:
            value[port] = ('port', port)
        for name in self.state:
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    value[net] = (name, pin)
        for name in self.order():
            master, pins = self.netlist.cells[name]
            function = re.sub(r'x\d+(p\d+)?_ASAP7_75t_\w+$', '', master)
            inputs = tuple(sorted((pin, value.get(net, net)) for pin, net in pins.items()
                                  if self.driver.get(net) != (name, pin)))
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin):
                    continue
                if function.startswith('BUF'):
                    value[net] = inputs[0][1]
                elif function.startswith('INV'):
                    inner = inputs[0][1]
                    value[net] = inner[1] if isinstance(inner, tuple) and inner[0] == 'not' else ('not', inner)
                else:
                    value[net] = hash((function, pin, inputs))
        return value

    compiled = {}

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin][1])
        return self.compiled[key](inputs)

    def order(self):
        done = set()
        order = []
        for start in self.gates:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    if name not in done:
                        done.add(name)
                        order.append(name)
                    continue
                if name in done:
                    continue
                stack.append((name, True))
                for pin, net in self.netlist.cells[name][1].items():
                    driver = self.driver.get(net)
                    if driver and driver[0] in self.gates and driver[0] not in done and driver != (name, pin):
                        stack.append((driver[0], False))
        return order


def main():
    old_path, new_path, lib_dir, tcl_path, report_path = sys.argv[1:6]
    # registers outside the changed modules keep their function by the RTL diff,
    # and the proofs of the routed netlist check that
    scope = sys.argv[6].split(',') if len(sys.argv) > 6 else ['']
    old_netlist = Netlist(old_path)
    new_netlist = Netlist(new_path)
    masters = {m for m, _ in old_netlist.cells.values()} | {m for m, _ in new_netlist.cells.values()}
    functions, sequential, missing = read_functions(lib_dir, masters)
    macros = {m for m in missing if m.startswith('fakeregfile')}
    if missing - macros:
        raise SystemExit('eco_patch: no Liberty function for ' + ' '.join(sorted(missing - macros)))
    old = Design(old_netlist, functions, sequential)
    new = Design(new_netlist, functions, sequential)

    # shared random variables for ports and state outputs, matched by name
    seed = random.Random(20261220)
    table = {}

    # each 64-bit slice of a variable gets its own bias, so that rare
    # conditions such as one address or a carry over many bits also occur
    def variables(key):
        if key not in table:
            value = 0
            for _ in range(WIDTH // 64):
                depth = seed.choice((1, 1, 2, 3, 5, 7))
                word = seed.getrandbits(64)
                for _ in range(depth - 1):
                    word &= seed.getrandbits(64)
                if seed.random() < 0.5:
                    word ^= (1 << 64) - 1
                value = (value << 64) | word
            table[key] = value
        return table[key]

    old_value = old.simulate(variables)
    new_value = new.simulate(variables)
    by_signature = {}
    for net, signature in old_value.items():
        if net in old.driver or net in old_netlist.inputs:
            by_signature.setdefault(signature, []).append(net)

    # equal signatures are proved by SAT before they count
    cnf = Cnf()
    literals = {}

    def literal(key):
        if key not in literals:
            literals[key] = cnf.fresh()
        return literals[key]

    old_literal = old.encode(cnf, literal)
    new_literal = new.encode(cnf, literal)

    old_hash = old.hashes(literal)
    new_hash = new.hashes(literal)

    def same(old_net, new_net):
        if old_value[old_net] != new_value[new_net]:
            return False
        if old_hash.get(old_net, old_net) == new_hash.get(new_net, new_net):
            return True
        return cnf.equal(old_literal[old_net], new_literal[new_net])

    print('eco_patch: encoded', file=sys.stderr, flush=True)
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for key, net in sorted(new_points.items()):
        if not any(key[0].startswith(prefix) for prefix in scope):
            continue
        if key not in old_points:
            changed.append(key)
        elif not same(old_points[key], net):
            changed.append(key)
    print('eco_patch: endpoints compared, %d SAT calls' % Cnf.calls, file=sys.stderr, flush=True)
    dropped = sorted(k for k in old_points if k not in new_points and k[0] not in new_netlist.cells)

    # gates that feed changed endpoints only may be rewired in place
    exclusive = set()
    changed_sinks = {k for k in changed if k in old_points}
    frontier = [old_points[k] for k in changed_sinks]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = old.driver.get(net)
        if not driver or driver[0] not in old.gates:
            continue
        sinks = old.sinks.get(net, [])
        if all(s in changed_sinks or s[0] in exclusive for s in sinks) and net not in old_netlist.outputs:
            exclusive.add(driver[0])
            for pin, input_net in old_netlist.cells[driver[0]][1].items():
                if (driver[0], pin) != old.driver.get(input_net):
                    changed_sinks.add((driver[0], pin))
                    frontier.append(input_net)

    added = {}
    new_nets = {}
    rewired = []
    new_state = [k[0] for k in changed if k[0] in new.state and k[0] not in old.state]

    equivalents = {}

    def equivalent(net):
        # an OLD net equal to a net of NEW, or None
        if net in equivalents:
            return equivalents[net]
        signature = new_value[net]
        found = None
        candidates = by_signature.get(signature, [])
        if signature in (0, MASK):
            candidates = [c for c in candidates if old_hash.get(c, c) == new_hash.get(net, net)]
        candidates = sorted(candidates, key=lambda c: old_hash.get(c, c) != new_hash.get(net, net))[:4]
        for old_net in candidates:
            if same(old_net, net):
                found = old_net
                break
        equivalents[net] = found
        return found

    def build(net):
        # a net of NEW, as a reference in the patched OLD
        if net in new_netlist.inputs:
            return ('port', net)
        driver = new.driver[net]
        if driver[0] in new_state:
            return ('new', driver[0], driver[1])
        old_net = equivalent(net)
        if old_net is not None:
            if old_net in old_netlist.inputs:
                return ('port', old_net)
            return ('old',) + old.driver[old_net]
        if net in new_nets:
            return new_nets[net]
        name, pin = driver
        if name not in new.gates:
            raise SystemExit('eco_patch: state output %s/%s has no match in the old netlist' % driver)
        cell = 'c0_' + re.sub(r'\W', '_', name).strip('_')
        reference = ('new', cell, pin)
        new_nets[net] = reference
        master, pins = new_netlist.cells[name]
        connections = {}
        for input_pin, input_net in pins.items():
            if (name, input_pin) != new.driver.get(input_net):
                connections[input_pin] = build(input_net)
        added[cell] = (master, connections)
        return reference

    def rectify(sink, old_net, new_net):
        if same(old_net, new_net):
            return
        old_driver = old.driver.get(old_net)
        new_driver = new.driver.get(new_net)
        if (old_driver and new_driver and old_driver[0] in exclusive and new_driver[0] in new.gates
                and old_netlist.cells[old_driver[0]][0].split('_')[0] == new_netlist.cells[new_driver[0]][0].split('_')[0]
                and old_driver[1] == new_driver[1]):
            old_pins = {p: n for p, n in old_netlist.cells[old_driver[0]][1].items() if (old_driver[0], p) != old.driver.get(n)}
            new_pins = {p: n for p, n in new_netlist.cells[new_driver[0]][1].items() if (new_driver[0], p) != new.driver.get(n)}
            if set(old_pins) == set(new_pins):
                for pin in sorted(old_pins):
                    rectify((old_driver[0], pin), old_pins[pin], new_pins[pin])
                return
        rewired.append((sink, build(new_net)))

    # A changed endpoint is first tried as OLD's cone with one net replaced by
    # a new net whose inputs OLD already has, as a gated event or an extra
    # select would be. Only where that fails is NEW's cone copied.
    def cone(design, net):
        gates = set()
        stack = [net]
        while stack:
            net = stack.pop()
            driver = design.driver.get(net)
            if not driver or driver[0] not in design.gates or driver[0] in gates:
                continue
            gates.add(driver[0])
            for pin, input_net in design.netlist.cells[driver[0]][1].items():
                if (driver[0], pin) != design.driver.get(input_net):
                    stack.append(input_net)
        return gates

    def frontier(net, found, seen):
        if net in seen or net in new_netlist.inputs:
            return
        seen.add(net)
        driver = new.driver.get(net)
        if not driver or driver[0] not in new.gates or equivalent(net) is not None:
            return
        inputs = [n for p, n in new_netlist.cells[driver[0]][1].items() if (driver[0], p) != new.driver.get(n)]
        settled = True
        for input_net in inputs:
            input_driver = new.driver.get(input_net)
            if input_net in new_netlist.inputs or (input_driver and input_driver[0] in new_state):
                continue
            if equivalent(input_net) is None:
                settled = False
                frontier(input_net, found, seen)
        if settled:
            found.append(net)

    def substituted(old_net, replace, literal_of):
        # OLD's literal for old_net with the nets in replace standing in
        memo = dict(replace)

        def walk(net):
            if net in memo:
                return memo[net]
            driver = old.driver.get(net)
            if not driver or driver[0] not in old.gates:
                memo[net] = old_literal[net]
                return memo[net]
            name = driver[0]
            master, pins = old_netlist.cells[name]
            inputs = {p: walk(n) for p, n in pins.items() if (name, p) != old.driver.get(n)}
            if all(inputs[p] == old_literal[pins[p]] for p in inputs):
                memo[net] = old_literal[net]
            else:
                memo[net] = cnf.gate(master, driver[1], functions[master][driver[1]][1], inputs)
            return memo[net]
        return walk(old_net)

    substitutions = {}
    tried = []
    # The bad-input case leaves the first changed endpoint unpatched, which
    # the check below must find.
    unpatched = changed[:1] if os.environ.get('ECO_PATCH_CASE') == 'unpatched-endpoint' else []
    for key in changed:
        if key not in old_points or key in unpatched:
            continue
        old_net, new_net = old_points[key], new_points[key]
        old_cone = cone(old, old_net)
        candidates = list(tried)
        found = []
        frontier(new_net, found, set())
        for net in found:
            driver = new.driver[net]
            for pin, input_net in new_netlist.cells[driver[0]][1].items():
                if (driver[0], pin) == new.driver.get(input_net):
                    continue
                match = input_net if input_net in new_netlist.inputs else equivalent(input_net)
                if match is not None and (match, net) not in candidates:
                    candidates.append((match, net))
        for target, replacement in candidates:
            users = [g for g in old_cone if target in old_netlist.cells[g][1].values()]
            if not users or not all(g in exclusive for g in users):
                continue
            literal_of = substituted(old_net, {target: new_literal[replacement]}, None)
            if cnf.equal(literal_of, new_literal[new_net]):
                substitutions.setdefault((target, replacement), set()).update(users)
                if (target, replacement) not in tried:
                    tried.append((target, replacement))
                break
        else:
            rectify(key, old_net, new_net)

    for (target, replacement), gates in substitutions.items():
        reference = build(replacement)
        for sink in old.sinks.get(target, []):
            if sink[0] in gates:
                rewired.append((sink, reference))
    state_cells = {}
    for name in new_state:
        master, pins = new_netlist.cells[name]
        connections = {}
        for pin, net in pins.items():
            if (name, pin) != new.driver.get(net) and pin != 'CLK':
                connections[pin] = build(net)
        state_cells[name] = (master, connections)

    # patched OLD: rewire, add, then sweep gates without load
    patched_pins = {name: dict(pins) for name, (_, pins) in old_netlist.cells.items()}
    patched_master = {name: master for name, (master, _) in old_netlist.cells.items()}

    def net_of(reference):
        if reference[0] == 'port':
            return reference[1]
        if reference[0] == 'old':
            return old_netlist.cells[reference[1]][1][reference[2]]
        return 'patch:%s/%s' % (reference[1], reference[2])

    for (name, pin), reference in rewired:
        patched_pins[name][pin] = net_of(reference)
    for cell, (master, connections) in list(added.items()) + list(state_cells.items()):
        patched_master[cell] = master
        pins = {pin: net_of(ref) for pin, ref in connections.items()}
        for pin, direction in functions[master].items():
            if direction[0] == 'output':
                pins[pin] = 'patch:%s/%s' % (cell, pin)
        if cell in state_cells:
            pins['CLK'] = 'clk'
        patched_pins[cell] = pins
    removed = []
    while True:
        loads = set()
        for name, pins in patched_pins.items():
            master = patched_master[name]
            library = functions.get(master)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if library is None or library.get(base, ('input',))[0] != 'output':
                    loads.add(net)
        loads.update(new_netlist.outputs)
        dead = [name for name in patched_pins
                if name in old.gates and name not in removed
                and all(net not in loads for pin, net in patched_pins[name].items()
                        if functions[patched_master[name]].get(pin, ('input',))[0] == 'output')]
        if not dead:
            break
        for name in dead:
            removed.append(name)
            del patched_pins[name]

    # check: the patched OLD must equal NEW at every endpoint of NEW
    patched = Netlist.__new__(Netlist)
    patched.inputs = old_netlist.inputs
    patched.outputs = old_netlist.outputs
    patched.cells = {name: (patched_master[name], pins) for name, pins in patched_pins.items()}
    check = Design(patched, functions, sequential)
    check_literal = check.encode(cnf, literal)
    check_points = check.endpoints()
    failures = []
    for key, net in new_points.items():
        if not any(key[0].startswith(prefix) for prefix in scope):
            continue
        if key not in check_points:
            failures.append('%s/%s missing' % key)
        elif not cnf.equal(check_literal[check_points[key]], new_literal[net]):
            failures.append('%s/%s differs' % key)

    with open(report_path, 'w') as report:
        report.write('changed endpoints %d\n' % len(changed))
        for key in changed:
            report.write('  %s/%s\n' % key)
        report.write('endpoints only in the old netlist %d\n' % len(dropped))
        report.write('new state cells %d\n' % len(state_cells))
        report.write('cells added %d\n' % len(added))
        report.write('cells removed %d\n' % len(removed))
        report.write('pins rewired %d\n' % len(rewired))
        report.write('endpoints that differ after the patch %d\n' % len(failures))
        for line in failures[:50]:
            report.write('  %s\n' % line)

    if failures:
        if os.path.exists(tcl_path):
            os.remove(tcl_path)
        print('eco_patch: FAIL, %d endpoints differ after the patch, no patch written' % len(failures))
        raise SystemExit(1)

    def tcl_reference(reference):
        return '{%s}' % ' '.join(reference)

    with open(tcl_path, 'w') as tcl:
        tcl.write('# written by flow/eco_patch.py from %s and %s\n' % (os.path.basename(old_path), new_path))
        for name, (master, connections) in sorted(state_cells.items()):
            tcl.write('patch_state {%s} %s {%s}\n' % (name, master, ' '.join(
                '%s %s' % (pin, tcl_reference(ref)) for pin, ref in sorted(connections.items()))))
        for cell, (master, connections) in sorted(added.items()):
            tcl.write('patch_cell %s %s {%s}\n' % (cell, master, ' '.join(
                '%s %s' % (pin, tcl_reference(ref)) for pin, ref in sorted(connections.items()))))
        for (name, pin), reference in rewired:
            tcl.write('patch_rewire {%s} %s %s %s\n' % (name, pin, tcl_reference(('old',) + old.driver[old_netlist.cells[name][1][pin]]) if old_netlist.cells[name][1][pin] in old.driver else '{port %s}' % old_netlist.cells[name][1][pin], tcl_reference(reference)))
        for name in sorted(removed):
            tcl.write('patch_remove {%s}\n' % name)
    print('eco_patch: %d endpoints changed, %d state cells, %d cells added, %d removed, %d pins rewired, %d endpoints differ'
          % (len(changed), len(state_cells), len(added), len(removed), len(rewired), len(failures)))


if __name__ == '__main__':
    main()
