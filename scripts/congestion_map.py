#!/usr/bin/env python3
"""Draw wire demand against track capacity, tile by tile, from the routed wires of
a DEF or from the global router's guides with a DEF of the same floorplan.

usage: congestion_map.py DEF PNG [--guides GUIDES] [--tile UM] [--scale N]
"""
import argparse
import itertools
import re
import struct
import sys
import zlib

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def horizontal(layer):
    return int(layer[1:]) % 2 == 0


def read_def(path, header_only=False):
    with open(path) as stream:
        if header_only:
            # the die and the tracks come before the components
            text = "".join(itertools.takewhile(lambda line: not line.startswith("COMPONENTS "), stream))
        else:
            text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("congestion_map: no UNITS or DIEAREA in " + path)
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    # tracks per unit length across each layer's own direction: M2, M4 and M6 run
    # horizontally on Y tracks, M3, M5 and M7 vertically on X tracks
    density = {}
    known = set()
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        known.add(layer)
        if layer in LAYERS and axis == ("Y" if horizontal(layer) else "X"):
            density[layer] = density.get(layer, 0.0) + 1.0 / int(step)
    return units, die, density, known, text


def routed_nets(path, text):
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("congestion_map: no NETS section in " + path)
    return nets.group(1)


def segments(nets):
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", nets):
        layer = match.group(1)
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2))
        x = y = None
        previous = None
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if previous is not None:
                yield layer, previous, (x, y)
            previous = (x, y)


def guides(path, known, die):
    net = None
    count = 0
    state = "name"
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if state == "name" and len(words) == 1 and words[0] not in "()":
            net = words[0]
            state = "open"
        elif state == "open" and words == ["("]:
            state = "box"
        elif state == "box" and words == [")"]:
            state = "name"
        elif state == "box" and len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            layer = words[4]
            if layer not in known:
                sys.exit(f"congestion_map: {path} line {number}: layer {layer} of net {net} has no tracks in the DEF")
            if x1 >= x2 or y1 >= y2 or x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                sys.exit(f"congestion_map: {path} line {number}: guide of net {net} is empty or outside the die of the DEF")
            count += 1
            yield layer, x1, y1, x2, y2
        else:
            sys.exit(f"congestion_map: {path} line {number}: cannot parse '{line.rstrip()}'")
    if state != "name":
        sys.exit(f"congestion_map: {path} ends inside the guides of net {net}")
    if count == 0:
        sys.exit(f"congestion_map: no guides in {path}")


def guide_segment(layer, x1, y1, x2, y2):
    # A guide spans whole gcells and is one gcell wide, so the wire is taken from
    # the centre of its first gcell to that of its last. This is the global
    # router's own edge demand, so guides of a single gcell (vias and pin access)
    # and the few that lie across the layer's direction add none.
    if horizontal(layer):
        half = (y2 - y1) // 2
        if x2 - x1 <= y2 - y1:
            return None
        return (x1 + half, y1 + half), (x2 - half, y1 + half)
    half = (x2 - x1) // 2
    if y2 - y1 <= x2 - x1:
        return None
    return (x1 + half, y1 + half), (x1 + half, y2 - half)


def add_segment(demand, layer, start, end, tile):
    (x1, y1), (x2, y2) = sorted([start, end])
    if x1 == x2:
        low, high = sorted([y1, y2])
        column = x1 // tile
        position = low
        while position < high:
            row = position // tile
            stop = min(high, (row + 1) * tile)
            key = (layer, column, row)
            demand[key] = demand.get(key, 0) + stop - position
            position = stop
    else:
        row = y1 // tile
        position = x1
        while position < x2:
            column = position // tile
            stop = min(x2, (column + 1) * tile)
            key = (layer, column, row)
            demand[key] = demand.get(key, 0) + stop - position
            position = stop


def colour(usage):
    # white through yellow to red, and dark red past full use
    if usage >= 1.0:
        return (120, 0, 0)
    if usage < 0.5:
        share = usage / 0.5
        return (255, 255, int(255 * (1 - share)))
    share = (usage - 0.5) / 0.5
    return (255, int(255 * (1 - share)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def percentile(values, share):
    ranked = sorted(values, reverse=True)
    return ranked[max(0, int(len(ranked) * share + 0.5) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--guides")
    parser.add_argument("--tile", type=float, default=4.32)
    parser.add_argument("--scale", type=int, default=4)
    arguments = parser.parse_args()

    units, die, density, known, text = read_def(arguments.def_file, header_only=bool(arguments.guides))
    tile = int(round(arguments.tile * units))
    demand = {}
    if arguments.guides:
        source = "global routes in " + arguments.guides
        wires = []
        for layer, x1, y1, x2, y2 in guides(arguments.guides, known, die):
            wire = guide_segment(layer, x1, y1, x2, y2) if layer in LAYERS else None
            if wire:
                wires.append((layer, *wire))
    else:
        source = "routed wires in " + arguments.def_file
        wires = (wire for wire in segments(routed_nets(arguments.def_file, text)) if wire[0] in LAYERS)
    for layer, start, end in wires:
        add_segment(demand, layer, (start[0] - die[0], start[1] - die[1]), (end[0] - die[0], end[1] - die[1]), tile)

    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    worst = {}
    usages = {layer: {} for layer in LAYERS}
    for (layer, column, row), length in demand.items():
        if layer not in density:
            sys.exit(f"congestion_map: no tracks for {layer}")
        # every track of the layer through the tile can carry one tile length of wire
        usage = length / (tile * tile * density[layer])
        usages[layer][(column, row)] = usage
        worst[(column, row)] = max(worst.get((column, row), 0.0), usage)

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend([colour(worst.get((column, row), 0.0))] * arguments.scale)
        pixels.extend([line] * arguments.scale)
    write_png(arguments.png, pixels, columns * arguments.scale, rows * arguments.scale)

    # A layer's tracks used are its wire over the tracks of the whole die. The
    # hottest 1% of the die's tiles, empty ones included, reach the usage given.
    tiles = columns * rows
    area = (die[2] - die[0]) * (die[3] - die[1])
    over = sum(1 for usage in worst.values() if usage >= 0.9)
    print(f"congestion: {source}")
    print(f"congestion: {columns} x {rows} tiles of {arguments.tile} um, {over} at 90% of a layer's tracks or more")
    print(f"{'layer':6} {'wire um':>10} {'tracks used':>12} {'hottest 1%':>11} {'peak':>6} {'over 100%':>10}")
    table = [(layer, usages[layer]) for layer in LAYERS] + [("worst", worst)]
    for layer, tile_usage in table:
        values = list(tile_usage.values()) + [0.0] * (tiles - len(tile_usage))
        peak = max(values)
        full = sum(1 for usage in values if usage > 1.0)
        if layer == "worst":
            length = sum(demand.values())
            used = ""
        else:
            length = sum(value for (name, _, _), value in demand.items() if name == layer)
            used = f"{100 * length / (area * density[layer]):.1f}%" if layer in density else "no tracks"
        print(f"{layer:6} {length / units:10.0f} {used:>12} {100 * percentile(values, 0.01):10.0f}% "
              f"{100 * peak:5.0f}% {full:10d}")


if __name__ == "__main__":
    main()
