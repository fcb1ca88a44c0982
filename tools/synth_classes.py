#!/usr/bin/env python3
import argparse
import collections
import hashlib
import math
import re
import struct
import sys
from pathlib import Path

CLASSES = ("flip-flops", "logic", "inverters and buffers", "clock gates", "tie cells", "macros")
FLAVOURS = ("R", "L", "SL")
UNITS = ("rsc_ingest", "rsc_symbol_buffer", "rsc_regen", "rsc_tap_array", "rsc_window", "rsc_egress",
         "rsc_sequencer", "rsc_reg_port", "rsc_reset_sync")
INSTANCES = {"u_ingest": "rsc_ingest", "u_symbol_buffer": "rsc_symbol_buffer", "u_regen": "rsc_regen",
             "u_tap_array": "rsc_tap_array", "u_window": "rsc_window", "u_egress": "rsc_egress",
             "u_sequencer": "rsc_sequencer", "u_reg_port": "rsc_reg_port", "u_core_reset": "rsc_reset_sync",
             "u_reg_reset": "rsc_reset_sync"}

STANDARD_CELL = re.compile(r"^(?P<base>[A-Z0-9]+?)x\d+(?:p\d+)?[A-Za-z]*_ASAP7_75t_(?P<flavour>R|L|SL)$")
MACRO = re.compile(r"^fakeram7_\d+x\d+$")
USAGE_ROW = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
USAGE_TOTAL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+cells$")
MODULE_HEADER = re.compile(r"^=== (.+) ===$")
ESTIMATE = re.compile(r"the clock of \d+ ps is (?:met with (-?\d+) ps to spare|missed by (\d+) ps)")
OUTPUT_PINS = {"QN", "Q", "Y", "CON", "SN", "H", "L", "GCLK", "rd_out"}
LANE = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.(\w+)")


class ReportError(Exception):
    pass


def read(path):
    try:
        text = Path(path).read_text(encoding="ascii")
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    if not text.strip():
        raise ReportError(f"{path}: empty")
    return text


def cell_class(name):
    if MACRO.match(name):
        return "macros"
    match = STANDARD_CELL.match(name)
    if not match:
        raise ReportError(f"cell {name} is neither a standard cell of the three flavours nor the macro")
    base = match.group("base")
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flip-flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith("TIE"):
        return "tie cells"
    if base.startswith(("INV", "BUF", "HB")):
        return "inverters and buffers"
    return "logic"


def flavour(name):
    match = STANDARD_CELL.match(name)
    return match.group("flavour") if match else None


# cell usage reports
# A block of the report holds one module: a total line and a row for each cell. The rows must add up to the total.
def usage_blocks(path):
    blocks = {}
    name = None
    for line in read(path).splitlines():
        header = MODULE_HEADER.match(line)
        if header:
            name = header.group(1)
            blocks[name] = {"total": None, "cells": collections.Counter(), "area": collections.Counter()}
            continue
        if name is None:
            continue
        total = USAGE_TOTAL.match(line)
        if total:
            blocks[name]["total"] = (int(total.group(1)), float(total.group(2)))
            continue
        row = USAGE_ROW.match(line)
        if row and row.group(3) != "-":
            blocks[name]["cells"][row.group(3)] += int(row.group(1))
            blocks[name]["area"][row.group(3)] += float(row.group(2))
    if not blocks:
        raise ReportError(f"{path}: no module blocks")
    for name, block in blocks.items():
        if block["total"] is None:
            raise ReportError(f"{path}: module {name} has no total")
        cells, area = block["total"]
        if sum(block["cells"].values()) != cells or abs(sum(block["area"].values()) - area) > 0.01 * len(block["area"]) + 0.01:
            raise ReportError(f"{path}: the rows of module {name} do not add up to its total of {cells} cells")
    return blocks


def results(folder):
    path = Path(folder) / "results.txt"
    values = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers", "area"):
            values[words[0]] = float(words[1])
    if set(values) != {"cells", "registers", "area"}:
        raise ReportError(f"{path}: cells, registers or area missing")
    return values


def flat_usage(folder):
    blocks = usage_blocks(Path(folder) / "cells.txt")
    if len(blocks) != 1:
        raise ReportError(f"{folder}/cells.txt: {len(blocks)} modules, not a flat report")
    block = next(iter(blocks.values()))
    if block["total"][0] != results(folder)["cells"]:
        raise ReportError(f"{folder}: cells.txt counts {block['total'][0]} cells, results.txt another number")
    return block


def classes(block):
    cells, area = collections.Counter(), collections.Counter()
    for name, count in block["cells"].items():
        cells[cell_class(name)] += count
        area[cell_class(name)] += block["area"][name]
    return cells, area


def flavours(block):
    cells = collections.Counter()
    for name, count in block["cells"].items():
        if flavour(name):
            cells[flavour(name)] += count
    return cells


def estimate_slack(folder):
    path = Path(folder) / "synth.log"
    match = ESTIMATE.search(read(path))
    if not match:
        raise ReportError(f"{path}: no estimate of slack")
    return int(match.group(1)) if match.group(1) is not None else -int(match.group(2))


# planning figure
# Each line of the choice report carries the figures that the build planned with, as hexadecimal floats. The first
# one, taken as its mantissa, is the same on most lines, and a fixed multiple of it on the rest; the most common
# one is the build's figure.
def planning_figure(folder):
    path = Path(folder) / "choices.txt"
    figures = collections.Counter()
    for line in read(path).splitlines():
        fields = line.split(" / ")
        if len(fields) < 2:
            continue
        try:
            value = struct.unpack(">f", bytes.fromhex(fields[1].split()[0].rjust(8, "0")))[0]
        except (ValueError, IndexError, struct.error):
            raise ReportError(f"{path}: a line without a figure: {line[:60]}")
        if not value > 0 or math.isinf(value):
            raise ReportError(f"{path}: a figure of {value}")
        figures[round(value / 2 ** math.floor(math.log2(value)), 4)] += 1
    if not figures:
        raise ReportError(f"{path}: no choice lines")
    figure, lines = figures.most_common(1)[0]
    if 2 * lines <= sum(figures.values()):
        raise ReportError(f"{path}: no figure holds on most lines")
    return figure, lines, sum(figures.values())


def product_forms(folder):
    path = Path(folder) / "estimate.txt"
    text = read(path)
    if "Operators that were built whole" not in text:
        raise ReportError(f"{path}: no list of operators")
    forms = collections.Counter(re.findall(r"product (\d+ x \d+) in (AND rows|digits of radix 4)",
                                           text.split("Operators that were built whole")[1]))
    return forms


# netlist cones
# A cell that is not a register belongs to the registers, clock gates, macros and ports that its output reaches
# through other such cells. Names of registers give the group; a cell that reaches several groups is shared.
def parse_module(path, module):
    cells = {}
    text = read(path)
    start = re.search(rf"^module {re.escape(module)}\(", text, re.M)
    if not start:
        raise ReportError(f"{path}: no module {module}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise ReportError(f"{path}: module {module} has no end")
    body = text[start.end():end]
    outputs = set()
    for match in re.finditer(r"^\s+output\s+(?:\[[^]]*\]\s*)?(\S+);", body, re.M):
        outputs.add(match.group(1))
    for match in re.finditer(r"^\s+(\S+)\s+\\?(\S+)\s+\((.*?)\n\s+\);", body, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", match.group(3)):
            nets = [net.strip().lstrip("\\") for net in pin.group(2).strip("{} ").split(",") if net.strip()]
            pins[pin.group(1)] = nets
        cells[match.group(2)] = (match.group(1), pins)
    if not cells:
        raise ReportError(f"{path}: module {module} has no cells")
    return cells, outputs


def instance_class(kind):
    return "modules" if kind.startswith("rsc_") else cell_class(kind)


def is_sink(kind):
    return instance_class(kind) in ("flip-flops", "clock gates", "macros", "modules")


def cone_groups(cells, outputs, group_of):
    readers = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    readers[net].append(name)
    reached = {}
    sys.setrecursionlimit(10000)

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        groups = set()
        for pin, nets in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net.split("[")[0] in outputs:
                    groups.add("ports")
                for reader in readers[net]:
                    groups |= {group_of(reader)} if is_sink(cells[reader][0]) else reach(reader)
        reached[name] = frozenset(groups)
        return reached[name]

    owners = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for name, (kind, pins) in cells.items():
        if is_sink(kind) or kind.startswith("TIE") and not name.startswith("_"):
            owner = group_of(name)
        else:
            groups = reach(name)
            owner = next(iter(groups)) if len(groups) == 1 else ("shared" if groups else "none")
        owners[owner] += 1
        kinds[owner][re.sub(r"x\d+(?:p\d+)?[A-Za-z]*_ASAP7_75t_\w+$", "", kind)] += 1
    return owners, kinds


def lane_group(words):
    def group_of(name):
        match = LANE.search(name)
        if not match:
            return "rest of the array"
        return f"lane {match.group(1)}" + (f" {match.group(2)}" if words else "")
    return group_of


# commands
def count(arguments):
    builds = [(folder, flat_usage(folder)) for folder in arguments.builds]
    print(f"{'class':24}" + "".join(f"{Path(folder).name:>26}" for folder, block in builds))
    for name in CLASSES + ("total",):
        row = []
        for folder, block in builds:
            cells, area = classes(block)
            if name == "total":
                row.append(f"{sum(cells.values()):>12,d} {sum(area.values()):>12,.1f} ")
            else:
                row.append(f"{cells[name]:>12,d} {area[name]:>12,.1f} ")
        print(f"{name:24}" + "".join(row))
    for name in FLAVOURS:
        row = []
        for folder, block in builds:
            cells = flavours(block)
            row.append(f"{cells[name]:>12,d} {100.0 * cells[name] / sum(cells.values()):>11.2f}% ")
        print(f"{name:24}" + "".join(row))


def units(arguments):
    table = []
    for folder in arguments.builds:
        blocks = usage_blocks(Path(folder) / "cells_by_module.txt")
        whole = blocks.pop("design hierarchy", None)
        if whole is None:
            raise ReportError(f"{folder}/cells_by_module.txt: no design hierarchy total; not a build that kept units")
        rows = collections.Counter()
        area = collections.Counter()
        for name, block in blocks.items():
            unit = name.split("$")[0]
            if unit not in UNITS and unit != "dibba_rsc":
                raise ReportError(f"{folder}/cells_by_module.txt: module {name} is no unit")
            rows[unit] += block["total"][0]
            area[unit] += block["total"][1]
        missing = [unit for unit in UNITS if unit not in rows]
        if missing:
            raise ReportError(f"{folder}/cells_by_module.txt: no module {', '.join(missing)}")
        if sum(rows.values()) != whole["total"][0]:
            raise ReportError(f"{folder}/cells_by_module.txt: the modules do not add up to the design's total")
        table.append((folder, rows, area))
    print(f"{'unit':24}" + "".join(f"{Path(folder).name:>26}" for folder, rows, area in table))
    for unit in UNITS + ("dibba_rsc",):
        print(f"{unit:24}" + "".join(f"{rows[unit]:>12,d} {area[unit]:>12,.1f} " for folder, rows, area in table))
    print(f"{'total':24}" + "".join(f"{sum(rows.values()):>12,d} {sum(area.values()):>12,.1f} "
                                     for folder, rows, area in table))


def lanes(arguments):
    table = []
    for folder in arguments.builds:
        netlist = Path(folder) / "dibba_rsc.v"
        inner = lane_group(arguments.words)
        if re.search(r"^module rsc_tap_array\(", read(netlist), re.M):
            module = "rsc_tap_array"
            group_of = inner
        else:
            module = "dibba_rsc"

            def group_of(name):
                unit = INSTANCES.get(name.split(".")[0])
                return inner(name) if unit == "rsc_tap_array" else unit or "top"
        cells, outputs = parse_module(netlist, module)
        if not any(instance_class(kind) == "flip-flops" for kind, pins in cells.values()):
            raise ReportError(f"{netlist}: no flip-flops in {module}")
        owners, kinds = cone_groups(cells, outputs, group_of)
        table.append((folder, owners, kinds))
    groups = sorted(set().union(*(owners for folder, owners, kinds in table)), key=group_order)
    print(f"{'group':34}" + "".join(f"{Path(folder).name:>20}" for folder, owners, kinds in table)
          + ("  (cells, full adders)" if arguments.words else ""))
    for group in groups:
        row = "".join(f"{owners[group]:>12,d}" + (f" {kinds[group]['FA']:>6,d} " if arguments.words else "        ")
                      for folder, owners, kinds in table)
        print(f"{group:34}" + row)
    print(f"{'total':34}" + "".join(f"{sum(owners.values()):>12,d}        " for folder, owners, kinds in table))


def group_order(group):
    match = re.match(r"lane (\d+)(.*)", group)
    return (0, int(match.group(1)), match.group(2)) if match else (1, 0, group)


def registers(arguments):
    sets = []
    for folder in arguments.builds:
        cells, outputs = parse_module(Path(folder) / "dibba_rsc.v", "dibba_rsc")
        names = {name for name, (kind, pins) in cells.items() if instance_class(kind) == "flip-flops"}
        if not names:
            raise ReportError(f"{folder}: no flip-flops")
        sets.append((folder, names))
    (first, a), (second, b) = sets
    print(f"flip-flops: {len(a):,d} in {first}, {len(b):,d} in {second}, {len(a & b):,d} under the same name")
    by_unit = collections.Counter(INSTANCES.get(name.split(".")[0], "top") for name in a)
    other = collections.Counter(INSTANCES.get(name.split(".")[0], "top") for name in b)
    for unit in UNITS + ("top",):
        print(f"{unit:24}{by_unit[unit]:>8,d}{other[unit]:>8,d}")
    for name in sorted(a ^ b)[:20]:
        print(f"only in {first if name in a else second}: {name}")


def seeds(arguments):
    print(f"{'build':22}{'cells':>9}{'area':>12}{'slack':>7}{'SLVT':>8}{'figure':>9}{'16x7 AND/r4':>13}"
          f"{'16x8 AND/r4':>13}  netlist")
    for folder in arguments.builds:
        values = results(folder)
        block = flat_usage(folder)
        share = flavours(block)
        figure, lines, total = planning_figure(folder)
        forms = product_forms(folder)
        digest = hashlib.sha256(Path(folder, "dibba_rsc.v").read_bytes()).hexdigest()[:8]
        print(f"{Path(folder).name:22}{int(values['cells']):>9,d}{values['area']:>12,.1f}{estimate_slack(folder):>+7d}"
              f"{100.0 * share['SL'] / sum(share.values()):>7.2f}%{figure:>9.4f}"
              f"{forms[('16 x 7', 'AND rows')]:>8d}/{forms[('16 x 7', 'digits of radix 4')]:<4d}"
              f"{forms[('16 x 8', 'AND rows')]:>8d}/{forms[('16 x 8', 'digits of radix 4')]:<4d}  {digest}")


def main():
    parser = argparse.ArgumentParser(description="Cell counts of synthesized builds by class, unit, lane and seed.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function, text in (
            ("count", count, "cells and area by class, and cells by threshold flavour, of flat builds"),
            ("units", units, "cells and area by unit, of builds that kept the units as modules"),
            ("lanes", lanes, "cells of the tap array by the lane whose registers they reach"),
            ("registers", registers, "flip-flops of two builds by name and unit"),
            ("seeds", seeds, "cells, area, estimate of slack, SLVT share, planning figure and product forms")):
        command = commands.add_parser(name, help=text)
        command.add_argument("builds", nargs="+", help="synthesis output folders")
        if name == "lanes":
            command.add_argument("--words", action="store_true", help="split each lane by register word")
        command.set_defaults(function=function)
    arguments = parser.parse_args()
    if arguments.command == "registers" and len(arguments.builds) != 2:
        parser.error("registers compares two builds")
    try:
        arguments.function(arguments)
    except ReportError as error:
        print(f"synth_classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
