#!/usr/bin/env python3
"""Windows that the sign-off's DRC checked, over several runs.

Each argument is the folder of a sign-off run that ran the drc check.  Its drc folder holds one GDS clip
(windowN.gds) for each window that the deck ran on, and its report.json the check's verdict and violations.  The
script prints each run's verdict, violations and
number of windows, and then how many different windows the runs checked in all.  A run without the check, its
verdict or its clips is an error.
"""
import glob
import hashlib
import json
import os
import sys

import klayout.db as db


# The clips keep whole shapes that cross their window, so no bounding box names the window; the digest of every
# shape's layer and box does, since the same window always gives the same clip.
def digest(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            shapes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
            iterator.next()
    if not shapes:
        sys.exit("no shapes in " + path)
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()


def windows(folder):
    found = set(digest(path) for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))))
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
    union = set()
    failed = 0
    for folder in sys.argv[1:]:
        found = windows(folder)
        status, violations = verdict(folder)
        print("%s: drc %s, %d violations, %d windows" % (folder, status, violations, len(found)))
        union |= found
        failed += status != "pass"
    print("different windows in all: %d; runs not passed: %d" % (len(union), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
