#!/usr/bin/env python3
"""Worst setup slack by path class, from the endpoint table of a sign-off timing run.

usage: path_classes.py STA_TSV [--below PS] [--rst]
"""
import argparse
import re
import sys

# first match wins
CLASSES = [
    ("crossing", lambda s, e: domain(s) != domain(e)),
    ("reset", lambda s, e: s in ("rst_n", "reg_rst_n")),
    ("flush to prediction", lambda s, e: s.startswith("flush_") and e.startswith("u_lookup.pred_")),
    ("flush broadcast", lambda s, e: s.startswith("flush_") or s.startswith("u_queue.flush_")),
    ("retirement", lambda s, e: s.startswith("retire_")),
    ("fetch", lambda s, e: s.startswith("fetch_")),
    ("register port", lambda s, e: s.startswith("reg_") or e.startswith("reg_")),
    ("prediction outputs", lambda s, e: "/" not in e and "$" not in e),
    ("pattern loop", lambda s, e: re.match(r"u_pht\d", s) is not None
     or (re.match(r"u_pht\d.*u_macro/", e) is not None and s.startswith("u_lookup."))),
    ("macro inputs", lambda s, e: "u_macro/" in e),
    ("macro outputs", lambda s, e: "u_macro/" in s),
    ("queue compare", lambda s, e: s.startswith("u_lookup.f1_") and e.startswith("u_queue.")),
    ("event counters", lambda s, e: e.startswith("u_registers.") and s.startswith("u_registers.")),
    ("lookup", lambda s, e: e.startswith("u_lookup.")),
    ("queue", lambda s, e: e.startswith("u_queue.")),
    ("training", lambda s, e: e.startswith("u_training.")),
    ("loop counters", lambda s, e: e.startswith("u_loop_counters.")),
    ("registers", lambda s, e: e.startswith("u_registers.")),
    ("other", lambda s, e: True),
]


def domain(point):
    if point.startswith("u_reg_port.") or point.startswith("scan_lockup"):
        return "reg_clk"
    if re.match(r"(reg_|scan_in\[7\])", point):
        return "reg_clk"
    return "clk"


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise AssertionError("no class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--below", type=float, default=None,
                        help="also count endpoints with less slack than this, in ps")
    args = parser.parse_args()

    worst = {}
    count = {}
    below = {}
    rows = 0
    with open(args.tsv) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"path_classes: unread line: {line.strip()}")
            slack = 1000.0 * float(fields[4])
            end = fields[5].split("/")[0] if "u_macro/" not in fields[5] else fields[5]
            start = fields[6].split("/")[0] if "u_macro/" not in fields[6] else fields[6]
            name = classify(start, end)
            rows += 1
            count[name] = count.get(name, 0) + 1
            if args.below is not None and slack < args.below:
                below[name] = below.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, fields[6], fields[5])
    if rows == 0:
        sys.exit("path_classes: no setup endpoints in " + args.tsv)

    header = f"{'class':<20} {'endpoints':>9} {'worst ps':>9}"
    if args.below is not None:
        header += f" {'< ' + format(args.below, 'g') + ' ps':>9}"
    print(header + "  worst path")
    for name, _ in CLASSES:
        if name not in worst:
            continue
        slack, start, end = worst[name]
        line = f"{name:<20} {count[name]:>9} {slack:>9.1f}"
        if args.below is not None:
            line += f" {below.get(name, 0):>9}"
        print(line + f"  {start} -> {end}")


if __name__ == "__main__":
    main()
