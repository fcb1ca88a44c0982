#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


class DefError(Exception):
    pass


def read_def(path):
    layout = {"units": None, "die": None, "rows": []} | {section: {} for section in SECTIONS}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = words[3]
                elif words[0] == "DIEAREA":
                    layout["die"] = " ".join(words)
                elif words[0] == "ROW":
                    layout["rows"].append(" ".join(words))
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise DefError(f"{path}: a statement in {section} has no end")
                section = None
                continue
            statement += words
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise DefError(f"{path}: can't read {' '.join(statement[:6])} in {section}")
                name = statement[1]
                if name in layout[section]:
                    raise DefError(f"{path}: {name} is twice in {section}")
                layout[section][name] = statement[2:-1]
                statement = []
    if section or layout["units"] is None or layout["die"] is None or not layout["rows"] or not layout["COMPONENTS"]:
        raise DefError(f"{path}: the DEF ends early or lacks units, die area, rows or components")
    return layout


def fixed_cells(layout):
    return {name: words for name, words in layout["COMPONENTS"].items() if "FIXED" in words}


# A special net's wiring is all that follows its first option; the list of cell pins before it changes with the
# cells and is not compared.
def wiring(words):
    return words[words.index("+"):] if "+" in words else []


def via_names(words):
    names = set()
    for index, word in enumerate(words):
        if word == ")" and index + 1 < len(words) and words[index + 1] not in ("(", "+", "NEW", ";", ")"):
            names.add(words[index + 1])
    return names


def differences(before, after):
    return sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))


def main():
    parser = argparse.ArgumentParser(description="Checks an ECO layout against its frozen start and the kit's banned cells, "
                                     "or, without --banned, one release's layout against an earlier one's.")
    parser.add_argument("--banned", type=Path, help="the banned cells, one a line")
    parser.add_argument("frozen", type=Path, help="DEF of the frozen layout")
    parser.add_argument("eco", type=Path, help="DEF of the ECO's layout")
    args = parser.parse_args()

    try:
        banned = set(args.banned.read_text().split()) if args.banned else None
        if banned is not None and not banned:
            raise DefError(f"{args.banned} names no cell")
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
    except (DefError, OSError) as error:
        print(f"check failed: {error}", file=sys.stderr)
        return 1

    failures = 0

    def judge(item, problems, passed):
        nonlocal failures
        if problems:
            failures += 1
            print(f"FAIL {item}: {', '.join(problems[:8])}" + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))
        else:
            print(f"pass {item}: {passed}")

    if banned is not None:
        left = Counter(words[0] for words in eco["COMPONENTS"].values() if words[0] in banned)
        judge("banned cells", [f"{count} {master}" for master, count in sorted(left.items())], "none left")

    outline = [key for key in ("units", "die", "rows") if frozen[key] != eco[key]]
    judge("outline", [f"{key} differ" for key in outline], f"{frozen['die']}, {len(frozen['rows'])} rows unchanged")

    held = fixed_cells(frozen)
    masters = Counter(words[0] for words in held.values())
    judge("fixed cells", differences(held, fixed_cells(eco)) or ([] if held else ["the frozen layout has none"]),
          f"{len(held)} unchanged, " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    judge("pins", differences(frozen["PINS"], eco["PINS"]) or ([] if frozen["PINS"] else ["the frozen layout has none"]),
          f"{len(frozen['PINS'])} unchanged")

    grid = {name: wiring(words) for name, words in frozen["SPECIALNETS"].items()}
    vias = set().union(*(via_names(words) for words in grid.values())) & frozen["VIAS"].keys()
    changed = differences(grid, {name: wiring(words) for name, words in eco["SPECIALNETS"].items()})
    changed += [f"via {name}" for name in differences({name: frozen["VIAS"][name] for name in vias},
                                                         {name: eco["VIAS"].get(name) for name in vias})]
    judge("power grid", changed or ([] if any(grid.values()) else ["the frozen layout has no special wiring"]),
          f"{len(grid)} special nets with {sum(len(words) for words in grid.values())} words of wiring and {len(vias)} vias unchanged")

    print(("ECO check " if banned is not None else "layout check ") + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
