#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

from check_eco import DefError, differences, via_names, wiring

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "BEOL")
COUNTED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 8


def digest(texts):
    return hashlib.blake2b("\n".join(sorted(texts)).encode(), digest_size=16).digest()


def first(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def plain(name):
    return name.replace("\\", "")


# A via of the DEF carries a digest of its definition, so that a net through a redefined via counts as changed.
def via_texts(vias):
    return {name: f"{name}#{digest([text]).hex()[:8]}" for name, text in vias.items()}


# layers and vias

def metal_rank(layer, order):
    if layer in order:
        return order[layer]
    match = re.fullmatch(r"M(\d+)", layer)
    return 2 * int(match[1]) if match else 1000


def is_cut(layer, cuts):
    return layer in cuts if cuts else re.fullmatch(r"V\d+", layer) is not None


class Technology:
    def __init__(self):
        self.order = {}
        self.cuts = set()
        self.vias = {}

    def read_lef(self, path):
        layer = None
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if via is not None:
                    if words[0] == "END" and words[1:2] == [via[0]]:
                        self.define(via[0], via[1])
                        via = None
                    elif words[0] == "LAYER":
                        via[1].append(words[1])
                    elif words[0] == "LAYERS":
                        via[1].extend(words[1:4])
                elif words[0] == "VIA" and len(words) in (2, 3) and words[-1] != ";":
                    via = (words[1], [])
                elif words[0] == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif words[0] == "TYPE" and layer is not None:
                    if words[1] in ("ROUTING", "CUT"):
                        self.order[layer] = len(self.order)
                        if words[1] == "CUT":
                            self.cuts.add(layer)
                    layer = None

    def define(self, name, layers):
        cut = [layer for layer in layers if is_cut(layer, self.cuts)]
        metals = sorted({layer for layer in layers if not is_cut(layer, self.cuts)},
                        key=lambda layer: metal_rank(layer, self.order))
        if len(cut) >= 1 and len(metals) == 2:
            self.vias[name] = (metals[0], cut[0], metals[1])

    # A via that neither the DEF nor a LEF defines takes its layers from its name, which fits the kit's VIA12
    # to VIA9Pad.
    def layers(self, name):
        if name not in self.vias:
            match = re.fullmatch(r"VIA(\d)(\d|Pad)", name)
            if not match:
                raise DefError(f"the layers of via {name} are unknown (give the technology LEF with --lef)")
            top = "Pad" if match[2] == "Pad" else f"M{match[2]}"
            self.vias[name] = (f"M{match[1]}", f"V{match[1]}", top)
        return self.vias[name]


# regular wiring

def point(words, index, x, y):
    if words[index + 3] == ")":
        new_x, new_y, extension, after = words[index + 1], words[index + 2], "", index + 4
    else:
        new_x, new_y, extension, after = words[index + 1], words[index + 2], " " + words[index + 3], index + 5
    if new_x == "*":
        new_x = x
    if new_y == "*":
        new_y = y
    if new_x is None or new_y is None:
        raise DefError(f"a path starts with * at {' '.join(words[index:index + 6])}")
    return new_x, new_y, extension, after


# One wiring element is a layer, an optional rule and a path of points, vias, patches and virtual hops. A wire
# keeps its two ends in sorted order so that a path written the other way round compares equal.
def element(words, index, end, technology, via_text, shapes):
    layer = words[index]
    index += 1
    rule = ""
    while index < end and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if words[index] == "TAPER":
            rule += " TAPER"
            index += 1
        else:
            rule += f" {words[index]} {words[index + 1]}"
            index += 2
    x = y = last = None
    mask = ""
    while index < end:
        word = words[index]
        if word == "(":
            x, y, extension, index = point(words, index, x, y)
            here = f"{x} {y}{extension}"
            if last is not None:
                ends = sorted((last, here))
                shapes.append((layer, f"{layer} wire{rule}{mask} {ends[0]} : {ends[1]}"))
            last = here
            mask = ""
        elif word == "MASK":
            mask = f" MASK {words[index + 1]}"
            index += 2
        elif word == "RECT":
            left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
            corners = f"{int(x) + left} {int(y) + bottom} {int(x) + right} {int(y) + top}"
            shapes.append((layer, f"{layer} rect{rule}{mask} {corners}"))
            mask = ""
            index += 7
        elif word == "VIRTUAL":
            x, y, extension, index = point(words, index + 1, x, y)
            here = f"{x} {y}"
            shapes.append((layer, f"{layer} virtual {last} : {here}"))
            last = here
        else:
            orient = ""
            if index + 1 < end and words[index + 1] in ORIENTS:
                orient = " " + words[index + 1]
            bottom, cut, top = technology.layers(word)
            shapes.append((cut, f"{cut} via {via_text.get(word, word)}{orient}{mask} {x} {y}"))
            layer = top if layer == bottom else bottom
            mask = ""
            index += 2 if orient else 1
    return shapes


def parse_net(words, technology, via_text):
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append(f"{words[index + 1]} {words[index + 2]}")
        index = close + 1
    shapes = []
    options = []
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise DefError(f"can't read net {words[1]} at {' '.join(words[index:index + 6])}")
        end = index + 1
        while words[end] not in ("+", ";"):
            end += 1
        option = words[index + 1]
        if option in WIRING:
            options.append(option)
            start = index + 2
            while start < end:
                stop = start + 1
                while stop < end and words[stop] != "NEW":
                    stop += 1
                element(words, start, stop, technology, via_text, shapes)
                start = stop + 1
        else:
            options.append(" ".join(words[index + 1:end]))
        index = end
    return pins, shapes, options


# layout

class Layout:
    def __init__(self):
        self.header = {"UNITS": [], "DIEAREA": [], "ROW": [], "TRACKS": [], "GCELLGRID": []}
        self.counts = {}
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.grid = {}
        self.grid_vias = set()
        self.nets = {}
        self.layers = Counter()
        self.shapes = {}
        self.connections = {}
        self.ended = False


def statements(path, wanted):
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is not None and words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise DefError(f"{path}: a statement in {section} has no end")
                yield section, ["END"]
                section = None
                continue
            if section is None and not statement and words[0] in SECTIONS:
                section = words[0]
                yield section, words
                continue
            if section is not None and section not in wanted:
                continue
            statement += words
            if statement[-1] == ";" or statement[:2] == ["END", "DESIGN"]:
                yield section, statement
                statement = []
    if section or statement:
        raise DefError(f"{path}: the DEF ends inside {section or ' '.join(statement[:4])}")


def read_layout(path, technology, start=None, expected=()):
    layout = Layout()
    wanted = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    read = Counter()
    via_text = {}
    for section, words in statements(path, wanted):
        if section is None:
            if words[0] in layout.header:
                layout.header[words[0]].append(" ".join(words))
            elif words[:2] == ["END", "DESIGN"]:
                layout.ended = True
            continue
        if words[0] == section:
            if section in COUNTED:
                if len(words) < 3 or not words[1].isdigit():
                    raise DefError(f"{path}: can't read the count of {section}")
                layout.counts[section] = int(words[1])
            continue
        if words == ["END"]:
            if section == "VIAS":
                via_text = via_texts(layout.vias)
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: can't read {' '.join(words[:6])} in {section}")
        name = words[1]
        read[section] += 1
        if section == "NETS":
            pins, shapes, options = parse_net(words, technology, via_text)
            for layer, _ in shapes:
                layout.layers[layer] += 1
            key = (digest(pins), digest([text for _, text in shapes] + options))
            if name in layout.nets:
                raise DefError(f"{path}: net {name} is twice in NETS")
            layout.nets[name] = key
            if start is not None and start.nets.get(name, (None, None))[1] != key[1]:
                layout.shapes[name] = Counter(shapes)
            if plain(name) in expected:
                layout.connections[plain(name)] = {plain(pin) for pin in pins}
            continue
        table = {"VIAS": layout.vias, "COMPONENTS": layout.components, "PINS": layout.pins,
                 "SPECIALNETS": layout.grid}[section]
        if name in table:
            raise DefError(f"{path}: {name} is twice in {section}")
        if section == "VIAS":
            table[name] = " ".join(words[2:-1])
            layers = []
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    layers.append(words[index + 1])
                elif word == "LAYERS":
                    layers.extend(words[index + 1:index + 4])
            technology.define(name, layers)
        elif section == "COMPONENTS":
            table[name] = placement(words)
        elif section == "PINS":
            table[name] = " ".join(words[2:-1])
        else:
            table[name] = special_elements(words[2:-1])
            layout.grid_vias |= via_names(wiring(words[2:-1]))

    missing = [key for key in ("UNITS", "DIEAREA", "ROW") if not layout.header[key]]
    missing += [section for section in COUNTED if section not in layout.counts]
    if not layout.ended:
        missing.append("END DESIGN")
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)}")
    for section in COUNTED:
        if read[section] != layout.counts[section]:
            raise DefError(f"{path}: {section} announces {layout.counts[section]} but holds {read[section]}")
    return layout


def placement(words):
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            return master, f"{word} {words[index + 2]} {words[index + 3]} {words[index + 5]}"
        if word == "UNPLACED" and words[index - 1] == "+":
            return master, "UNPLACED"
    return master, ""


def reread_shapes(path, names, technology, via_text):
    shapes = {}
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-" and not statement:
                if words[1] not in names:
                    continue
                statement = words
            elif statement:
                statement += words
            if statement and statement[-1] == ";":
                _, found, _ = parse_net(statement, technology, via_text)
                shapes[statement[1]] = Counter(found)
                statement = []
    return shapes


# comparison

def cell_class(master, status):
    for prefix, name in (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "tap")):
        if master.startswith(prefix):
            return name
    return "macro" if status.startswith("FIXED") else "other"


def special_elements(words):
    elements = Counter()
    current = []
    for word in wiring(words):
        if word == "NEW":
            elements[" ".join(current)] += 1
            current = []
        else:
            current.append(word)
    elements[" ".join(current)] += 1
    return elements


def read_expected(path):
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise DefError(f"{path}:{number}: expected NET INST PIN")
        expected.setdefault(plain(words[0]), set()).add(f"{plain(words[1])} {plain(words[2])}")
    if not expected:
        raise DefError(f"{path} names no connection")
    return expected


def layer_order(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    return (int(match[2]), match[1] == "V") if match else (1000, layer)


def main():
    parser = argparse.ArgumentParser(description="Checks that an ECO changed only the metal and vias of a routed "
                                     "layout.")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology LEF that defines the vias")
    parser.add_argument("--expect-connections", type=Path, help="lines NET INST PIN that the ECO's DEF must hold")
    parser.add_argument("start", type=Path, help="DEF of the routed release layout")
    parser.add_argument("eco", type=Path, help="DEF written by the metal-only ECO")
    args = parser.parse_args()

    technology = Technology()
    try:
        for lef in args.lef:
            technology.read_lef(lef)
        expected = read_expected(args.expect_connections) if args.expect_connections else {}
        start = read_layout(args.start, technology)
        eco = read_layout(args.eco, technology, start, expected)
        changed = {name for name, key in start.nets.items() if eco.nets.get(name, (None, None))[1] != key[1]}
        before = reread_shapes(args.start, changed, technology, via_texts(start.vias)) if changed else {}
    except (DefError, OSError, IndexError, ValueError, TypeError) as error:
        print(f"metal-only check: FAIL (can't run: {error})")
        return 1

    failures = []
    print(f"start: {args.start} with {len(start.components)} cells, {len(start.pins)} pins and {len(start.nets)} nets")
    print(f"eco: {args.eco} with {len(eco.components)} cells, {len(eco.pins)} pins and {len(eco.nets)} nets")

    # outline
    outline = [key for key, lines in start.header.items() if sorted(lines) != sorted(eco.header[key])]
    if outline:
        failures.append("outline")
        print(f"outline: FAIL, {', '.join(outline)} differ")
    else:
        print(f"outline: units, die area, {len(start.header['ROW'])} rows, {len(start.header['TRACKS'])} track "
              f"and {len(start.header['GCELLGRID'])} gcell grid lines equal")

    # cells
    added = sorted(eco.components.keys() - start.components.keys())
    removed = sorted(start.components.keys() - eco.components.keys())
    kept = start.components.keys() & eco.components.keys()
    resized = sorted(name for name in kept if start.components[name][0] != eco.components[name][0])
    moved = sorted(name for name in kept if start.components[name][1] != eco.components[name][1])
    classes = Counter(cell_class(*cell) for cell in start.components.values())
    summary = ", ".join(f"{classes[name]} {name}" for name in ("fill", "decap", "tap", "macro", "other"))
    print(f"cells: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} "
          f"of {len(start.components)} ({summary})")
    shown = {"added": [f"{name} {eco.components[name][0]}" for name in added],
             "removed": [f"{name} {start.components[name][0]}" for name in removed],
             "resized": [f"{name} {start.components[name][0]} to {eco.components[name][0]}" for name in resized],
             "moved": [f"{name} {start.components[name][1]} to {eco.components[name][1]}" for name in moved]}
    for label, names in shown.items():
        if names:
            failures.append(f"cells {label} {len(names)}")
            print(f"  {label}: {first(names)}")

    # pins
    pins = differences(start.pins, eco.pins)
    if pins:
        failures.append(f"pins {len(pins)}")
        print(f"pins: FAIL, {len(pins)} differ: {first(pins)}")
    else:
        print(f"pins: {len(start.pins)} equal")

    # power grid
    special = differences(start.grid, eco.grid)
    used = start.grid_vias & start.vias.keys()
    vias = differences({name: start.vias[name] for name in used}, {name: eco.vias.get(name) for name in used})
    wires = sum(sum(elements.values()) for elements in start.grid.values())
    if not start.grid:
        failures.append("no special nets")
        print("power grid: FAIL, the start has no special nets")
    elif special or vias:
        failures += [f"special nets {len(special)}"] if special else []
        failures += [f"special net vias {len(vias)}"] if vias else []
        for name in special:
            gone = start.grid.get(name, Counter()) - eco.grid.get(name, Counter())
            new = eco.grid.get(name, Counter()) - start.grid.get(name, Counter())
            print(f"power grid: FAIL, {name} lost {sum(gone.values())} and gained {sum(new.values())} wiring elements")
        if vias:
            print(f"power grid: FAIL, via definitions changed: {first(vias)}")
    else:
        print(f"power grid: {len(start.grid)} special nets with {wires} wiring elements and {len(used)} vias equal")
    other_vias = differences(start.vias, eco.vias)
    if other_vias and not vias:
        print(f"vias: {len(other_vias)} definitions of signal wiring differ: {first(other_vias)}")

    # nets
    new_nets = eco.nets.keys() - start.nets.keys()
    gone_nets = start.nets.keys() - eco.nets.keys()
    both = start.nets.keys() & eco.nets.keys()
    connected = {name for name in both if start.nets[name][0] != eco.nets[name][0]}
    rewired = {name for name in both if start.nets[name][1] != eco.nets[name][1]} - connected
    rerouted = new_nets | gone_nets | connected | rewired
    print(f"nets: connections changed {len(connected)}, new {len(new_nets)}, removed {len(gone_nets)}, "
          f"wiring alone changed {len(rewired)}")
    print(f"nets rerouted: {len(rerouted)}" + (f": {first(rerouted)}" if rerouted else ""))

    # layers
    lost = Counter()
    gained = Counter()
    for name in rerouted:
        old = before.get(name, Counter())
        new = eco.shapes.get(name, Counter())
        for (layer, _), count in (old - new).items():
            lost[layer] += count
        for (layer, _), count in (new - old).items():
            gained[layer] += count
    layers = {f"M{n}" for n in range(1, 10)} | {f"V{n}" for n in range(1, 10)}
    layers |= set(start.layers) | set(eco.layers) | set(lost) | set(gained)
    print(f"{'layer':8}{'start':>10}{'removed':>10}{'added':>10}{'eco':>10}")
    for layer in sorted(layers, key=layer_order):
        print(f"{layer:8}{start.layers[layer]:>10}{lost[layer]:>10}{gained[layer]:>10}{eco.layers[layer]:>10}")
    base = sorted(layer for layer in set(lost) | set(gained)
                  if not re.fullmatch(r"[MV][1-9]\d*|Pad", layer))
    if base:
        failures.append(f"wiring on base layers {', '.join(base)}")
        print(f"layers: FAIL, wiring changed on {', '.join(base)}, which are not metal or via layers")

    # expected connections
    if expected:
        missing = sorted(f"{net} {pin}" for net, wanted in expected.items()
                         for pin in wanted - eco.connections.get(net, set()))
        if missing:
            failures.append(f"connections missing {len(missing)}")
            print(f"connections: FAIL, {len(missing)} of {sum(map(len, expected.values()))} missing: {first(missing)}")
        else:
            print(f"connections: {sum(map(len, expected.values()))} expected present")

    print("metal-only check: " + (f"FAIL ({'; '.join(failures)})" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
