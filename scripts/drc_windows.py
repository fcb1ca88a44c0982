#!/usr/bin/env python3
"""Windows that the sign-off's DRC checked, over several runs.

Each argument is the folder of a sign-off run that ran the drc check.  Its drc folder holds one GDS clip
(windowN.gds) for each window that the deck ran on, and its report.json the check's verdict and violations.  The
script prints each run's verdict, violations and number of windows, how many of them no run before it drew, how
many different windows the runs checked in all, and a map of the 10 um grid with the places drawn.  A run without the
check, its verdict or its clips is an error.
"""
import glob
import hashlib
import json
import os
import statistics
import sys

import klayout.db as db

# A window is placed on the 10 um grid by the median center of its small shapes, which lie mostly inside it.
TILE_UM = 10.0
SMALL_UM = 2.0


# The clips keep whole shapes that cross their window, so no bounding box names the window; the digest of every
# shape's layer and box does, since the same window always gives the same clip.
def digest(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = []
    centers_x = []
    centers_y = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            shapes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
            if box.width() * layout.dbu < SMALL_UM and box.height() * layout.dbu < SMALL_UM:
                centers_x.append((box.left + box.right) / 2 * layout.dbu)
                centers_y.append((box.bottom + box.top) / 2 * layout.dbu)
            iterator.next()
    if not shapes or not centers_x:
        sys.exit("no shapes in " + path)
    place = (int(statistics.median(centers_x) // TILE_UM), int(statistics.median(centers_y) // TILE_UM))
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest(), place


def windows(folder):
    found = dict(digest(path) for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))))
    if not found:
        sys.exit("no window clips in " + folder)
    return found


def verdict(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("drc")
    if check is None:
        sys.exit("no drc check in " + folder)
    violations = check["figures"]["drc_violations"]["value"]
    return check["status"], violations


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py RUN_FOLDER ...")
    union = {}
    failed = 0
    for folder in sys.argv[1:]:
        found = windows(folder)
        status, violations = verdict(folder)
        before = len(union)
        union.update(found)
        print("%s: drc %s, %d violations, %d windows, %d new, %d in all" % (folder, status, violations, len(found),
                                                                          len(union) - before, len(union)))
        failed += status != "pass"
    print("different windows in all: %d; runs not passed: %d" % (len(union), failed))

    # map of the windows drawn, north up: '#' a drawn window's place on the 10 um grid, '.' none
    places = set(union.values())
    columns = max(x for x, _ in places) + 1
    rows = max(y for _, y in places) + 1
    print("places on the 10 um grid drawn: %d" % len(places))
    for y in reversed(range(rows)):
        print("%4d  %s" % (y * TILE_UM, "".join("#" if (x, y) in places else "." for x in range(columns))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
