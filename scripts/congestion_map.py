#!/usr/bin/env python3
"""Draw wire demand against track capacity, tile by tile, from the routed wires of
a DEF or from the global router's guides with a DEF of the same floorplan.

usage: congestion_map.py DEF PNG [--guides GUIDES] [--tile UM] [--height PIXELS] [--lef LEF ...]
"""
import argparse
import glob
import itertools
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
GUIDE_BOX = re.compile(r"\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s*$")


def horizontal(layer):
    return int(layer[1:]) % 2 == 0


def read_def(path, header_only=False):
    with open(path) as stream:
        if header_only:
            # the die, the tracks and the macros come before the pins and nets
            text = "".join(itertools.takewhile(lambda line: not line.startswith("END COMPONENTS"), stream))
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


def macro_sizes(paths, units):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^\s*MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    if not paths:
        sys.exit("congestion_map: no macro LEF files, give them with --lef")
    if not sizes:
        sys.exit("congestion_map: no macro sizes in " + " ".join(paths))
    return sizes


def macros(path, text, sizes):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)(?:^END COMPONENTS|\Z)", text, re.M | re.S)
    if not section:
        sys.exit("congestion_map: no COMPONENTS section in " + path)
    found = []
    for name, master, options in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section.group(1), re.M):
        if master not in sizes:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", options)
        if not place:
            sys.exit(f"congestion_map: macro {name} is not placed in {path}")
        x, y = int(place.group(1)), int(place.group(2))
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((re.split(r"[./]", name)[0], (x, y, x + width, y + height)))
    return found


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
        box = GUIDE_BOX.match(line) if state == "box" else None
        if box:
            x1, y1, x2, y2 = (int(value) for value in box.group(1, 2, 3, 4))
            layer = box.group(5)
            if layer not in known:
                sys.exit(f"congestion_map: {path} line {number}: layer {layer} of net {net} has no tracks in the DEF")
            if x1 >= x2 or y1 >= y2 or x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                sys.exit(f"congestion_map: {path} line {number}: guide of net {net} is empty or outside the die of the DEF")
            count += 1
            yield layer, x1, y1, x2, y2
            continue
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


# colour steps of 10% of the tracks, the last for tiles over full use
STEPS = [0xffffff, 0xdeebf7, 0xa6cde9, 0x5b9fd0, 0x3f9b5a, 0xa8d977,
         0xffe44d, 0xfdae61, 0xf46d43, 0xd73027, 0x67001f]
STEP_NAMES = ["under 10%"] + [f"{10 * step}-{10 * step + 10}%" for step in range(1, 10)] + ["over 100%"]

# KLayout's bitmap font has one size for the whole picture and a fixed pitch, so
# every text is drawn from its left end and measured by its length
PITCH = 9
LINE = 18
LABEL_GAP = 8


def step(usage):
    return len(STEPS) - 1 if usage > 1.0 else min(int(usage * 10), len(STEPS) - 2)


def scale_length(die_width_um):
    return max(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000) if length <= die_width_um / 4)


def place_labels(placed_macros, die, scale):
    # Each name stands outside the die beside the edge nearest its macro, so that
    # no name hides a tile. Names that would overlap move one line outwards.
    # Positions are in pixels from the die's top left corner.
    sides = {"west": [], "east": [], "north": [], "south": []}
    for name, (x1, y1, x2, y2) in placed_macros:
        # on a tie, the name goes beside the macro's shorter side
        across = x2 - x1 < y2 - y1
        distances = {"west": (x1 - die[0], across), "east": (die[2] - x2, across),
                     "north": (die[3] - y2, not across), "south": (y1 - die[1], not across)}
        box = ((x1 - die[0]) * scale, (die[3] - y2) * scale, (x2 - die[0]) * scale, (die[3] - y1) * scale)
        sides[min(distances, key=distances.get)].append((name, box))

    die_width = (die[2] - die[0]) * scale
    die_height = (die[3] - die[1]) * scale
    labels = []
    bands = {}
    for side in ("west", "east"):
        below = -LINE
        for name, (left, top, right, bottom) in sorted(sides[side], key=lambda entry: entry[1][1] + entry[1][3]):
            y = max((top + bottom) / 2, below + LINE)
            below = y
            length = len(name) * PITCH
            if side == "west":
                labels.append((name, -LABEL_GAP - length, y, (-LABEL_GAP + 2, y, left, y + 1)))
            else:
                labels.append((name, die_width + LABEL_GAP, y, (right, y, die_width + LABEL_GAP - 2, y + 1)))
        bands[side] = max((len(name) * PITCH + LABEL_GAP + 4 for name, _ in sides[side]), default=0)
    for side in ("north", "south"):
        # A name may sit centred on its leader or beside it. Its leader should
        # cross no name of a row nearer the die, and does only where no row is left.
        placed = []

        def fits(row, start, end, centre, crossing):
            return all((other_row != row or end + PITCH < other_start or start > other_end + PITCH)
                       and (other_row <= row or not start - PITCH <= other_centre <= end + PITCH)
                       and (crossing or other_row >= row or not other_start - PITCH <= centre <= other_end + PITCH)
                       for other_row, other_start, other_end, other_centre in placed)

        for name, (left, top, right, bottom) in sorted(sides[side], key=lambda entry: entry[1][0] + entry[1][2]):
            centre = (left + right) / 2
            length = len(name) * PITCH
            starts = (centre - length / 2, centre - PITCH, centre + PITCH - length)
            row, start = next((row, start) for crossing, row, start in
                              itertools.product((False, True), range(len(placed) + 1), starts)
                              if fits(row, start, start + length, centre, crossing))
            placed.append((row, start, start + length, centre))
            offset = 4 + (row + 0.5) * LINE
            if side == "north":
                labels.append((name, start, -offset, (centre, -offset + LINE / 2, centre + 1, top)))
            else:
                labels.append((name, start, die_height + offset, (centre, bottom, centre + 1, die_height + offset - LINE / 2)))
        bands[side] = (max(row for row, _, _, _ in placed) + 1) * LINE + 6 if placed else 0
    return labels, bands


def draw_map(path, title, die, units, tile, usages, captions, placed_macros, height):
    margin, title_height, caption_height, gap, legend_width = 14, 30, 24, 20, 140
    rows, columns = 2, 3

    # The label bands depend on the scale, and the scale on the bands. The bands
    # only grow, so that the loop ends with every name inside them.
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    bands = {"west": 0, "east": 0, "north": 0, "south": 0}
    while True:
        panel_height = (height - 2 * margin - title_height - (rows - 1) * gap
                        - rows * (caption_height + bands["north"] + bands["south"])) / rows
        scale = panel_height / die_height
        labels, needed = place_labels(placed_macros, die, scale)
        if all(needed[side] <= bands[side] for side in bands):
            break
        bands = {side: max(bands[side], needed[side]) for side in bands}
    panel_width = die_width * scale
    caption_width = max(len(caption) for caption in captions.values()) * PITCH + PITCH
    cell_width = max(bands["west"] + panel_width + bands["east"], caption_width)
    cell_height = caption_height + bands["north"] + panel_height + bands["south"]
    legend_left = margin + columns * cell_width + columns * gap
    width = int(legend_left + legend_width + margin)

    # one layout in pixels, y up, drawn at one pixel a micron
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("MAP")
    groups = ["tiles%d" % index for index in range(len(STEPS))] + ["die", "macro", "line", "text"]
    layer = {name: layout.layer(index + 1, 0) for index, name in enumerate(groups)}

    def text(string, x, y):
        label = db.DText(string, db.DTrans(db.DVector(x, height - y)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layer["text"]).insert(label)

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.DBox(x1, height - y2, x2, height - y1))

    text(title, margin, margin + title_height / 2)
    for index, metal in enumerate(LAYERS):
        left = margin + (index % columns) * (cell_width + gap) + bands["west"]
        upper = margin + title_height + (index // columns) * (cell_height + gap) + caption_height + bands["north"]

        def point(x, y):
            return left + (x - die[0]) * scale, upper + (die[3] - y) * scale

        text(captions[metal], left - bands["west"], upper - bands["north"] - caption_height / 2)
        for (column, row), usage in usages[metal].items():
            x1, y2 = point(die[0] + column * tile, die[1] + row * tile)
            x2, y1 = point(min(die[2], die[0] + (column + 1) * tile), min(die[3], die[1] + (row + 1) * tile))
            box("tiles%d" % step(usage), x1, y1, x2, y2)
        box("die", *point(die[0], die[3]), *point(die[2], die[1]))
        for _, (x1, y1, x2, y2) in placed_macros:
            box("macro", *point(x1, y2), *point(x2, y1))
        for name, x, y, (x1, y1, x2, y2) in labels:
            text(name, left + x, upper + y)
            box("line", left + x1, upper + y1, left + x2, upper + y2)

    # legend: colour steps, layers, tile, macro key and scale bar
    y = margin + title_height + caption_height
    text("tracks used", legend_left, y)
    y += LINE
    for index in reversed(range(len(STEPS))):
        box("tiles%d" % index, legend_left, y, legend_left + 22, y + 14)
        box("die", legend_left, y, legend_left + 22, y + 14)
        text(STEP_NAMES[index], legend_left + 30, y + 7)
        y += 17
    y += LINE
    text(f"layers {LAYERS[0]} to {LAYERS[-1]}", legend_left, y)
    y += LINE
    text(f"tiles of {tile / units:g} um", legend_left, y)
    y += 2 * LINE
    box("macro", legend_left, y - 7, legend_left + 22, y + 7)
    text("macro", legend_left + 30, y)
    y += 2 * LINE
    length = scale_length(die_width / units)
    bar = length * units * scale
    box("line", legend_left, y - 2, legend_left + bar, y + 2)
    box("line", legend_left, y - 6, legend_left + 1, y + 6)
    box("line", legend_left + bar - 1, y - 6, legend_left + bar, y + 6)
    text(f"{length} um", legend_left + bar + 8, y)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", "1")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    # The last layer of the list is drawn on top. The text layer's frame colour
    # marks each text's origin with a dot, so it is white and the texts are black.
    for name in groups:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % layout.get_info(layer[name]).layer
        colour = STEPS[int(name[5:])] if name.startswith("tiles") else 0x000000
        properties.fill_color = colour
        properties.frame_color = 0xffffff if name == "text" else colour
        properties.dither_pattern = 1 if name in ("die", "macro") else 0
        properties.width = 2 if name == "macro" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 1, 0, db.DBox(0, 0, width, height), False)


def percentile(values, share):
    ranked = sorted(values, reverse=True)
    return ranked[max(0, int(len(ranked) * share + 0.5) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--guides")
    parser.add_argument("--tile", type=float, default=4.32)
    parser.add_argument("--height", type=int, default=1100)
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/fakeregfile_*.lef")))
    arguments = parser.parse_args()

    units, die, density, known, text = read_def(arguments.def_file, header_only=bool(arguments.guides))
    placed_macros = macros(arguments.def_file, text, macro_sizes(arguments.lef, units))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design = design.group(1) if design else arguments.def_file
    tile = int(round(arguments.tile * units))
    demand = {}
    if arguments.guides:
        source = "global routes in " + arguments.guides
        title = f"Tracks used by the global routes of {design}"
        wires = []
        for layer, x1, y1, x2, y2 in guides(arguments.guides, known, die):
            wire = guide_segment(layer, x1, y1, x2, y2) if layer in LAYERS else None
            if wire:
                wires.append((layer, *wire))
    else:
        source = "routed wires in " + arguments.def_file
        title = f"Tracks used by the routed wires of {design}"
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
        # Every track of the layer through the tile can carry one tile length of
        # wire. The tiles of the last column and row are cut by the die, and their
        # capacity is taken from the part inside it.
        tile_width = min(tile, die[2] - die[0] - column * tile)
        tile_height = min(tile, die[3] - die[1] - row * tile)
        usage = length / (tile_width * tile_height * density[layer])
        usages[layer][(column, row)] = usage
        worst[(column, row)] = max(worst.get((column, row), 0.0), usage)

    # A layer's tracks used are its wire over the tracks of the whole die. The
    # hottest 1% of the die's tiles, empty ones included, reach the usage given.
    tiles = columns * rows
    area = (die[2] - die[0]) * (die[3] - die[1])
    over = sum(1 for usage in worst.values() if usage >= 0.9)
    print(f"congestion: {source}")
    print(f"congestion: {columns} x {rows} tiles of {arguments.tile} um, {over} at 90% of a layer's tracks or more")
    print(f"{'layer':6} {'wire um':>10} {'tracks used':>12} {'hottest 1%':>11} {'peak':>6} {'over 100%':>10}")
    table = [(layer, usages[layer]) for layer in LAYERS] + [("worst", worst)]
    captions = {}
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
            direction = "horizontal" if horizontal(layer) else "vertical"
            captions[layer] = f"{layer} {direction}, {used} of tracks, peak {100 * peak:.0f}%"
        print(f"{layer:6} {length / units:10.0f} {used:>12} {100 * percentile(values, 0.01):10.0f}% "
              f"{100 * peak:5.0f}% {full:10d}")

    draw_map(arguments.png, title, die, units, tile, usages, captions, placed_macros, arguments.height)


if __name__ == "__main__":
    main()
