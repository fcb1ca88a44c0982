#!/usr/bin/env python3
"""Windows that the sign-off's DRC checked, over several runs.

Each argument is the folder of a sign-off run that ran the drc check.  Its drc folder holds one GDS clip
(windowN.gds) for each window that the deck ran on, and its report.json the check's verdict and violations.  The
script prints each run's verdict, violations and number of windows, how many of them no run before it drew, how
many different windows the runs checked in all, and a map of the 10 um grid with the places drawn.  A run without the
check, its verdict or its clips is an error.  Given a file of wanted places, it also counts those drawn and names the
others.
"""
import argparse
import glob
import hashlib
import json
import math
import os
import statistics
import sys

import klayout.db as db

# A window is placed on the 10 um grid by the median center of its small shapes, which lie mostly inside it.
TILE_UM = 10.0
SMALL_UM = 2.0
DIE_AREA = (235, 0)


# The clips keep whole shapes that cross their window, so no bounding box names the window; the digest of every
# shape's layer and box does, since the same window always gives the same clip.
def digest(path, split=False):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = []
    centers_x = []
    centers_y = []
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            shapes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
            if box.width() * layout.dbu < SMALL_UM and box.height() * layout.dbu < SMALL_UM:
                centers_x.append((box.left + box.right) / 2 * layout.dbu)
                centers_y.append((box.bottom + box.top) / 2 * layout.dbu)
            if (info.layer, info.datatype) == DIE_AREA:
                die = box.to_dtype(layout.dbu)
            iterator.next()
    if not shapes or not centers_x:
        sys.exit("no shapes in " + path)
    center = (statistics.median(centers_x), statistics.median(centers_y))
    if split:
        if die is None:
            sys.exit("no die area (%d/%d) in %s" % (DIE_AREA + (path,)))
        place = tuple(int((center[axis] - origin) // step) for axis, origin, step in
                      zip((0, 1), (die.left, die.bottom), split_steps(die)))
    else:
        place = (int(center[0] // TILE_UM), int(center[1] // TILE_UM))
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest(), place, die


# The clips fit the die cut evenly into as many windows as 10 um squares would fill, a little under 10 um each, so
# the sign-off's windows drift off the 10 um grid from the origin.
def split_steps(die):
    columns = math.ceil(die.width() / TILE_UM - 1e-9)
    rows = math.ceil(die.height() / TILE_UM - 1e-9)
    return die.width() / columns, die.height() / rows


def read_wanted(path):
    wanted = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or not all(word.isdigit() for word in words):
                sys.exit("%s:%d: expected a window as \"x y\"" % (path, number))
            wanted.add((int(words[0]), int(words[1])))
    if not wanted:
        sys.exit("no windows in " + path)
    return wanted


def windows(folder, split=False):
    found = {}
    die = None
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        name, place, die = digest(path, split)
        found[name] = place
    if not found:
        sys.exit("no window clips in " + folder)
    return found, die


def verdict(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("drc")
    if check is None:
        sys.exit("no drc check in " + folder)
    violations = check["figures"]["drc_violations"]["value"]
    return check["status"], violations


def main():
    parser = argparse.ArgumentParser(usage="drc_windows.py [--want FILE [--require-all]] [--split] RUN_FOLDER ...")
    parser.add_argument("folders", nargs="*", metavar="RUN_FOLDER")
    parser.add_argument("--want", help="file of wanted places, one \"x y\" a line, whose drawing is counted")
    parser.add_argument("--require-all", action="store_true", help="fail when a wanted place was not drawn")
    parser.add_argument("--split", action="store_true",
                        help="place windows on the die cut evenly, as the clips fit, not on the 10 um grid")
    args = parser.parse_args()
    if not args.folders:
        sys.exit("usage: drc_windows.py RUN_FOLDER ...")
    if args.require_all and not args.want:
        sys.exit("--require-all needs --want")
    wanted = read_wanted(args.want) if args.want else set()
    union = {}
    failed = 0
    for folder in args.folders:
        found, die = windows(folder, args.split)
        status, violations = verdict(folder)
        before = len(union)
        union.update(found)
        print("%s: drc %s, %d violations, %d windows, %d new, %d in all" % (folder, status, violations, len(found),
                                                                          len(union) - before, len(union)))
        failed += status != "pass"
    print("different windows in all: %d; runs not passed: %d" % (len(union), failed))

    # map of the windows drawn, north up: '#' a drawn window's place on the grid, '.' none; '@' and 'o' for wanted
    places = set(union.values())
    columns = max(x for x, _ in places | wanted) + 1
    rows = max(y for _, y in places | wanted) + 1
    step = split_steps(die)[1] if args.split else TILE_UM
    grid = "the die cut evenly" if args.split else "the 10 um grid"
    print("places on %s drawn: %d" % (grid, len(places)))
    for y in reversed(range(rows)):
        print("%4d  %s" % (y * step, "".join(mark(x, y, places, wanted) for x in range(columns))))

    # wanted places
    if wanted:
        missing = sorted(wanted - places, key=lambda place: (place[1], place[0]))
        print("wanted places drawn: %d of %d (map: '@' drawn, 'o' not drawn)" % (len(wanted) - len(missing),
                                                                                len(wanted)))
        for first in range(0, len(missing), 16):
            print("  not drawn: " + ", ".join("%d %d" % place for place in missing[first:first + 16]))
        if missing and args.require_all:
            print("wanted places not drawn: %d, and all are required" % len(missing))
            failed += 1
    return 1 if failed else 0


def mark(x, y, places, wanted):
    if (x, y) in wanted:
        return "@" if (x, y) in places else "o"
    return "#" if (x, y) in places else "."


if __name__ == "__main__":
    sys.exit(main())
