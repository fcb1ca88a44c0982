#!/usr/bin/env python3
import argparse
import hashlib
import math
import sys
from collections import Counter
from pathlib import Path

from check_eco import DefError
from check_metal_eco import ORIENTS, WIRING, Technology, layer_order, statements

USAGE = """\
Lists the DRC windows that a metal-only ECO's rerouting touches. A net differs when the segments, patches and
vias of its regular wiring in NETS differ between the two DEFs, in any order; a net new in NEW.def or gone from it
counts too. Every window that holds any wiring of such a net, in NEW.def or removed from BASE.def, is listed as
"x y", the indices of the window on the grid. A segment is taken by its center line and a via by its point.

By default the grid is of TILE um squares from the die's origin, as drc_windows.py places the windows it drew.
With --split the die is cut into equal windows instead, as many across as TILE um squares fill, rounded up,
which is how the sign-off's DRC cuts it."""


# wiring

def point(words, index, x, y):
    close = words.index(")", index)
    values = words[index + 1:close]
    new_x = x if values[0] == "*" else int(values[0])
    new_y = y if values[1] == "*" else int(values[1])
    if new_x is None or new_y is None:
        raise DefError(f"a path starts with * at {' '.join(words[index:index + 6])}")
    return new_x, new_y, " ".join(values[2:]), close + 1


# One path gives its elements as (key, layer, box); the key holds a wire's ends in sorted order, so that a path
# written the other way round compares equal.
def path(words, index, end, technology, elements):
    layer = words[index]
    index += 1
    rule = ""
    while index < end and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        step = 1 if words[index] == "TAPER" else 2
        rule += " " + " ".join(words[index:index + step])
        index += step
    x = y = None
    last = None
    mask = ""
    while index < end:
        word = words[index]
        if word == "(":
            x, y, extension, index = point(words, index, x, y)
            if last is not None:
                ends = sorted((last, (x, y, extension)))
                box = (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                elements.append((f"{layer} wire{rule}{mask} {ends[0]} {ends[1]}", layer, box))
            last = (x, y, extension)
            mask = ""
        elif word == "MASK":
            mask = f" MASK {words[index + 1]}"
            index += 2
        elif word == "RECT":
            left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
            box = (x + left, y + bottom, x + right, y + top)
            elements.append((f"{layer} rect{rule}{mask} {box}", layer, box))
            mask = ""
            index += 7
        elif word == "VIRTUAL":
            x, y, _, index = point(words, index + 1, x, y)
            last = (x, y, "")
        else:
            orient = words[index + 1] if index + 1 < end and words[index + 1] in ORIENTS else ""
            bottom, cut, top = technology.layers(word)
            elements.append((f"{cut} via {word} {orient}{mask} {x} {y}", cut, (x, y, x, y)))
            layer = top if layer == bottom else bottom
            mask = ""
            index += 2 if orient else 1


def net_wiring(words, technology):
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    elements = []
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise DefError(f"can't read net {words[1]} at {' '.join(words[index:index + 6])}")
        end = index + 1
        while words[end] not in ("+", ";"):
            end += 1
        if words[index + 1] in WIRING:
            start = index + 2
            while start < end:
                stop = start + 1
                while stop < end and words[stop] != "NEW":
                    stop += 1
                path(words, start, stop, technology, elements)
                start = stop + 1
        index = end
    return elements


def digest(elements):
    return hashlib.blake2b("\n".join(sorted(key for key, _, _ in elements)).encode(), digest_size=16).digest()


# layouts

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.nets = {}
        self.wiring = {}


# The first reading keeps a digest of each net's wiring, and the wiring itself only of the nets named in keep, or
# of those whose digest differs from the one in start.
def read_def(path, technology, keep=(), start=None):
    design = Design()
    for section, words in statements(path, {"VIAS", "NETS"}):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            continue
        if words[0] == section or words == ["END"]:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: can't read {' '.join(words[:6])} in {section}")
        if section == "VIAS":
            layers = []
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    layers.append(words[index + 1])
                elif word == "LAYERS":
                    layers.extend(words[index + 1:index + 4])
            technology.define(words[1], layers)
            continue
        name = words[1]
        elements = net_wiring(words, technology)
        design.nets[name] = digest(elements)
        if name in keep or (start is not None and start.nets.get(name) != design.nets[name]):
            design.wiring[name] = elements
    if design.units is None or design.die is None or not design.nets:
        raise DefError(f"{path}: no UNITS, DIEAREA or NETS")
    return design


# windows

class Grid:
    def __init__(self, die, units, tile, split):
        width = die[2] - die[0]
        height = die[3] - die[1]
        self.columns = math.ceil(width / units / tile - 1e-9)
        self.rows = math.ceil(height / units / tile - 1e-9)
        if split:
            self.origin = die[:2]
            self.step = (width / self.columns, height / self.rows)
        else:
            self.origin = (0, 0)
            self.step = (tile * units, tile * units)

    def index(self, value, axis, count):
        return min(max(int((value - self.origin[axis]) // self.step[axis]), 0), count - 1)

    def windows(self, box):
        left, bottom, right, top = box
        return {(x, y)
                for x in range(self.index(left, 0, self.columns), self.index(right, 0, self.columns) + 1)
                for y in range(self.index(bottom, 1, self.rows), self.index(top, 1, self.rows) + 1)}


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", type=Path, help="DEF of the release")
    parser.add_argument("new", type=Path, help="DEF of the metal-only ECO")
    parser.add_argument("--tile", type=float, default=10.0, help="window size in um (default 10)")
    parser.add_argument("--split", action="store_true", help="cut the die into equal windows of about TILE um")
    parser.add_argument("--out", type=Path, help="file that receives the windows, one \"x y\" a line")
    parser.add_argument("--changed-out", type=Path, help="file that receives the windows of the changed wiring itself")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology LEF that defines the vias")
    args = parser.parse_args()

    technology = Technology()
    try:
        for lef in args.lef:
            technology.read_lef(lef)
        base = read_def(args.base, technology)
        new = read_def(args.new, technology, start=base)
        gone = base.nets.keys() - new.nets.keys()
        changed = {name for name, key in base.nets.items() if new.nets.get(name) != key}
        before = read_def(args.base, technology, keep=changed).wiring if changed else {}
    except (DefError, OSError, IndexError, ValueError) as error:
        print(f"rerouted windows: FAIL (can't run: {error})")
        return 1
    if base.die != new.die or base.units != new.units:
        print(f"rerouted windows: FAIL (die areas or units differ: {base.die} and {new.die})")
        return 1
    grid = Grid(base.die, base.units, args.tile, args.split)
    step_x, step_y = (step / base.units for step in grid.step)
    print(f"grid: {grid.columns} x {grid.rows} windows of {step_x:.3f} x {step_y:.3f} um"
          + (", the die cut evenly" if args.split else " from the origin"))

    # nets
    added = new.nets.keys() - base.nets.keys()
    differing = sorted(changed | added)
    windows = set()
    touched = set()
    layers = Counter()
    print(f"nets: {len(base.nets)} in base, {len(new.nets)} in new; {len(differing)} differ "
          f"({len(added)} new, {len(gone)} gone, {len(differing) - len(added) - len(gone)} rerouted)")
    print(f"{'net':40} {'state':9} {'removed':>8} {'added':>8} {'windows':>8}  layers")
    for name in differing:
        old = before.get(name, [])
        wiring = new.wiring.get(name, [])
        old_keys = Counter(key for key, _, _ in old)
        new_keys = Counter(key for key, _, _ in wiring)
        removed = old_keys - new_keys
        gained = new_keys - old_keys
        lost = [element for element in old if removed[element[0]] > 0]
        own = set()
        for _, _, box in wiring + lost:
            own |= grid.windows(box)
        for key, layer, box in old + wiring:
            if key in removed or key in gained:
                touched |= grid.windows(box)
        windows |= own
        names = sorted({layer for key, layer, _ in old + wiring if key in removed or key in gained},
                       key=layer_order)
        layers.update(names)
        state = "new" if name in added else ("gone" if name in gone else "rerouted")
        print(f"{name:40} {state:9} {sum(removed.values()):>8} {sum(gained.values()):>8} {len(own):>8}  "
              f"{' '.join(names)}")
    ranked = sorted(layers.items(), key=lambda item: layer_order(item[0]))
    counts = ", ".join(f"{layer} {count}" for layer, count in ranked)
    print(f"nets by layer of the changed wiring: {counts or 'none'}")

    # windows
    ordered = sorted(windows, key=lambda place: (place[1], place[0]))
    print(f"windows: {len(windows)} of {grid.columns * grid.rows} hold wiring of the nets that differ, "
          f"{len(touched)} of them the changed wiring itself")
    for first in range(0, len(ordered), 16):
        print(", ".join(f"{x} {y}" for x, y in ordered[first:first + 16]))
    wired = sorted(touched, key=lambda place: (place[1], place[0]))
    print("windows of the changed wiring itself:")
    for first in range(0, len(wired), 16):
        print(", ".join(f"{x} {y}" for x, y in wired[first:first + 16]))
    if args.out:
        args.out.write_text("".join(f"{x} {y}\n" for x, y in ordered))
    if args.changed_out:
        args.changed_out.write_text("".join(f"{x} {y}\n" for x, y in wired))
    if not differing:
        print("rerouted windows: no net differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
