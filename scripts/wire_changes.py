#!/usr/bin/env python3
"""Signal wiring that changed between two routed DEFs, by layer.

usage: wire_changes.py START.def FINAL.def REPORT [NETS]
"""
import re
import sys
from collections import defaultdict


def routed_nets(path):
    nets = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  wire-changes: no NETS section in {path}")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        layers = defaultdict(set)
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)
        for part in parts[1:]:
            part = re.sub(r"\+ \w+.*", "", part).split()
            if not part:
                continue
            layer = part[0]
            segment = " ".join(part[1:])
            layers[layer].add(segment)
        nets[name] = layers
    return nets


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    start = routed_nets(sys.argv[1])
    final = routed_nets(sys.argv[2])
    changed = defaultdict(set)
    for name in set(start) | set(final):
        before = start.get(name, {})
        after = final.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                changed[layer].add(name)
    layers = sorted(changed, key=lambda layer: (len(layer), layer))
    nets = set().union(*changed.values()) if changed else set()
    with open(sys.argv[3], "w") as stream:
        stream.write("layer  nets_changed\n")
        for layer in layers:
            stream.write(f"{layer:6} {len(changed[layer])}\n")
        stream.write(f"nets with changed wiring: {len(nets)}\n")
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as stream:
            stream.write("\n".join(sorted(nets)) + "\n")
    print(f"wire-changes: {len(nets)} nets on {', '.join(layers) if layers else 'no layer'}")


if __name__ == "__main__":
    main()
