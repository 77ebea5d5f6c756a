#!/usr/bin/env python3
"""Route the nets listed in NETS.txt with every other net of a routed DEF held.

usage: held_route.py hold PATCHED.def NETS.txt SCRATCH.def
       held_route.py splice PATCHED.def ROUTED_SCRATCH.def NETS.txt FINAL.def
"""

import os
import re
import sys
from decimal import Decimal

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# net options that a special net takes as they are, with their argument count
CARRIED = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
           "ORIGINAL": 1, "FIXEDBUMP": 0}


def fail(message):
    sys.exit("held_route: " + message)


# technology

class Technology:
    def __init__(self, lef_path, units):
        with open(lef_path) as stream:
            text = re.sub(r'"[^"]*"', '""', stream.read())
        text = re.sub(r"#[^\n]*", "", text)
        self.width = {}
        for name, body in blocks(text, "LAYER"):
            statements = [statement.split() for statement in body.split(";")]
            if ["TYPE", "ROUTING"] not in statements:
                continue
            widths = [words[1] for words in statements if len(words) == 2 and words[0] == "WIDTH"]
            if len(widths) != 1:
                fail(f"{lef_path}: routing layer {name} has {len(widths)} WIDTH statements")
            value = Decimal(widths[0]) * units
            if value != value.to_integral_value():
                fail(f"{lef_path}: width of {name} is not a whole number of DEF units")
            self.width[name] = int(value)
        self.via_layers = {}
        for name, body in blocks(text, "VIA"):
            statements = [statement.split() for statement in body.split(";")]
            self.via_layers[name] = [words[1] for words in statements
                                     if len(words) == 2 and words[0] == "LAYER" and words[1] in self.width]

    def add_def_vias(self, words):
        for entry in def_entries(words):
            name = entry[1]
            layers = []
            for index, word in enumerate(entry):
                if word == "LAYERS":
                    layers = [entry[index + 1], entry[index + 3]]
                elif word in ("RECT", "POLYGON") and entry[index - 1] == "+":
                    if entry[index + 1] in self.width and entry[index + 1] not in layers:
                        layers.append(entry[index + 1])
            self.via_layers[name] = [layer for layer in layers if layer in self.width]

    def other_layer(self, via, layer):
        layers = self.via_layers.get(via)
        if layers is None:
            return None
        if len(layers) != 2 or layer not in layers:
            fail(f"via {via} does not join {layer} to one other routing layer")
        return layers[1] if layers[0] == layer else layers[0]


def blocks(text, kind):
    header = re.compile(r"^[ \t]*%s[ \t]+(\S+)[^;\n]*$" % kind, re.M)
    for match in header.finditer(text):
        name = match.group(1)
        tail = re.compile(r"^[ \t]*END[ \t]+%s[ \t]*$" % re.escape(name), re.M).search(text, match.end())
        if tail is None:
            fail(f"{kind} {name} of the LEF has no END")
        yield name, text[match.end():tail.start()]


def read_rules(words):
    rules = {}
    for entry in def_entries(words):
        name = entry[1]
        layers = {}
        index = 2
        while index < len(entry) - 1:
            if entry[index] == "+" and entry[index + 1] == "LAYER":
                layer = entry[index + 2]
                if entry[index + 3] != "WIDTH":
                    fail(f"nondefault rule {name}: LAYER {layer} has no WIDTH")
                layers[layer] = {"width": int(entry[index + 4])}
                index += 5
                while entry[index] not in ("+", ";"):
                    key = entry[index]
                    if key not in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                        fail(f"nondefault rule {name}: cannot read {key}")
                    layers[layer][key.lower()] = int(entry[index + 1])
                    index += 2
            else:
                index += 1
        rules[name] = layers
    return rules


# DEF text

def section(text, name, required=True):
    head = re.search(r"^%s (\d+) ;[^\n]*\n" % name, text, re.M)
    if head is None:
        if required:
            fail(f"no {name} section")
        return None
    tail = re.compile(r"^END %s\s*$" % name, re.M).search(text, head.end())
    if tail is None:
        fail(f"{name} section has no end")
    return head.start(), head.end(), tail.start(), int(head.group(1))


def def_entries(words):
    entry = []
    for word in words:
        if not entry and word != "-":
            fail(f"expected '-' to begin an entry, found {word!r}")
        entry.append(word)
        if word == ";":
            yield entry
            entry = []
    if entry:
        fail(f"entry {entry[1] if len(entry) > 1 else ''} has no closing ';'")


def located_entries(text, start, end):
    """Entries of a section with their text, from the start of the line of
    '-' to the end of the line of ';'."""
    entries = []
    words = []
    first = None
    for match in TOKEN.finditer(text, start, end):
        word = match.group()
        if first is None:
            if word != "-":
                fail(f"expected '-' to begin an entry, found {word!r} at byte {match.start()}")
            first = match.start()
        words.append(word)
        if word == ";":
            line_start = text.rfind("\n", 0, first) + 1
            line_end = text.find("\n", match.end()) + 1
            if text[line_start:first].strip() or text[match.end():line_end].strip():
                fail(f"entry {words[1]} does not stand on lines of its own")
            entries.append((words, line_start, line_end))
            words = []
            first = None
    if words:
        fail(f"entry {words[1] if len(words) > 1 else ''} has no closing ';'")
    return entries


class Net:
    def __init__(self, words):
        if len(words) < 3 or words[1] == "MUSTJOIN":
            fail(f"cannot read net entry {' '.join(words[:3])}")
        self.name = words[1]
        self.connections = []
        self.options = []
        self.rule = None
        self.wiring = []
        index = 2
        while words[index] == "(":
            close = words.index(")", index)
            self.connections.append(" ".join(words[index:close + 1]))
            index = close + 1
        while words[index] != ";":
            if words[index] != "+":
                fail(f"net {self.name}: cannot read {words[index]!r}")
            keyword = words[index + 1]
            follow = index + 2
            while words[follow] not in ("+", ";"):
                follow += 1
            arguments = words[index + 2:follow]
            if keyword in STATUSES:
                self.wiring.append((keyword, arguments))
            elif keyword == "NONDEFAULTRULE" and len(arguments) == 1:
                self.rule = arguments[0]
                self.options.append(("NONDEFAULTRULE", arguments))
            elif keyword == "PROPERTY" and arguments and len(arguments) % 2 == 0:
                self.options.append((keyword, arguments))
            elif keyword in CARRIED and len(arguments) == CARRIED[keyword]:
                self.options.append((keyword, arguments))
            else:
                fail(f"net {self.name}: cannot read + {keyword} {' '.join(arguments)}")
            index = follow

    def head(self, options):
        line = "    - " + " ".join([self.name] + self.connections)
        for keyword, arguments in options:
            line += " + " + " ".join([keyword] + arguments)
        return line

    def unrouted(self):
        return self.head(self.options) + " ;\n"


# wiring to special shapes

# Each wire segment becomes a rectangle, because a special path has other end
# extensions than a regular one. Vias keep their name and place.
class Converter:
    def __init__(self, technology, rules):
        self.technology = technology
        self.rules = rules

    def width(self, net, layer, rule):
        if layer not in self.technology.width:
            fail(f"net {net.name}: {layer} is not a routing layer")
        if rule is not None:
            if rule not in self.rules:
                fail(f"net {net.name}: nondefault rule {rule} is not in NONDEFAULTRULES")
            if layer in self.rules[rule]:
                settings = self.rules[rule][layer]
                if "wireext" in settings:
                    fail(f"net {net.name}: WIREEXT of rule {rule} on {layer} is not converted")
                width = settings["width"]
            else:
                width = self.technology.width[layer]
        else:
            width = self.technology.width[layer]
        if width % 2:
            fail(f"net {net.name}: odd width {width} on {layer} has no exact half")
        return width

    def special(self, net):
        rects = []
        vias = []
        for status, words in net.wiring:
            if status == "NOSHIELD":
                fail(f"net {net.name}: NOSHIELD wiring is not converted")
            self.path(net, status, words, rects, vias)
        # A special net has no nondefault rule. Its widths are in the shapes,
        # and its spacing is no longer known to the router.
        options = [option for option in net.options if option[0] != "NONDEFAULTRULE"]
        lines = [net.head(options)]
        for layer, mask, box in rects:
            mask_text = f" + MASK {mask}" if mask else ""
            lines.append(f"      + RECT {layer}{mask_text} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
        previous = None
        for status, layer, x, y, via, mask in vias:
            lead = "NEW" if status == previous else "+ " + status
            mask_text = f"MASK {mask} " if mask else ""
            lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {mask_text}{via}")
            previous = status
        return "\n".join(lines) + " ;\n", len(rects), len(vias)

    def path(self, net, status, words, rects, vias):
        index = 0
        layer = None
        rule = None
        point = None
        mask = None

        def number(word, previous):
            if word == "*":
                if previous is None:
                    fail(f"net {net.name}: '*' with no point before it")
                return previous
            try:
                return int(word)
            except ValueError:
                fail(f"net {net.name}: cannot read coordinate {word!r}")

        while index < len(words):
            word = words[index]
            if index == 0 or word == "NEW":
                if word == "NEW":
                    index += 1
                layer = words[index]
                rule = net.rule
                index += 1
                point = None
                mask = None
                if index < len(words) and words[index] == "TAPER":
                    rule = None
                    index += 1
                elif index < len(words) and words[index] == "TAPERRULE":
                    rule = words[index + 1]
                    index += 2
                if index < len(words) and words[index] == "STYLE":
                    fail(f"net {net.name}: STYLE wiring is not converted")
                width = self.width(net, layer, rule)
                continue
            if word == "MASK":
                mask = words[index + 1]
                if not re.fullmatch(r"[0-9A-Fa-f]+", mask):
                    fail(f"net {net.name}: cannot read MASK {mask}")
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"net {net.name}: cannot read point {' '.join(values)}")
                x = number(values[0], point[0] if point else None)
                y = number(values[1], point[1] if point else None)
                extension = number(values[2], None) if len(values) == 3 else width // 2
                if point is not None:
                    rects.append((layer, mask, self.segment(net, point, (x, y, extension), width)))
                elif mask is not None:
                    fail(f"net {net.name}: MASK before the first point of a path")
                point = (x, y, extension)
                mask = None
                index = close + 1
                continue
            if word == "VIRTUAL":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    fail(f"net {net.name}: cannot read VIRTUAL point")
                x = number(words[index + 2], point[0] if point else None)
                y = number(words[index + 3], point[1] if point else None)
                point = (x, y, width // 2)
                mask = None
                index += 5
                continue
            if word == "RECT":
                if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                    fail(f"net {net.name}: cannot read RECT")
                offsets = [number(value, None) for value in words[index + 2:index + 6]]
                box = (point[0] + offsets[0], point[1] + offsets[1],
                       point[0] + offsets[2], point[1] + offsets[3])
                rects.append((layer, mask, box))
                mask = None
                index += 7
                continue
            other = self.technology.other_layer(word, layer)
            if other is None:
                fail(f"net {net.name}: cannot read {word!r}")
            if point is None:
                fail(f"net {net.name}: via {word} with no point")
            # The reader refuses an orientation on a special via, even N, which
            # is the via as drawn and is left out.
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                if words[index + 1] != "N":
                    fail(f"net {net.name}: via {word} turned {words[index + 1]} has no special form")
                index += 1
            vias.append((status, layer, point[0], point[1], word, mask))
            mask = None
            layer = other
            width = self.width(net, layer, rule)
            point = (point[0], point[1], width // 2)
            index += 1

    def segment(self, net, start, end, width):
        half = width // 2
        (x1, y1, e1), (x2, y2, e2) = start, end
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
            return (x1 - e1, y1 - half, x2 + e2, y1 + half)
        if x1 == x2 and y1 != y2:
            if y1 > y2:
                (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
            return (x1 - half, y1 - e1, x1 + half, y2 + e2)
        if x1 == x2 and y1 == y2:
            fail(f"net {net.name}: zero-length segment at ( {x1} {y1} ) has no direction")
        fail(f"net {net.name}: diagonal segment from ( {x1} {y1} ) to ( {x2} {y2} )")


# commands

def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return set(names)


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match is None:
        fail("no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def check_count(name, declared, entries):
    if declared != len(entries):
        fail(f"{name} declares {declared} entries and holds {len(entries)}")


def converter_for(text):
    technology = Technology(TECH_LEF, def_units(text))
    vias = section(text, "VIAS", required=False)
    if vias:
        technology.add_def_vias(TOKEN.findall(text, vias[1], vias[2]))
    rules = section(text, "NONDEFAULTRULES", required=False)
    rules = read_rules(TOKEN.findall(text, rules[1], rules[2])) if rules else {}
    return Converter(technology, rules)


def hold(patched_path, names_path, scratch_path):
    with open(patched_path) as stream:
        text = stream.read()
    names = read_names(names_path)
    converter = converter_for(text)

    nets = section(text, "NETS")
    net_entries = located_entries(text, nets[1], nets[2])
    check_count("NETS", nets[3], net_entries)
    special = section(text, "SPECIALNETS", required=False)
    if special:
        check_count("SPECIALNETS", special[3], located_entries(text, special[1], special[2]))
    missing = names - {words[1] for words, _, _ in net_entries}
    if missing:
        fail(f"{len(missing)} nets of {names_path} are not in the NETS section: {' '.join(sorted(missing)[:10])}")

    held = []
    kept = []
    rect_count = 0
    via_count = 0
    for words, _, _ in net_entries:
        net = Net(words)
        if net.name in names:
            kept.append(net.unrouted())
        else:
            entry, rects, vias_made = converter.special(net)
            held.append(entry)
            rect_count += rects
            via_count += vias_made

    with open(scratch_path, "w") as stream:
        if special:
            stream.write(text[:special[0]])
            stream.write(f"SPECIALNETS {special[3] + len(held)} ;\n")
            stream.write(text[special[1]:special[2]])
            stream.writelines(held)
            stream.write(text[special[2]:nets[0]])
        else:
            stream.write(text[:nets[0]])
            stream.write(f"SPECIALNETS {len(held)} ;\n")
            stream.writelines(held)
            stream.write("END SPECIALNETS\n")
        stream.write(f"NETS {len(kept)} ;\n")
        stream.writelines(kept)
        stream.write(text[nets[2]:])
    print(f"hold: {len(held)} nets held as special wiring ({rect_count} rectangles, {via_count} vias), "
          f"{len(kept)} nets left to route")


def splice(patched_path, scratch_path, names_path, final_path):
    with open(patched_path) as stream:
        text = stream.read()
    with open(scratch_path) as stream:
        scratch = stream.read()
    names = read_names(names_path)
    converter = converter_for(text)

    nets = section(text, "NETS")
    net_entries = located_entries(text, nets[1], nets[2])
    check_count("NETS", nets[3], net_entries)
    scratch_nets = section(scratch, "NETS")
    routed = {}
    for words, start, end in located_entries(scratch, scratch_nets[1], scratch_nets[2]):
        routed[words[1]] = (words, scratch[start:end])

    replaced = 0
    pieces = [text[:nets[1]]]
    cursor = nets[1]
    for words, start, end in net_entries:
        name = words[1]
        if name not in names:
            continue
        if name not in routed:
            fail(f"net {name} is not in the routed scratch DEF")
        new_words, new_text = routed[name]
        old_net = Net(words)
        new_net = Net(new_words)
        # a net left with one pin, such as the output of a cell whose loads
        # moved away, has nothing to route
        if not new_net.wiring and len(new_net.connections) > 1:
            fail(f"net {name} is not routed in the scratch DEF")
        if sorted(old_net.connections) != sorted(new_net.connections):
            fail(f"net {name} has other connections in the scratch DEF")
        # every shape of the new routing must read back, its vias included
        converter.special(new_net)
        pieces.append(text[cursor:start])
        pieces.append(new_text)
        cursor = end
        replaced += 1
    missing = names - {words[1] for words, _, _ in net_entries}
    if missing:
        fail(f"{len(missing)} nets of {names_path} are not in {patched_path}: {' '.join(sorted(missing)[:10])}")
    pieces.append(text[cursor:])

    with open(final_path, "w") as stream:
        stream.writelines(pieces)
    print(f"splice: {replaced} nets routed into {final_path}")


def main():
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "hold":
            hold(*sys.argv[2:])
        elif len(sys.argv) == 6 and sys.argv[1] == "splice":
            splice(*sys.argv[2:])
        else:
            sys.exit(__doc__)
    except (IndexError, ValueError) as error:
        fail(f"cannot read an entry to its end ({error})")


if __name__ == "__main__":
    main()
