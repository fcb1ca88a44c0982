#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

INTERFACES = (
    ("clk_*", "clocks"),
    ("rst_*", "resets"),
    ("in_*", "ingest stream"),
    ("out_*", "egress stream"),
    ("desc_*", "descriptor stream"),
    ("reg_*", "register port"),
    ("test_mode", "test controls"),
    ("scan_en", "test controls"),
    ("scan_*", "scan"),
)
EDGES = ("west", "north", "east", "south")
SUPPLIES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# orientation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def tokens(line):
    return re.findall(r"[()]|[^\s()]+", line)


def read_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError(f"no point at {' '.join(words[index:index + 4])}")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def parse_pin(words):
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key == "PORT" or (key in ("LAYER", "POLYGON") + PLACEMENTS and not ports):
            ports.append({"rectangles": [], "place": None})
            if key == "PORT":
                continue
        if key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            points = []
            while index < len(words) and words[index] == "(":
                x, y, index = read_point(words, index)
                points.append((x, y))
            ports[-1]["rectangles"].append((layer, points))
        elif key in PLACEMENTS:
            x, y, index = read_point(words, index)
            ports[-1]["place"] = (x, y, words[index])
            index += 1

    # shapes in die coordinates
    for port in ports:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        x0, y0, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise DefError(f"pin {pin['name']} has the orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, points in port["rectangles"]:
            moved = [turn(x, y) for x, y in points]
            xs = [x0 + x for x, _ in moved]
            ys = [y0 + y for _, y in moved]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin["shapes"]:
        raise DefError(f"pin {pin['name']} has no shape")
    pin["shapes"].sort()
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = tokens(line)
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";":
                if statement[0] != "-":
                    raise DefError(f"{path}: can't read {' '.join(statement[:6])} in PINS")
                try:
                    pins.append(parse_pin(statement))
                except DefError as error:
                    raise DefError(f"{path}: {error}") from None
                except (IndexError, ValueError):
                    raise DefError(f"{path}: can't read pin {statement[1]}") from None
                statement = []
        else:
            raise DefError(f"{path}: no PINS section, or it has no end")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before PINS")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a pin is named twice")
    return {"path": path, "units": units, "die": die, "pins": pins}


def interface(name):
    for pattern, title in INTERFACES:
        if fnmatch.fnmatchcase(name, pattern):
            return title
    raise DefError(f"port {name} belongs to no interface")


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_order(layout):
    x_min, y_min, x_max, y_max = layout["die"]
    edges = {edge: [] for edge in EDGES}
    for pin in layout["pins"]:
        if pin["use"] in SUPPLIES:
            continue
        left = min(shape[1] for shape in pin["shapes"])
        bottom = min(shape[2] for shape in pin["shapes"])
        right = max(shape[3] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        gaps = {"west": left - x_min, "north": y_max - top, "east": x_max - right, "south": bottom - y_min}
        edge = min(EDGES, key=lambda side: gaps[side])
        x = (left + right) / 2
        y = (bottom + top) / 2
        layers = sorted({shape[0] for shape in pin["shapes"]})
        edges[edge].append({
            "edge": edge,
            "name": pin["name"],
            "direction": pin["direction"].lower(),
            "layer": "+".join(layers),
            "x": x,
            "y": y,
            "along": x if edge in ("north", "south") else y,
            "shapes": pin["shapes"],
            "interface": interface(pin["name"]),
        })

    # Each edge is counted from its north or west end, as the flow places the ports: west and east from north to
    # south, north and south from west to east.
    for edge, pins in edges.items():
        descending = edge in ("west", "east")
        pins.sort(key=lambda pin: (-pin["along"] if descending else pin["along"], pin["layer"], pin["name"]))
        for order, pin in enumerate(pins, 1):
            pin["order"] = order
    return edges


def supplies(layout):
    return {pin["name"]: pin["shapes"] for pin in layout["pins"] if pin["use"] in SUPPLIES}


def microns(value, units):
    digits = len(str(units)) - 1
    return f"{value / units:.{digits}f}"


def write_csv(layout, edges, path):
    units = layout["units"]
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["edge", "order", "port", "direction", "layer", "x_um", "y_um", "interface"])
        for edge in EDGES:
            for pin in edges[edge]:
                table.writerow([edge, pin["order"], pin["name"], pin["direction"], pin["layer"],
                                microns(pin["x"], units), microns(pin["y"], units), pin["interface"]])


# runs of neighbouring pins of one port, a bus in one row
def runs(pins):
    groups = []
    for pin in pins:
        base, bit = split_bus(pin["name"])
        if groups and groups[-1]["port"] == base and bit is not None and groups[-1]["bits"][-1] is not None:
            groups[-1]["pins"].append(pin)
            groups[-1]["bits"].append(bit)
        else:
            groups.append({"port": base, "pins": [pin], "bits": [bit]})
    return groups


def bit_range(bits):
    if bits[0] is None:
        return "\\-"
    if len(bits) == 1:
        return str(bits[0])
    step = bits[1] - bits[0]
    if step in (1, -1) and all(later - earlier == step for earlier, later in zip(bits, bits[1:])):
        return f"{bits[0]} to {bits[-1]}"
    return ", ".join(str(bit) for bit in bits)


def layer_list(pins):
    layers = []
    for pin in pins:
        if pin["layer"] not in layers:
            layers.append(pin["layer"])
    return ", ".join(layers)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_rst(layout, edges, path, command):
    units = layout["units"]
    x_min, y_min, x_max, y_max = layout["die"]
    placed = [edge for edge in EDGES if edges[edge]]
    sides = f"{placed[0]} edge" if len(placed) == 1 else ", ".join(placed[:-1]) + f" and {placed[-1]} edges"
    text = (
        f"The block has {sum(len(edges[edge]) for edge in placed)} signal pins on its {sides}, in a die of "
        f"{microns(x_max - x_min, units)} x {microns(y_max - y_min, units)} um.  Each edge is counted from its north or west end, so the west edge "
        "runs from north to south and the north and south edges run from west to east.  A position is the "
        "coordinate of the pin's centre along its edge, in um from the die's lower left corner, which is y on the "
        "west and east edges and x on the north and south edges.  The supply pins VDD and VSS are the M9 straps of "
        "the block's mesh and are not listed."
    )
    lines = [
        f".. Generated by scripts/pin_order.py from {layout['path']}, not edited by hand:",
        f"   {command}",
        "",
        *textwrap.wrap(text, 100, break_on_hyphens=False),
        "",
    ]
    summary = []
    for edge in placed:
        pins = edges[edge]
        summary.append([edge, len(pins), ", ".join(sorted({pin["layer"] for pin in pins})),
                        microns(pins[0]["along"], units), microns(pins[-1]["along"], units),
                        microns(abs(pins[-1]["along"] - pins[0]["along"]), units)])
    lines += table(["edge", "pins", "layers", "first", "last", "span"], summary)

    for edge in placed:
        title = f"{edge.capitalize()} edge"
        lines += ["", title, "~" * len(title), ""]
        rows = []
        for group in runs(edges[edge]):
            pins = group["pins"]
            first = pins[0]["order"]
            last = pins[-1]["order"]
            rows.append([str(first) if first == last else f"{first} to {last}", f"``{group['port']}``",
                         bit_range(group["bits"]), len(pins), pins[0]["interface"], layer_list(pins),
                         microns(pins[0]["along"], units), microns(pins[-1]["along"], units),
                         microns(abs(pins[-1]["along"] - pins[0]["along"]), units)])
        lines += table(["order", "port", "bits", "pins", "interface", "layers", "first", "last", "span"], rows)
    Path(path).write_text("\n".join(lines) + "\n")


def describe(pin, units):
    return f"{pin['name']} on {pin['layer']} at ({microns(pin['x'], units)}, {microns(pin['y'], units)})"


def outline(shapes, units):
    return ", ".join(
        f"{layer} ({microns(x0, units)}, {microns(y0, units)}) to ({microns(x1, units)}, {microns(y1, units)})"
        for layer, x0, y0, x1, y1 in shapes
    )


def first_difference(reference, other):
    if reference["units"] != other["units"]:
        return f"units {reference['units']} and {other['units']}"
    units = reference["units"]
    if reference["die"] != other["die"]:
        return f"die area {reference['die']} and {other['die']}"
    ours = pin_order(reference)
    theirs = pin_order(other)
    names = {pin["name"] for pins in ours.values() for pin in pins}
    other_names = {pin["name"] for pins in theirs.values() for pin in pins}
    if names != other_names:
        missing = sorted(names - other_names)
        extra = sorted(other_names - names)
        return f"pins only in {reference['path']}: {missing[:8]}, only in {other['path']}: {extra[:8]}"
    for edge in EDGES:
        for order in range(max(len(ours[edge]), len(theirs[edge]))):
            pin = ours[edge][order] if order < len(ours[edge]) else None
            other_pin = theirs[edge][order] if order < len(theirs[edge]) else None
            if pin is None or other_pin is None:
                return f"{edge} edge has {len(ours[edge])} pins and {len(theirs[edge])}"
            place = (pin["name"], pin["layer"], pin["x"], pin["y"])
            if place != (other_pin["name"], other_pin["layer"], other_pin["x"], other_pin["y"]):
                return f"{edge} edge pin {order + 1} is {describe(pin, units)} and {describe(other_pin, units)}"
            if pin["shapes"] != other_pin["shapes"]:
                return (f"{edge} edge pin {order + 1} {pin['name']} has the shapes {outline(pin['shapes'], units)} and "
                        f"{outline(other_pin['shapes'], units)}")
    ours = supplies(reference)
    theirs = supplies(other)
    for name in sorted(ours.keys() | theirs.keys()):
        shapes = ours.get(name, [])
        other_shapes = theirs.get(name, [])
        if len(shapes) != len(other_shapes):
            return f"supply pin {name} has {len(shapes)} shapes and {len(other_shapes)}"
        for shape, other_shape in zip(shapes, other_shapes):
            if shape != other_shape:
                return f"supply pin {name} has the shape {outline([shape], units)} and {outline([other_shape], units)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="writes the pin order of a final DEF, or compares it with another's")
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("--csv", help="pin order file, one pin a row")
    parser.add_argument("--rst", help="pin order tables, one an edge")
    parser.add_argument("--compare", metavar="OTHER_DEF", help="DEF whose pin order must equal this one's")
    arguments = parser.parse_args()
    if not (arguments.csv or arguments.rst or arguments.compare):
        parser.error("give --csv, --rst or --compare")

    try:
        layout = read_def(arguments.def_path)
        edges = pin_order(layout)
        if not any(edges.values()):
            raise DefError(f"{arguments.def_path}: no signal pins")
        if arguments.csv:
            write_csv(layout, edges, arguments.csv)
        if arguments.rst:
            write_rst(layout, edges, arguments.rst,
                      f"python3 scripts/pin_order.py {arguments.def_path} --rst {arguments.rst}")
        counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES if edges[edge])
        print(f"{arguments.def_path}: {counts}")
        if arguments.compare:
            other = read_def(arguments.compare)
            difference = first_difference(layout, other)
            if difference:
                print(f"pin order differs: {difference}")
                return 1
            print(f"pin order equal: {arguments.compare} has the same {sum(map(len, edges.values()))} signal pins "
                  "in the same order, layers and places, and the same supply pins")
    except (DefError, OSError) as error:
        print(f"pin order failed: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
