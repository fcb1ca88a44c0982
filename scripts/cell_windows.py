#!/usr/bin/env python3
"""Lists the sign-off's DRC windows that hold standard cells.

The die is cut as the sign-off's DRC cuts it: evenly into as many windows across and up as 10 um squares fill,
rounded up. A window holds standard cells when the outline of any placed cell that is not a macro (fillers, taps
and decaps too) overlaps it. The windows are written as "x y", the indices on that grid, one a line, for
drc_windows.py --want. A DEF or LEF that can't be read, or a cell without a size, is an error."""
import argparse
import math
import sys
from pathlib import Path

TILE_UM = 10.0


def read_sizes(lefs):
    sizes = {}
    blocks = set()
    for lef in lefs:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                if words[1] == "BLOCK":
                    blocks.add(macro)
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        sys.exit("cell windows: no cell sizes in " + " ".join(map(str, lefs)))
    return sizes, blocks


def read_def(path):
    units = die = None
    cells = []
    statement = []
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside:
            statement += words
            if statement[-1] == ";":
                cells.append(statement)
                statement = []
    if units is None or die is None or not cells:
        sys.exit(f"cell windows: {path} lacks units, a die area or components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path, help="the final layout")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="a cell or macro LEF; repeat")
    parser.add_argument("--out", type=Path, required=True, help="file that receives the windows")
    args = parser.parse_args()
    sizes, blocks = read_sizes(args.lef)
    units, die, cells = read_def(args.def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / TILE_UM - 1e-9)
    rows = math.ceil(height / TILE_UM - 1e-9)
    step_x, step_y = width / columns, height / rows
    held = set()
    placed = 0
    for words in cells:
        master = words[2]
        if master in blocks:
            continue
        if "(" not in words:
            continue
        if master not in sizes:
            sys.exit(f"cell windows: no size for {master}")
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        orient = words[at + 4]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        placed += 1
        for column in range(int(x // step_x), min(columns, math.ceil((x + w) / step_x - 1e-9))):
            for row in range(int(y // step_y), min(rows, math.ceil((y + h) / step_y - 1e-9))):
                held.add((column, row))
    args.out.write_text("".join(f"{column} {row}\n" for column, row in sorted(held)))
    print(f"cell windows: {placed} cells over {len(held)} of {columns * rows} windows "
          f"({columns} x {rows} of {step_x:.3f} x {step_y:.3f} um)")


if __name__ == "__main__":
    main()
