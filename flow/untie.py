#!/usr/bin/env python3
"""Replace the cells of a synthesized netlist that have two inputs on one net.

usage: untie.py NETLIST_IN NETLIST_OUT REPORT

Synthesis maps some functions onto larger cells with inputs joined, such as
A1 A2 + B1 B2 onto AO32x1 with A2 and A3 on one net. Both inputs then switch
together, which slows the cell on one edge (design review G1) and which the
sign-off's timer does not see. Each such cell becomes, where the library has
one, a cell of the same Vt with one input for each net and the same function;
where it has none, the extra pins of each joined group are tied to the
constant that leaves the function unchanged, where one does. Cells keep their names, and
every other line of the netlist is written as read.

The report lists each replacement and each cell left as it was.
"""
import collections
import glob
import gzip
import itertools
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# cells that the layout may not use (flow/settings/setup.tcl)
DONT_USE = re.compile(r"x1p|xp\d|^ICG|^DHL|^DLL|^DFF")
TIE = {0: ("TIELOx1_ASAP7_75t_{vt}", "L"), 1: ("TIEHIx1_ASAP7_75t_{vt}", "H")}


def read_library():
    """cells by name: area, input pins, output pin, function"""
    cells = {}
    for group in GROUPS:
        for vt in VTS.values():
            paths = glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
            if len(paths) != 1:
                sys.exit(f"untie: expected one Liberty file of {group} {vt}, found {len(paths)}")
            with gzip.open(paths[0], "rt") as stream:
                text = stream.read()
            starts = list(re.finditer(r"^\s*cell\s*\((\w+)\)\s*\{", text, re.M))
            for match, after in zip(starts, starts[1:] + [None]):
                name = match.group(1)
                body = text[match.end():after.start() if after else len(text)]
                area = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
                inputs, outputs = [], []
                for pin in re.finditer(r"\bpin\s*\((\w+)\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*(\w+)", body):
                    (inputs if pin.group(2) == "input" else outputs).append(pin.group(1))
                functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
                if len(outputs) != 1 or len(functions) != 1:
                    continue
                cells[name] = {"area": area, "inputs": sorted(set(inputs)), "output": outputs[0],
                               "function": functions[0]}
    return cells


def evaluator(function, pins):
    """a Python function of a dict of pin values"""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\(\s*(\w+)\s*\^\s*(\w+)\s*\)", r"(\1 != \2)", expression)
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    code = compile(expression.strip(), "<function>", "eval")
    return lambda v: bool(eval(code, {}, {"v": v}))


def table(cell, assignment, count):
    """truth table over `count` variables, each pin given by a variable index or a constant"""
    evaluate = cell["eval"]
    rows = []
    for bits in range(1 << count):
        values = {pin: (source[1] if source[0] == "const" else bool(bits >> source[1] & 1))
                  for pin, source in assignment.items()}
        rows.append(evaluate(values))
    return tuple(rows)


def drive(name):
    match = re.search(r"x(\d+)_ASAP7", name)
    return int(match.group(1)) if match else 0


def vt_of(name):
    return name.rsplit("_", 1)[1]


class Replacer:
    def __init__(self, cells):
        self.cells = cells
        for cell in cells.values():
            cell["eval"] = evaluator(cell["function"], cell["inputs"])
        self.by_inputs = collections.defaultdict(list)
        for name, cell in cells.items():
            if not DONT_USE.search(name.split("_ASAP7")[0]):
                self.by_inputs[(len(cell["inputs"]), vt_of(name))].append(name)
        self.memo = {}

    def replacement(self, master, groups):
        """groups: tuple of tuples of pins on one net. Returns ('cell', name, {new pin: group index})
        or ('tie', {pin: constant}) or None."""
        key = (master, groups)
        if key not in self.memo:
            self.memo[key] = self.search(master, groups)
        return self.memo[key]

    def search(self, master, groups):
        cell = self.cells[master]
        count = len(groups)
        assignment = {pin: ("var", index) for index, group in enumerate(groups) for pin in group}
        target = table(cell, assignment, count)
        # a cell with one input for each net, of the same Vt, the nearest drive at or above
        found = []
        for name in self.by_inputs[(count, vt_of(master))]:
            other = self.cells[name]
            for order in itertools.permutations(range(count)):
                mapping = {pin: ("var", order[i]) for i, pin in enumerate(other["inputs"])}
                if table(other, mapping, count) == target:
                    found.append((drive(name) < drive(master), abs(drive(name) - drive(master)),
                                  other["area"], name, {pin: order[i] for i, pin in enumerate(other["inputs"])}))
                    break
        if found:
            found.sort(key=lambda item: item[:4])
            return ("cell", found[0][3], found[0][4])
        # else, group by group, one pin keeps the net and the others take a
        # constant where one leaves the function unchanged
        tied = {}
        tied_assignment = dict(assignment)
        for group in groups:
            if len(group) < 2:
                continue
            for constants in itertools.product((0, 1), repeat=len(group) - 1):
                trial = dict(tied_assignment)
                for pin, constant in zip(group[1:], constants):
                    trial[pin] = ("const", bool(constant))
                if table(cell, trial, count) == target:
                    tied_assignment = trial
                    tied.update(zip(group[1:], constants))
                    break
        if tied:
            return ("tie", tied)
        return None


INSTANCE = re.compile(r"^  (\w+_ASAP7_75t_\w+) (\S+) \(\n((?:    \.\w+\([^()]*\),?\n)+)  \);\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, report_path = sys.argv[1:]
    cells = read_library()
    replacer = Replacer(cells)
    with open(source) as stream:
        text = stream.read()

    counts = collections.Counter()
    report = []
    ties = []

    def rewrite(match):
        master, name, body = match.groups()
        if master not in cells:
            return match.group(0)
        cell = cells[master]
        connections = dict(CONNECTION.findall(body))
        # an escaped name keeps the space that ends it
        nets = collections.OrderedDict()
        raw = {}
        for pin in cell["inputs"]:
            net = connections.get(pin, "").strip()
            if not net:
                return match.group(0)
            nets.setdefault(net, []).append(pin)
            raw.setdefault(net, connections[pin])
        if len(nets) == len(cell["inputs"]):
            return match.group(0)
        groups = tuple(tuple(pins) for pins in nets.values())
        pattern = " ".join("=".join(group) for group in groups if len(group) > 1)
        found = replacer.replacement(master, groups)
        net_of = [raw[net] for net in nets]
        output = connections[cell["output"]]
        if found is None:
            counts[("kept", master, pattern)] += 1
            report.append(f"kept     {name} {master} {pattern}")
            return match.group(0)
        if found[0] == "cell":
            _, new_master, pin_map = found
            new = cells[new_master]
            lines = [f"    .{new['output']}({output})"]
            lines += [f"    .{pin}({net_of[index]})" for pin, index in sorted(pin_map.items())]
            counts[("cell", master, pattern, new_master)] += 1
            report.append(f"replaced {name} {master} {pattern} -> {new_master}")
            return f"  {new_master} {name} (\n" + ",\n".join(lines) + "\n  );\n"
        _, tied = found
        lines = []
        for pin, net in connections.items():
            if pin in tied:
                tie_master, tie_pin = TIE[tied[pin]]
                tie_master = tie_master.format(vt=vt_of(master))
                # a plain name from an escaped one: word characters only
                base = re.sub(r"\W", "_", name.strip().lstrip(chr(92)).strip("_"))
                tie_net = f"untie_{base}_{pin}"
                ties.append(f"  {tie_master} {tie_net}_tie (\n    .{tie_pin}({tie_net})\n  );\n")
                lines.append(f"    .{pin}({tie_net})")
            else:
                lines.append(f"    .{pin}({net})")
        counts[("tie", master, pattern, " ".join(f"{p}={v}" for p, v in sorted(tied.items())))] += 1
        report.append(f"tied     {name} {master} {pattern} -> {' '.join(f'{p}={v}' for p, v in sorted(tied.items()))}")
        return f"  {master} {name} (\n" + ",\n".join(lines) + "\n  );\n"

    text = INSTANCE.sub(rewrite, text)
    if ties:
        wires = "".join(f"  wire {line.split('(')[2].split(')')[0]};\n" for line in ties)
        end = text.rindex("endmodule")
        text = text[:end] + wires + "".join(ties) + text[end:]
    with open(target, "w") as stream:
        stream.write(text)
    with open(report_path, "w") as stream:
        stream.write("# cells with inputs on one net, by master and joined pins\n")
        for key, count in sorted(counts.items(), key=lambda item: -item[1]):
            stream.write(f"{count:6d} {' '.join(key)}\n")
        stream.write("\n".join(report) + "\n")
    total = sum(counts.values())
    for kind in ("cell", "tie", "kept"):
        print(f"untie: {sum(c for k, c in counts.items() if k[0] == kind)} of {total} cells with inputs on one net: "
              + {"cell": "replaced by a cell with one input a net", "tie": "extra pins tied to a constant",
                 "kept": "kept, no equal cell or constant"}[kind])


if __name__ == "__main__":
    main()
