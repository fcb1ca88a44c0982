#!/usr/bin/env python3
"""Prints a table of the main figures of two sign-off runs of one design, before and after a change.

Each argument is a sign-off run's report.json.  The table gives setup and hold in each mode at each corner with the
worst path's start and end, the mean clock arrival at the port registers, the clock-pin slew and port skew, power by kind, the drop on each
rail and the layout's counts.  A figure or item that either report lacks is an error.
"""
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
POWER = (("power_mw", "total"), ("macro_power_mw", "macros"), ("sequential_power_mw", "registers"),
         ("clock_power_mw", "clock tree and clock gates"), ("combinational_power_mw", "logic"),
         ("leakage_power_mw", "leakage, within the above"))
COUNTS = (("placed_cells", "placed cells", "{:,.0f}"), ("cell_area_um2", "cell area, um2", "{:,.1f}"),
          ("wire_length_um", "wire length, um", "{:,.0f}"), ("vias", "vias", "{:,.0f}"),
          ("router_violations", "router violations", "{:.0f}"), ("drc_violations", "DRC violations", "{:.0f}"))
PATH = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least 0\), (.*)$")
DROP = re.compile(r"^([0-9.]+) % ")


def load(path):
    report = json.load(open(path))
    items = {}
    for check in report["checks"].values():
        for item in check.get("items", []):
            items[item["name"]] = item["text"]
    return report["figures"], items


def figure(figures, name):
    if name not in figures or figures[name] is None:
        sys.exit(f"no figure {name}")
    value = figures[name]
    return value["value"] if isinstance(value, dict) else value


def item(items, name):
    if name not in items:
        sys.exit(f"no item {name}")
    return items[name]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_signoff.py BEFORE_REPORT AFTER_REPORT")
    before, after = (load(path) for path in sys.argv[1:])
    rows = []

    # slack, with the worst path of each run
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                texts = [item(items, f"{kind}/{mode}/{corner}") for _, items in (before, after)]
                matches = [PATH.match(text) for text in texts]
                if not all(matches):
                    sys.exit(f"can't read {kind}/{mode}/{corner}: {texts}")
                values = [1000 * float(match.group(1)) for match in matches]
                paths = [match.group(2) for match in matches]
                where = paths[1] if paths[0] == paths[1] else f"{paths[0]}; after: {paths[1]}"
                rows.append((f"{kind}, {mode} {corner}", f"{values[0]:+.1f} ps", f"{values[1]:+.1f} ps", where))

    # clocks
    for mode in MODES:
        for corner in CORNERS:
            for clock in ("clk_core", "clk_reg"):
                name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                values = [1000 * figure(figures, name) for figures, _ in (before, after)]
                rows.append((f"port registers' mean arrival {clock}, {mode} {corner}", f"{values[0]:.1f} ps", f"{values[1]:.1f} ps",
                             f"{values[1] - values[0]:+.1f} ps"))
    values = [figure(figures, "clock_slew_ps") for figures, _ in (before, after)]
    rows.append(("clock-pin slew", f"{values[0]:.1f} ps", f"{values[1]:.1f} ps", ""))
    values = [1000 * figure(figures, "port_skew_ns") for figures, _ in (before, after)]
    rows.append(("port skew", f"{values[0]:.1f} ps", f"{values[1]:.1f} ps", ""))

    # power and drop
    for name, label in POWER:
        values = [figure(figures, name) for figures, _ in (before, after)]
        rows.append((f"power, {label}", f"{values[0]:.2f} mW", f"{values[1]:.2f} mW",
                     f"{values[1] - values[0]:+.2f} mW"))
    for rail in ("VDD", "VSS"):
        texts = [item(items, f"drop/{rail}") for _, items in (before, after)]
        matches = [DROP.match(text) for text in texts]
        if not all(matches):
            sys.exit(f"can't read drop/{rail}: {texts}")
        rows.append((f"static drop {rail}", f"{float(matches[0].group(1)):.3f}%", f"{float(matches[1].group(1)):.3f}%",
                     ""))

    # layout
    for name, label, form in COUNTS:
        values = [figure(figures, name) for figures, _ in (before, after)]
        rows.append((label, form.format(values[0]), form.format(values[1]), form.format(values[1] - values[0])))

    widths = [max(len(row[column]) for row in rows + [("figure", "before", "after", "worst path or change")])
              for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("figure", "before", "after", "worst path or change"),
                                                            widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
