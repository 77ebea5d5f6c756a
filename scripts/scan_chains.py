#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# cell name: input pin, output pin, inverts, is a shift stage
KINDS = [
    (re.compile(r"^SDFH"), "SI", "QN", True, True),
    (re.compile(r"^(DLL|DHL)"), "D", "Q", False, False),
    (re.compile(r"^(BUF|HB)"), "A", "Y", False, False),
    (re.compile(r"^INV"), "A", "Y", True, False),
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def kind_of(master):
    for pattern, pin_in, pin_out, inverts, stage in KINDS:
        if pattern.match(master):
            return pin_in, pin_out, inverts, stage
    return None


class Netlist:
    def __init__(self, path):
        self.alias = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.masters = {}
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for statement in text.split(";"):
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[assign.group(1).strip()] = assign.group(2).strip()
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            self.masters[name] = master
            kind = kind_of(master)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
            if kind and kind[1] in pins:
                self.outputs[name] = pins[kind[1]]

        # an assign joins two names of one net
        joined = defaultdict(list)
        for net, loads in self.loads.items():
            joined[self.net(net)].extend(loads)
        self.loads = joined
        self.outputs = {name: self.net(net) for name, net in self.outputs.items()}

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    # the next chain input or the port, searched through buffers and inverters
    def next_stage(self, net, port, visited):
        found = []
        frontier = [(self.net(net), False)]
        # hold repair can leave long buffer chains on scan nets
        for _ in range(64):
            further = []
            for current, inverted in frontier:
                if self.net(port) == current:
                    found.append(("PORT", inverted))
                for name, pin in self.loads[current]:
                    kind = kind_of(self.masters[name])
                    if not kind or pin != kind[0] or name in visited:
                        continue
                    pin_in, _, inverts, stage = kind
                    if stage or pin_in == "D":
                        found.append((name, inverted))
                    elif name in self.outputs:
                        visited.add(name)
                        further.append((self.net(self.outputs[name]), inverted != inverts))
            if found:
                return found
            frontier = further
        return found


def trace(netlist, chain):
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    net = port_in
    visited = set()
    flops = []
    latches = []
    inverted = False
    while True:
        found = netlist.next_stage(net, port_out, visited)
        if len(found) != 1:
            names = ", ".join(name for name, _ in found) or "nothing"
            return flops, latches, inverted, f"after {len(flops)} flops the chain reaches {names}"
        name, flip = found[0]
        inverted = inverted != flip
        if name == "PORT":
            return flops, latches, inverted, ""
        visited.add(name)
        _, _, inverts, stage = kind_of(netlist.masters[name])
        (flops if stage else latches).append(name)
        inverted = inverted != inverts
        if name not in netlist.outputs:
            return flops, latches, inverted, f"{name} drives nothing"
        net = netlist.outputs[name]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths for the shift bench.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    scan_flops = {name for name, master in netlist.masters.items() if master.startswith("SDFH")}
    plain_flops = sorted(name for name, master in netlist.masters.items() if re.match(r"^(DFF|ASYNC)", master))

    failures = 0
    lengths = []
    inversions = []
    on_chains = set()
    for chain in range(arguments.chains):
        flops, latches, inverted, fault = trace(netlist, chain)
        on_chains.update(flops)
        lengths.append(len(flops))
        inversions.append(int(inverted))
        text = f"chain {chain}: {len(flops)} flops, {len(latches)} latches, {'inverting' if inverted else 'not inverting'}"
        if fault:
            failures += 1
            print(f"FAIL  trace  {text}, {fault}")
        else:
            print(f"pass  trace  {text}")

    off_chains = len(scan_flops - on_chains)
    if off_chains or plain_flops:
        failures += 1
        print(f"FAIL  trace  {off_chains} scan flops on no chain, {len(plain_flops)} flops without scan {' '.join(plain_flops[:5])}")
    else:
        print(f"pass  trace  all {len(scan_flops)} scan flops are on the chains")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(
        f"localparam int CHAINS = {arguments.chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n"
    )
    print(f"FIGURE scan_longest_chain {max(lengths)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
