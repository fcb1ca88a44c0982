#!/usr/bin/env python3
"""Where the workload power goes, by unit and by kind, from a whole sign-off run.

Reads the sign-off's power/instances.tsv (watts per instance), its report.json (the power figures), its activity
file (toggle rate and duty of every pin) and the final netlist of the same layout, and writes reStructuredText
tables to standard output.

Kinds follow the sign-off's figures: macro (the SRAMs' own view, plus the specification's fixed figure a macro),
register (flops and lockup latches), clock (tree buffers and clock gates) and logic (every other cell, repair buffers
included).  Leakage is a column of its own inside each kind.

Flat synthesis renames the combinational cells and the tree, so a cell without a unit prefix is given to the units
of the registers, macros or ports that it reaches, walking forward through combinational cells and buffers; a cell
that reaches several units is shared among them by the number of endpoints that it reaches in each.
"""
import argparse
import collections
import csv
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC|ICG)")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_delay|macro_clock)")
UNIT_NAMES = {
    "u_symbol_buffer": "symbol buffer",
    "u_tap_array": "tap array",
    "u_window": "windowing",
    "u_sequencer": "sequencer",
    "u_regen": "regenerator",
    "u_egress": "egress",
    "u_ingest": "ingest",
    "u_reg_port": "register port",
    "u_core_reset": "reset synchronizers",
    "u_reg_reset": "reset synchronizers",
    "ports": "output ports",
}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances with their cell and pin-to-net map; net to its load instances; output ports."""
    text = open(path).read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            outputs.add(unescape(name))
    instances = {}
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for match in body.finditer(text):
        cell, inst, pins = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        nets = {}
        for p in pin.finditer(pins):
            net = p.group(2).strip()
            if net:
                nets[p.group(1)] = unescape(net)
        instances[inst] = (cell, nets)
    loads = collections.defaultdict(list)
    for inst, (cell, nets) in instances.items():
        for name, net in nets.items():
            if name not in OUTPUT_PINS and not name.startswith("rd_out"):
                loads[net].append(inst)
    return instances, loads, outputs


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNIT_NAMES else None


def endpoints(inst, instances, loads, outputs, cache):
    """Units reached forward from a cell, with the number of endpoints in each."""
    if inst in cache:
        return cache[inst]
    cache[inst] = collections.Counter()
    found = collections.Counter()
    seen = {inst}
    stack = [inst]
    while stack:
        current = stack.pop()
        cell, nets = instances[current]
        for name, net in nets.items():
            if name not in OUTPUT_PINS:
                continue
            base = net.split("[")[0]
            if net in outputs or base in outputs:
                found["ports"] += 1
            for load in loads.get(net, ()):
                if load in seen:
                    continue
                seen.add(load)
                load_cell = instances[load][0]
                unit = unit_of(load)
                if SEQUENTIAL.match(load_cell) or MACRO.match(load_cell):
                    found[unit or "ports"] += 1
                elif unit:
                    found[unit] += 1
                else:
                    stack.append(load)
    cache[inst] = found
    return found


def kind_of(name, cell):
    if MACRO.match(cell):
        return "macro"
    if REGISTER.match(cell):
        return "register"
    if cell.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="the specification's fixed figure a macro")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report["figures"]
    instances, loads, outputs = read_netlist(args.netlist)
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        sys.exit("no rows in " + args.instances)

    by = collections.defaultdict(float)
    leak = collections.defaultdict(float)
    count = collections.Counter()
    cache = {}
    unplaced = 0
    macros = []
    for row in rows:
        name, cell = row["instance"], row["cell"]
        total = float(row["total_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        kind = kind_of(name, cell)
        if kind == "macro":
            total += args.macro_mw
            macros.append(row)
        unit = unit_of(name)
        if unit:
            shares = {unit: 1.0}
        elif total == 0.0:
            continue
        else:
            if name not in instances:
                sys.exit("instance not in the netlist: " + name)
            reached = endpoints(name, instances, loads, outputs, cache)
            if not reached:
                unplaced += 1
                shares = {"unreached": 1.0}
            else:
                n = sum(reached.values())
                shares = {u: c / n for u, c in reached.items()}
        for u, share in shares.items():
            label = UNIT_NAMES.get(u, u)
            by[(label, kind)] += total * share
            leak[(label, kind)] += leakage * share
            count[(label, kind)] += share

    kinds = ["macro", "register", "clock", "logic"]
    units = sorted({u for u, _ in by}, key=lambda u: -sum(v for (x, _), v in by.items() if x == u))
    width = max(len(u) for u in units + ["unit"])

    def table(header, lines):
        cols = [max(len(str(c)) for c in col) for col in zip(header, *lines)]
        rule = "  ".join("=" * c for c in cols)
        out = [rule, "  ".join(str(h).ljust(c) for h, c in zip(header, cols)), rule]
        for line in lines:
            out.append("  ".join(str(v).ljust(c) for v, c in zip(line, cols)))
        out.append(rule)
        return "\n".join(out)

    print(".. generated by scripts/power_breakdown.py; do not edit by hand")
    print()
    print("Figures of the run")
    print()
    names = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
             "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
    print(table(["figure", "value"], [[n, "%.2f" % figures[n]] for n in names]))
    print()
    print("By unit and kind, in mW (leakage included in each kind, and shown apart in the last column)")
    print()
    lines = []
    for u in units:
        line = [u] + ["%.2f" % by[(u, k)] for k in kinds]
        line += ["%.2f" % sum(by[(u, k)] for k in kinds), "%.2f" % sum(leak[(u, k)] for k in kinds)]
        lines.append(line)
    lines.append(["total"] + ["%.2f" % sum(by[(u, k)] for u in units) for k in kinds]
                 + ["%.2f" % sum(by.values()), "%.2f" % sum(leak.values())])
    print(table(["unit"] + kinds + ["total", "leakage"], lines))
    print()
    if unplaced:
        print("%d cells with power reach no register, macro or port and are listed as unreached." % unplaced)
        print()

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(args.activity):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    print("Each macro, in mW; access rate is the share of cycles with ce_in high, clock transitions a cycle are those")
    print("at its clock pin (2.000 for a free-running clock)")
    print()
    lines = []
    frequency = 1e9 / args.period_ns
    for row in sorted(macros, key=lambda r: r["instance"]):
        name = row["instance"]
        ce = activity.get(name + ".ce_in")
        clk = activity.get(name + ".clk")
        if ce is None or clk is None:
            sys.exit("no activity for " + name)
        lines.append([name.replace(".u_macro", ""), "%.2f%%" % (100 * ce[1]), "%.3f" % (clk[0] / frequency),
                      "%.3f" % (float(row["internal_w"]) * 1e3), "%.4f" % (float(row["switching_w"]) * 1e3),
                      "%.3f" % (float(row["leakage_w"]) * 1e3), "%.2f" % args.macro_mw])
    print(table(["macro", "access rate", "clock transitions a cycle", "internal", "switching", "leakage", "fixed"], lines))


if __name__ == "__main__":
    main()
