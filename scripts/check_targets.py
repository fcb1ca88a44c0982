#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

SLVT_LIMIT_PERCENT = 35.0
FLOORPLAN_ITEMS = ["outline", "utilization", "scan-chains", "pin-sides", "routing-layers"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")


def verdict(ok, item, detail):
    print(f"{'ok' if ok else 'FAIL':<4} {item:<22} {detail}")
    return ok


def slvt_share(def_path):
    cells = 0
    slvt = 0
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if PHYSICAL.match(master) or MACRO.match(master):
                    continue
                cells += 1
                if master.endswith("_SL"):
                    slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the final layout")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the floorplan check's command line")
    arguments = parser.parse_args()
    def_path = arguments.def_path
    command = arguments.command
    if not command:
        parser.error("no floorplan check command")
    passed = True

    # threshold voltage share
    # Fill, decap and tap cells carry no logic and are left out of the count.
    try:
        cells, slvt = slvt_share(def_path)
    except OSError as error:
        print(f"targets check: cannot read {def_path}: {error}")
        return 1
    if cells == 0:
        passed &= verdict(False, "slvt-share", f"no standard cell in {def_path}")
    else:
        share = 100.0 * slvt / cells
        passed &= verdict(share <= SLVT_LIMIT_PERCENT, "slvt-share",
                          f"{share:.1f}% ({slvt} SLVT of {cells} cells), at most {SLVT_LIMIT_PERCENT:.0f}%")

    # floorplan check on the final layout
    # It exits 1 on its placement items too, which are no targets, so only its summary line proves a full run.
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"targets check: cannot run the floorplan check: {error}")
        return 1
    lines = {}
    finished = False
    for line in run.stdout.splitlines():
        fields = line.split(None, 2)
        if len(fields) >= 2 and fields[0] in ("ok", "FAIL"):
            lines[fields[1]] = line
        if line.startswith("floorplan check:"):
            finished = True
    if not finished or run.returncode not in (0, 1):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"targets check: the floorplan check did not finish (exit {run.returncode})")
        return 1
    for item in FLOORPLAN_ITEMS:
        if item not in lines:
            passed &= verdict(False, item, "not reported by the floorplan check")
            continue
        print(lines[item])
        passed &= lines[item].startswith("ok")

    print("targets check: passed" if passed else "targets check: FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
