#!/usr/bin/env python3
"""Draw the routed wire demand of a DEF against its track capacity, tile by tile.

usage: congestion_map.py DEF PNG [--tile UM]
"""
import argparse
import re
import struct
import sys
import zlib

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    # tracks per unit length across each layer's own direction: M2, M4 and M6 run
    # horizontally on Y tracks, M3, M5 and M7 vertically on X tracks
    density = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in LAYERS and axis == ("Y" if int(layer[1:]) % 2 == 0 else "X"):
            density[layer] = density.get(layer, 0.0) + 1.0 / int(step)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("congestion_map: no NETS section in " + path)
    return units, die, density, nets.group(1)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--tile", type=float, default=4.32)
    parser.add_argument("--scale", type=int, default=4)
    arguments = parser.parse_args()

    units, die, density, nets = read_def(arguments.def_file)
    tile = int(round(arguments.tile * units))
    demand = {}
    for layer, start, end in segments(nets):
        if layer in LAYERS:
            add_segment(demand, layer, (start[0] - die[0], start[1] - die[1]), (end[0] - die[0], end[1] - die[1]), tile)

    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    worst = {}
    layer_peak = {}
    for (layer, column, row), length in demand.items():
        if layer not in density:
            sys.exit(f"congestion_map: no tracks for {layer}")
        # every track of the layer through the tile can carry one tile length of wire
        usage = length / (tile * tile * density[layer])
        worst[(column, row)] = max(worst.get((column, row), 0.0), usage)
        layer_peak[layer] = max(layer_peak.get(layer, 0.0), usage)

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend([colour(worst.get((column, row), 0.0))] * arguments.scale)
        pixels.extend([line] * arguments.scale)
    write_png(arguments.png, pixels, columns * arguments.scale, rows * arguments.scale)

    over = sum(1 for usage in worst.values() if usage >= 0.9)
    print(f"congestion: {columns} x {rows} tiles of {arguments.tile} um, {over} at 90% of a layer's tracks or more")
    for layer in LAYERS:
        print(f"congestion: {layer} peak {100 * layer_peak.get(layer, 0.0):.0f}% of its tracks in a tile")


if __name__ == "__main__":
    main()
