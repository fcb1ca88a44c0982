#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

USAGE = """\
Compares two GDS files layer by layer, flat, and lists the masks that the new one needs made again. Every
layer and datatype of either file is XORed in tiles on several threads; a layer differs when the merged XOR holds
a polygon. Texts are compared too, but a text is no mask shape and decides nothing.

Layers are named by the kit's layer properties (KLayout/asap7.lyp) and the LEF/DEF layer map of its technology
file (KLayout/asap7.lyt). A layer belongs to the mask of its name's first word, so the pin, label and net
datatypes of M3 count with M3.

M1 and V0 count as interconnect masks, with M2 to M9 and V1 to V9. In ASAP7 the base of the wafer ends with the
middle-of-line layers LISD and LIG, and V0 is the first via above them, so a change confined to V0 and M1 alters
wiring and no transistor. A standard cell moved, flipped or swapped for another size or threshold always moves
fin, gate, active, select, LISD or threshold shapes as well, and fails on those. This block routes signals from
M2 up, so an M1 or V0 difference here comes from a cell view or the power rails and is pointed out. V0 lies below
every signal route, and M8, M9, V7 and V8 carry the power grid alone, so a change on any of these fails.

The comparison fails when a layer other than metal and via differs, when nothing differs at all (unless the patch
is declared empty), when a file
can't be read or the top cells differ in name, or when the database units differ."""

METAL = re.compile(r"M[1-9]")
VIA = re.compile(r"V[0-9]")


# layer names

def kit_names(platform):
    names = {}
    properties = ElementTree.parse(platform / "KLayout" / "asap7.lyp").getroot()
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", entry.findtext("source", ""))
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name", ""))
        if source and label:
            names[(int(source[1]), int(source[2]))] = " ".join(label[1].split())

    # the LEF/DEF map names a few layers that the properties leave out, such as the die area
    technology = ElementTree.parse(platform / "KLayout" / "asap7.lyt").getroot()
    for mapping in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"no layer names in {platform / 'KLayout'}")
    return names


# masks that no signal route reaches
HELD = ("V0", "V7", "M8", "V8", "M9")


def mask_of(name):
    first = re.split(r"[\s.]", name)[0] if name else ""
    if METAL.fullmatch(first):
        return first, "metal"
    if VIA.fullmatch(first):
        return first, "via"
    return first or "-", "base"


def stack_order(mask):
    level = int(mask[1:])
    return 2 * level if mask[0] == "M" else 2 * level + 1


# layouts

def read(path, wanted):
    layout = db.Layout()
    layout.read(str(path))
    tops = sorted(cell.name for cell in layout.top_cells())
    if wanted is not None:
        if wanted not in tops:
            raise ValueError(f"{path} has no top cell {wanted} (tops: {', '.join(tops) or 'none'})")
        return layout, layout.cell(wanted)
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells ({', '.join(tops)}); name one with --top")
    return layout, layout.top_cell()


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def xor(base, base_top, new, new_top, keys, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    for number, key in enumerate(keys):
        info = db.LayerInfo(*key)
        processor.input(f"a{number}", base, base_top.cell_index(), info)
        processor.input(f"b{number}", new, new_top.cell_index(), info)
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("mask list")

    # The output is clipped at the tiles, so each result is merged to join the pieces of one polygon again.
    return {key: region.merged() for key, region in results.items()}


def texts(layout, top):
    found = Counter()
    iterator = db.RecursiveShapeIterator(layout, top, layout.layer_indexes())
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        info = layout.get_info(iterator.layer())
        place = (iterator.trans() * iterator.shape().text_trans).disp
        found[(info.layer, info.datatype, iterator.shape().text_string, place.x, place.y)] += 1
        iterator.next()
    return found


# report

# Numbers are set flush right, words flush left, in a table that a run record takes as it is.
def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:<{width}}" for heading, width in zip(headings, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{value:>{width}}" if re.fullmatch(r"[\d.]+", str(value)) else f"{value:<{width}}"
                               for value, width in zip(row, widths)))
    lines.append(rule)
    return [line.rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", type=Path, help="GDS of the release")
    parser.add_argument("new", type=Path, help="GDS of the ECO")
    parser.add_argument("--top", help="top cell that both files must hold (default: the single top cell of each)")
    parser.add_argument("--out", type=Path, help="file that receives the report as well")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("PLATFORM_DIR",
                                                                             "/opt/orfs/flow/platforms/asap7")),
                        help="ASAP7 platform folder with the layer map (default: $PLATFORM_DIR or the ORFS kit)")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um (default 20)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR (default 4)")
    parser.add_argument("--empty-patch", action="store_true",
                        help="the ECO's patch is empty, so that no change at all passes too")
    args = parser.parse_args()

    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(code):
        if args.out:
            args.out.write_text("\n".join(lines) + "\n")
        return code

    started = time.monotonic()
    try:
        names = kit_names(args.platform)
        base, base_top = read(args.base, args.top)
        new, new_top = read(args.new, args.top)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        say(f"mask list: FAIL (can't run: {' '.join(str(error).split())})")
        return finish(1)
    say(f"base: {args.base}, top {base_top.name}, {base_top.dbbox().width():.3f} x {base_top.dbbox().height():.3f} um")
    say(f"new: {args.new}, top {new_top.name}, {new_top.dbbox().width():.3f} x {new_top.dbbox().height():.3f} um")
    if base_top.name != new_top.name:
        say(f"mask list: FAIL (top cells differ: {base_top.name} and {new_top.name})")
        return finish(1)
    if abs(base.dbu - new.dbu) > 1e-12:
        say(f"mask list: FAIL (database units differ: {base.dbu} and {new.dbu} um)")
        return finish(1)

    # xor
    base_keys = layer_keys(base)
    new_keys = layer_keys(new)
    keys = sorted(base_keys | new_keys)
    read_seconds = time.monotonic() - started
    xored = xor(base, base_top, new, new_top, keys, args.tile, args.threads)
    before = texts(base, base_top)
    after = texts(new, new_top)
    text_changes = Counter()
    for text, count in ((before - after) + (after - before)).items():
        text_changes[text[:2]] += count
    seconds = time.monotonic() - started
    say(f"compared {len(keys)} layers in {args.tile:g} um tiles on {args.threads} threads: "
        f"read {read_seconds:.0f} s, all {seconds:.0f} s")

    # every layer
    rows = []
    failing = []
    held = []
    masks = {}
    for key in keys:
        name = names.get(key, "")
        mask, kind = mask_of(name)
        polygons = xored[key].count()
        area = xored[key].area() * base.dbu * base.dbu
        present = "both" if key in base_keys and key in new_keys else ("base" if key in base_keys else "new")
        if polygons and kind == "base":
            state = "FAIL"
            failing.append(f"{key[0]}/{key[1]} {name or 'unnamed'}")
        elif polygons and mask in HELD:
            state = "FAIL"
            held.append(f"{key[0]}/{key[1]} {name}")
        elif polygons:
            state = "changed"
            masks[mask] = masks.get(mask, 0) + polygons
        elif text_changes[key]:
            state = "texts"
        else:
            state = "same"
        rows.append((f"{key[0]}/{key[1]}", name or "-", kind, present, polygons, f"{area:.3f}", text_changes[key],
                     state))
    say()
    for line in table(rows, ("layer", "name", "class", "in", "polygons", "area um2", "texts", "state")):
        say(line)

    # masks to make again
    say()
    changed = [row for row in rows if row[4]]
    if changed:
        for line in table([(row[0], row[1], row[2], row[4], row[5]) for row in changed],
                          ("layer", "name", "class", "polygons", "area um2")):
            say(line)
    ordered = sorted(masks, key=stack_order)
    say(f"metal and via masks to make again: {len(ordered)}" + (f": {', '.join(ordered)}" if ordered else ""))
    if {"M1", "V0"} & set(masks):
        say("note: M1 or V0 differ although the router wires signals from M2 up; look for a changed cell view "
            "or power rail")
    moved_texts = sum(text_changes.values())
    if moved_texts:
        say(f"note: {moved_texts} texts differ; texts make no mask and decide nothing")

    if failing:
        say(f"mask list: FAIL (layers other than metal and via differ: {', '.join(failing)})")
        return finish(1)
    if held:
        say(f"mask list: FAIL (masks that no signal route reaches differ: {', '.join(held)})")
        return finish(1)
    if not changed and args.empty_patch:
        say("mask list: PASS (nothing differs, as an empty patch asks)")
        return finish(0)
    if not changed:
        say("mask list: FAIL (nothing differs; an ECO that changes no mask is the wrong input)")
        return finish(1)
    say("mask list: PASS (metal and via only)")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
