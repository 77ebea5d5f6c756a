#!/usr/bin/env python3
"""Map a change written on a routed netlist onto the spare cells of its layout.

usage: eco_spares.py CHANGE.tcl BASE.def BASE.v BASE_SLEWS LIBERTY_DIR OUT_DIR

CHANGE.tcl gives new cells, new registers and rewired pins in the form that
flow/eco_patch.py writes, on the nets of the base. Its logic is mapped again
onto the spare gate types by synthesis (the command in $ECO_MAP, given the
patch module, its top, the netlist to write and files listing the Liberty
and the cells it may not use), and each mapped cell and new register takes
the free spare of its type nearest its connections. BASE_SLEWS gives the
transition of each net of the base at SS, which new taps must stay under.
OUT_DIR gets spares.tcl for the layout's ECO script, registers.txt with the
spare flop of each new register, and spares.rpt. An avoid_nets.txt there
names nets of the base that an earlier round left over the limit.
"""

import gzip
import glob
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, read_functions  # noqa: E402

GATES = ['INVx1', 'NAND2x1', 'NOR2x1', 'AOI22x1', 'OAI22x1', 'AO21x1', 'OA21x2', 'BUFx4']
FLAVOUR = '_ASAP7_75t_L'
FLOP = 'SDFHx1' + FLAVOUR
BUFFER = 'BUFx4' + FLAVOUR

# A net of the base gives the patch one load, a spare buffer next to its
# driver, unless the patch reads it once within NEAR. A spare gate drives
# at most FANOUT loads within REACH itself, and loads farther than SPAN from
# a buffer get one more.
NEAR_UM = 8.0
SLEW_LIMIT_PS = 72.0
LOAD_PS = 3.0
OVER_UM = 100.0
CLUSTER_UM = 4.0
REACH_UM = 20.0
FANOUT = 2
SPAN_UM = 40.0


def tcl_words(text):
    words = []
    depth = 0
    current = ''
    for char in text:
        if char == '{':
            if depth > 0:
                current += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth > 0:
                current += char
            elif depth == 0:
                words.append(current)
                current = ''
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ''
        else:
            current += char
    if depth != 0:
        raise SystemExit('eco_spares: unbalanced braces in: ' + text[:80])
    if current:
        words.append(current)
    return words


def read_patch(path):
    states, cells, rewires, removed = {}, {}, [], []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = tcl_words(line)
        kind = words[0]
        if kind in ('patch_state', 'patch_cell'):
            pins = tcl_words(words[3])
            connections = {pins[i]: tuple(tcl_words(pins[i + 1])) for i in range(0, len(pins), 2)}
            (states if kind == 'patch_state' else cells)[words[1]] = (words[2], connections)
        elif kind == 'patch_rewire':
            rewires.append((words[1], words[2], tuple(tcl_words(words[4]))))
        elif kind == 'patch_remove':
            removed.append(words[1])
        else:
            raise SystemExit('eco_spares: unknown patch line: ' + line[:80])
    return states, cells, rewires, removed


def def_name(name):
    return name.replace('\\', '')


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    places = {}
    masters = {}
    for match in re.finditer(r'\n\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+\s*)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', components):
        name = def_name(match.group(1))
        masters[name] = match.group(2)
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = text[text.index('\nPINS '):text.index('\nEND PINS')]
    for entry in pins.split(';'):
        name = re.search(r'- (\S+)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        if name and place:
            places['port:' + def_name(name.group(1))] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = text[text.index('\nNETS '):text.index('\nEND NETS')]
    upper = set()
    for entry in nets.split(';\n'):
        head = re.match(r'\s*- (\S+)', entry)
        if head and re.search(r'\b(M6|M7)\b|\) VIA(56|67)\b', entry):
            upper.add(def_name(head.group(1)))
    return places, masters, upper


BASE_SLEWS = {}


def slew_rate(master):
    """ps of transition that a um of new wire adds at the output of master at SS"""
    match = re.search(r'x(\d*)(?:p(\d+))?f?_', master)
    drive = 1.0
    if match:
        drive = float((match.group(1) or '0') + ('.' + match.group(2) if match.group(2) else ''))
    return 3.0 / max(drive, 0.5)


def headroom(net, master, length, loads=1):
    """what is left of the transition limit once loads join net at length um"""
    return SLEW_LIMIT_PS - BASE_SLEWS.get(net, SLEW_LIMIT_PS) - slew_rate(master) * length - LOAD_PS * loads


def lower_copy(net, netlist, drivers, loads, upper, places, near, include_self=False):
    """The nearest net with the value of net or its complement, behind
    buffers and inverters, whose wiring stays under M6."""
    found = []
    def cost(candidate):
        # a copy whose driver would pass the transition limit with the new
        # wire counts as far away
        cell = drivers[candidate][0]
        place = places.get(cell)
        length = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 0.0
        return length + (0.0 if headroom(candidate, netlist.cells[cell][0], length) >= 0 else OVER_UM)

    if include_self and net not in upper and net in drivers:
        found.append((cost(net), net, False))
    seen = {net: 0}
    frontier = [net]
    for _ in range(4):
        following = []
        for current in frontier:
            steps = []
            # hold buffers are left out, since their delay is the point
            driver = drivers.get(current)
            if driver and re.match(r'(BUF|INV|HB)', netlist.cells[driver[0]][0]) and not driver[0].startswith('hold'):
                steps.append((netlist.cells[driver[0]][1]['A'], netlist.cells[driver[0]][0].startswith('INV')))
            for cell, pin in loads.get(current, []):
                master, pins = netlist.cells[cell]
                if pin == 'A' and re.match(r'(BUF|INV|HB)', master) and 'Y' in pins and not cell.startswith('hold'):
                    steps.append((pins['Y'], master.startswith('INV')))
            for step, inverting in steps:
                if step in seen or step not in drivers:
                    continue
                seen[step] = seen[current] ^ inverting
                following.append(step)
                if step not in upper:
                    found.append((cost(step), step, seen[step]))
        frontier = following
    if not found:
        return None
    distance, step, inverted = min(found)
    return drivers[step], inverted


def expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return text


def main():
    patch_path, def_path, netlist_path, slews_path, lib_dir, out_dir = sys.argv[1:7]
    for line in open(slews_path):
        name, slew = line.split()
        BASE_SLEWS[name] = float(slew)

    # nets whose taps passed the transition limit in an earlier round
    avoid_path = os.path.join(out_dir, 'avoid_nets.txt')
    avoided = set(open(avoid_path).read().split()) if os.path.exists(avoid_path) else set()
    for name in avoided:
        BASE_SLEWS[name] = SLEW_LIMIT_PS
    os.makedirs(out_dir, exist_ok=True)
    states, cells, rewires, removed = read_patch(patch_path)
    removed = [name for name in removed if not re.match(r'spare_\d+_\d+_', name)]
    places, masters, upper = read_def(def_path)
    base = Netlist(netlist_path)
    base_drivers, base_loads = {}, {}
    for cell, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if pin in ('Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L'):
                base_drivers[net] = (cell, pin)
            else:
                base_loads.setdefault(net, []).append((cell, pin))

    functions, _, missing = read_functions(
        lib_dir, {m for m, _ in cells.values()} | {m for m, _ in states.values()} | {g + FLAVOUR for g in GATES} | {FLOP})
    if missing:
        raise SystemExit('eco_spares: no Liberty function for ' + ' '.join(sorted(missing)))

    # signals of the patch module: references become ports or wires
    names = {}

    def signal(reference):
        if reference not in names:
            names[reference] = 's%d' % len(names)
        return names[reference]

    inputs, outputs = set(), set()
    body = []
    for cell, (master, pins) in sorted(cells.items()):
        output_pins = [p for p, (d, f) in functions[master].items() if d == 'output']
        for pin in output_pins:
            function = functions[master][pin][1]
            if function is None:
                raise SystemExit('eco_spares: %s/%s has no function' % (master, pin))
            operand = {}
            for input_pin, reference in pins.items():
                name = signal(reference)
                operand[input_pin] = name
                if reference[0] != 'new' or reference[1] not in cells:
                    inputs.add(name)
            text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: operand[m.group(1)], expression(function))
            body.append('  assign %s = %s;' % (signal(('new', cell, pin)), text))
    used = [reference for _, _, reference in rewires]
    for _, (_, pins) in states.items():
        used += list(pins.values())
    for reference in used:
        name = signal(reference)
        if reference[0] == 'new' and reference[1] in cells:
            outputs.add(name)
        else:
            inputs.add(name)
    # A first pass places the mapped cells. The second reads each input of
    # the base from the copy of its net, behind buffers and inverters, that
    # lies nearest the spares reading it, and maps and places again.
    base_inputs = set(inputs)
    base_body = list(body)
    readers = {}
    for attempt in (1, 2):
        inputs = set(base_inputs)
        body = list(base_body)
        # inputs on nets that reach M6 or M7 are read from a lower copy
        moved = []
        for name in sorted(inputs):
            reference = next(r for r, n in names.items() if n == name)
            if reference[0] != 'old':
                continue
            net = base.cells[reference[1]][1][reference[2]]
            if name in outputs:
                if net in upper:
                    raise SystemExit('eco_spares: %s on M6 or M7 is passed on unchanged' % net)
                continue
            if attempt == 1 and net not in upper:
                continue
            near = readers.get(name) if attempt == 2 else places.get(reference[1])
            copy = lower_copy(net, base, base_drivers, base_loads, upper, places, near or places.get(reference[1]),
                              include_self=attempt == 2)
            if copy is None:
                raise SystemExit('eco_spares: %s reaches M6 or M7 and has no copy below them' % net)
            (cell, pin), inverted = copy
            if (cell, pin) == (reference[1], reference[2]):
                continue
            replacement = signal(('old', cell, pin))
            inputs.discard(name)
            inputs.add(replacement)
            body.append('  assign %s = %s%s;' % (name, '~' if inverted else '', replacement))
            moved.append('%s%s, read from %s (%s/%s)%s' % (
                net, ' on M6 or M7' if net in upper else '', base.cells[cell][1][pin], cell, pin,
                ', inverted' if inverted else ''))

        module = os.path.join(out_dir, 'patch.v')
        with open(module, 'w') as handle:
            ports = sorted(inputs) + sorted(outputs - inputs)
            handle.write('module patch (%s);\n' % ', '.join(ports))
            for name in sorted(inputs):
                handle.write('  input %s;\n' % name)
            for name in sorted(outputs - inputs):
                handle.write('  output %s;\n' % name)
            wires = sorted(set(names.values()) - inputs - outputs)
            for name in wires:
                handle.write('  wire %s;\n' % name)
            handle.write('\n'.join(body) + '\nendmodule\n')

        # map onto the spare gate types
        libraries = []
        for group in ('AO', 'INVBUF', 'OA', 'SIMPLE'):
            libraries += sorted(glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_%s_LVT_SS_nldm_*.lib*' % group)))[:1]
        forbidden = set()
        for path in libraries:
            opener = gzip.open if path.endswith('.gz') else open
            for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', opener(path, 'rt').read()):
                if match.group(1).split('_ASAP7')[0] not in GATES:
                    forbidden.add(match.group(1))
        mapped = os.path.join(out_dir, 'patch_mapped.v')
        with open(os.path.join(out_dir, 'libraries.txt'), 'w') as handle:
            handle.write('\n'.join(libraries) + '\n')
        with open(os.path.join(out_dir, 'dont_use.txt'), 'w') as handle:
            handle.write('\n'.join(sorted(forbidden)) + '\n')
        command = [os.environ['ECO_MAP'], module, 'patch', mapped,
                   os.path.join(out_dir, 'libraries.txt'), os.path.join(out_dir, 'dont_use.txt')]
        with open(os.path.join(out_dir, 'map.log'), 'w') as log:
            if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
                raise SystemExit('eco_spares: mapping the patch failed, see %s/map.log' % out_dir)

        # mapped cells and the nets between them
        text = open(mapped).read()
        gates = []
        for match in re.finditer(r'\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', text, re.S):
            master = match.group(1)
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            if not master.endswith(FLAVOUR) or master[:-len(FLAVOUR)] not in GATES:
                raise SystemExit('eco_spares: the mapped patch holds %s' % master)
            pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
            gates.append((master, {p: n.strip() for p, n in pins.items()}))
        aliases = {}
        for left, right in re.findall(r'\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text):
            if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
                raise SystemExit('eco_spares: the mapped patch drives %s with a constant' % left)
            aliases[left] = right
        if re.search(r'\bassign\b', text) and not aliases:
            raise SystemExit('eco_spares: unread assign in the mapped patch')

        reference_of = {name: reference for reference, name in names.items()}

        # positions of what the patch connects to
        def place_of(reference):
            if reference[0] == 'old':
                return places.get(reference[1])
            if reference[0] == 'port':
                return places.get('port:' + reference[1])
            return None

        # spares by type, free ones only
        free = {}
        for name, master in masters.items():
            if re.match(r'spare_\d+_\d+_', name):
                free.setdefault(master, []).append(name)

        # the new registers take spare flops; their outputs are references of
        # kind ('new', state, pin)
        nodes = []
        for index, (master, pins) in enumerate(gates):
            nodes.append({'name': 'g%d' % index, 'master': master, 'pins': pins})
        for state, (master, pins) in sorted(states.items()):
            node = {'name': state, 'master': FLOP, 'pins': {}, 'state': state}
            for pin, reference in pins.items():
                node['pins'][pin] = signal(reference)
            for pin, (direction, _) in functions[master].items():
                if direction == 'output':
                    node['pins'][pin] = signal(('new', state, pin))
            nodes.append(node)

        def resolve(net):
            while net in aliases:
                net = aliases[net]
            return net

        # each net of the patch: its driver node and loads, and fixed points
        drivers, loads, anchors = {}, {}, {}
        for node in nodes:
            library = functions.get(node['master']) or functions[FLOP]
            for pin, net in node['pins'].items():
                net = resolve(net)
                direction = library.get(pin, ('input', None))[0]
                if direction == 'output':
                    drivers[net] = (node['name'], pin)
                else:
                    loads.setdefault(net, []).append((node['name'], pin))
        for net in set(list(drivers) + list(loads)):
            reference = reference_of.get(net)
            if reference and reference[0] in ('old', 'port'):
                anchors.setdefault(net, []).append(place_of(reference))
        sinks = {}
        for sink, pin, reference in rewires:
            net = resolve(signal(reference))
            sinks.setdefault(net, []).append((sink, pin))
            anchors.setdefault(net, []).append(places.get(sink))

        positions = {}

        def target(node):
            points = []
            for net in node['pins'].values():
                net = resolve(net)
                points += [p for p in anchors.get(net, []) if p]
                others = loads.get(net, []) + ([drivers[net]] if net in drivers else [])
                for other, _ in others:
                    if other != node['name'] and other in positions:
                        points.append(positions[other])
            if not points:
                return None
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        # targets settle over a few passes, then the nodes with the most fixed
        # connections take their spares first
        for _ in range(6):
            for node in nodes:
                point = target(node)
                if point:
                    positions[node['name']] = point
        order = sorted(nodes, key=lambda n: -sum(len(anchors.get(resolve(net), [])) for net in n['pins'].values()))
        assigned = {}
        for node in order:
            point = target(node) or positions.get(node['name'])
            if point is None:
                raise SystemExit('eco_spares: no position for %s' % node['name'])
            candidates = free.get(node['master'], [])
            if not candidates:
                raise SystemExit('eco_spares: no free spare %s left' % node['master'])
            best = min(candidates, key=lambda s: (math.hypot(places[s][0] - point[0], places[s][1] - point[1]), s))
            candidates.remove(best)
            assigned[node['name']] = best
            positions[node['name']] = places[best]

        # where the spares that read each input of the base stand
        readers = {}
        for name in inputs:
            points = [places[assigned[node['name']]] for node in nodes
                      if any(resolve(net) == resolve(name) for net in node['pins'].values())]
            if points:
                readers[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # spare buffers, so that no gate or flop of the base takes more than one
    # new load and no x1 spare drives a long wire
    for node in nodes:
        node['pins'] = {pin: resolve(net) for pin, net in node['pins'].items()}
    sink_nets = [[sink, pin, resolve(signal(reference))] for sink, pin, reference in rewires]
    node_by_name = {node['name']: node for node in nodes}
    output_pins = {'Y', 'QN'}

    def driver_point(net):
        for node in nodes:
            for pin, other in node['pins'].items():
                if other == net and pin in output_pins:
                    return places[assigned[node['name']]]
        reference = reference_of.get(net)
        if reference and reference[0] == 'old':
            return places.get(reference[1])
        if reference and reference[0] == 'port':
            return places.get('port:' + reference[1])
        return None

    def net_loads(net):
        found = []
        for node in nodes:
            for pin, other in node['pins'].items():
                if other == net and pin not in output_pins:
                    found.append((('node', node['name'], pin), places[assigned[node['name']]]))
        for index, (sink, pin, other) in enumerate(sink_nets):
            if other == net:
                found.append((('sink', index), places.get(sink)))
        return found

    def move_load(load, net):
        if load[0] == 'node':
            node_by_name[load[1]]['pins'][load[2]] = net
        else:
            sink_nets[load[1]][2] = net

    def add_buffer(net, point):
        candidates = free.get(BUFFER, [])
        if not candidates:
            raise SystemExit('eco_spares: no free spare %s left' % BUFFER)
        spare = min(candidates, key=lambda s: (math.hypot(places[s][0] - point[0], places[s][1] - point[1]), s))
        candidates.remove(spare)
        name = 'b%d' % len(buffers)
        output = 'buffered_%s_%d' % (net.strip('_'), len(buffers))
        node = {'name': name, 'master': BUFFER, 'pins': {'A': net, 'Y': output}}
        nodes.append(node)
        node_by_name[name] = node
        assigned[name] = spare
        buffers.append(name)
        return output, places[spare]

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    buffers = []
    # A base net that still passed the limit with its tap in an earlier round
    # is split first, so that it takes the nearest free buffer. The spare
    # buffer next to its driver takes the patch's loads and the base's own,
    # and the driver keeps the buffer alone.
    split = []
    split_outputs = set()
    for net in sorted({n for node in list(nodes) for n in node['pins'].values()}):
        reference = reference_of.get(net)
        if not reference or reference[0] != 'old':
            continue
        base_net = base.cells[reference[1]][1][reference[2]]
        if base_net not in avoided:
            continue
        readers_of = [node for node in nodes if node['master'] == BUFFER and node['pins'].get('A') == net]
        if readers_of:
            output = readers_of[0]['pins']['Y']
        else:
            output, _ = add_buffer(net, places.get(reference[1]))
            for load, _ in net_loads(net):
                if not (load[0] == 'node' and load[1] == buffers[-1]):
                    move_load(load, output)
        rewired = {(sink, pin) for sink, pin, _ in sink_nets}
        for cell, pin in base_loads.get(base_net, []):
            if (cell, pin) not in rewired:
                sink_nets.append([cell, pin, output])
        split.append(base_net)
        split_outputs.add(output)

    for net in sorted({n for node in list(nodes) for n in node['pins'].values()} | {n for _, _, n in sink_nets}):
        source = driver_point(net)
        if source is None or net in split_outputs:
            continue
        every = [(load, point) for load, point in net_loads(net) if point]
        base_driver = reference_of.get(net, ('new',))[0] in ('old', 'port')
        if base_driver and (len(every) > 1 or any(distance(source, p) > NEAR_UM for _, p in every)):
            far = every
        elif len(every) > FANOUT or 'p1_%s' % net.strip('_') in avoided:
            # a net of the patch that passed the limit in an earlier round
            # is buffered next to its spare
            far = every
        else:
            far = [(load, point) for load, point in every if distance(source, point) > REACH_UM]
        if not far:
            continue
        # a buffer farther from a base driver than its loads would only
        # lengthen the wire
        # A base net read at one place, within what its driver has left,
        # needs no buffer, and neither does one whose nearest free buffer
        # lies farther away than its loads.
        if base_driver:
            reference = reference_of[net]
            master = base.cells[reference[1]][0] if reference[0] == 'old' else BUFFER
            base_net = base.cells[reference[1]][1][reference[2]] if reference[0] == 'old' else ''
            length = max(abs(source[0] - p[0]) + abs(source[1] - p[1]) for _, p in every)
            spread = max(distance(a, b) for _, a in every for _, b in every)
            if spread < CLUSTER_UM and headroom(base_net, master, length, len(every)) >= 0:
                continue
            nearest = min((abs(source[0] - places[s][0]) + abs(source[1] - places[s][1]) for s in free.get(BUFFER, [])),
                          default=None)
            if nearest is None or nearest >= length:
                continue
        output, buffer_point = add_buffer(net, source)
        for load, _ in far:
            move_load(load, output)
        remote = [(load, point) for load, point in far if distance(buffer_point, point) > SPAN_UM]
        while remote:
            seed = remote[0][1]
            group = [(load, point) for load, point in remote if distance(seed, point) <= SPAN_UM / 2]
            centre = (sum(p[0] for _, p in group) / len(group), sum(p[1] for _, p in group) / len(group))
            second, _ = add_buffer(output, centre)
            for load, _ in group:
                move_load(load, second)
            remote = [item for item in remote if item not in group]


    # the layout's nets: an old net by a pin on it, a port, or a new net
    state_nodes = {node['name'] for node in nodes if 'state' in node}

    def layout_net(net):
        net = resolve(net)
        driver = drivers.get(net)
        if driver and driver[0] in state_nodes:
            return '{old {%s} %s}' % (assigned[driver[0]], driver[1])
        reference = reference_of.get(net)
        if reference and reference[0] == 'old':
            return '{old {%s} %s}' % (reference[1], reference[2])
        if reference and reference[0] == 'port':
            return '{port {%s}}' % reference[1]
        return '{new p1_%s}' % net.strip('_')

    lines = ['# written by flow/eco_spares.py from %s' % os.path.basename(patch_path)]
    for node in nodes:
        spare = assigned[node['name']]
        # a spare flop keeps its clock, scan pins and output net
        pins = node['pins'] if 'state' not in node else {p: n for p, n in node['pins'].items() if p == 'D'}
        connections = ' '.join('%s %s' % (pin, layout_net(net)) for pin, net in sorted(pins.items()))
        lines.append('use_spare {%s} %s {%s}' % (spare, node['master'], connections))
    for sink, pin, net in sink_nets:
        lines.append('rewire {%s} %s %s' % (sink, pin, layout_net(net)))
    with open(os.path.join(out_dir, 'spares.tcl'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # the new registers by their synthesized name and the spare flop that holds each
    with open(os.path.join(out_dir, 'registers.txt'), 'w') as handle:
        for node in nodes:
            if 'state' in node:
                handle.write('%s %s\n' % (node['state'], assigned[node['name']]))

    # report
    counts = {}
    for node in nodes:
        counts[node['master']] = counts.get(node['master'], 0) + 1
    with open(os.path.join(out_dir, 'spares.rpt'), 'w') as report:
        report.write('patch cells %d mapped onto %d spare gates, %d spare buffers for far loads, %d new registers, '
                     '%d sinks rewired, %d cells left unused\n'
                     % (len(cells), len(gates), len(buffers), len(states), len(rewires), len(removed)))
        for master, count in sorted(counts.items()):
            report.write('  %-24s %d\n' % (master, count))
        for node in nodes:
            spare = assigned[node['name']]
            report.write('  %-6s %-24s -> %s at %.1f %.1f\n' % (node['name'], node['master'], spare, *places[spare]))
        report.write('base nets split behind a spare buffer %d: %s\n' % (len(split), ' '.join(split)))
        report.write('inputs read from another copy of their net %d\n' % len(moved))
        for line in moved:
            report.write('  %s\n' % line)
        report.write('cells of the base left without loads %d\n' % len(removed))
        for name in removed:
            report.write('  %s\n' % name)
    print('eco_spares: %d patch cells mapped onto %d spare gates, %d spare buffers and %d spare flops, %d sinks rewired'
          % (len(cells), len(gates), len(buffers), len(states), len(rewires)))


if __name__ == '__main__':
    main()
