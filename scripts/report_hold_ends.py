#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SUFFIX = ".hold_ends.rpt"
KINDS = ("sram", "scan", "other")

GROUP = re.compile(r"min_delay/hold group (\S+)$")
HEADINGS = (re.compile(r"\s*Required Actual$"), re.compile(r"Endpoint\s+Delay\s+Delay\s+Slack$"), re.compile(r"-+$"))
END = re.compile(r"(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")

# Each of the three figures is rounded to a tenth, so their sum may be off by up to 0.15.
ROUNDING = 0.15


class ReportError(Exception):
    pass


def kind_of(pin, cell, macro):
    if cell == macro:
        return "sram"
    if pin.endswith("/SI"):
        return "scan"
    return "other"


def read_ends(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: can't read: {error.strerror}")
    ends = []
    group = None
    group_ends = 0
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            if group is not None and group_ends == 0:
                raise ReportError(f"{where}: group {group} has no ends")
            group = match.group(1)
            group_ends = 0
            continue
        if group is None:
            raise ReportError(f"{where}: line before the first group: {line.strip()}")
        if any(heading.match(line) for heading in HEADINGS):
            continue
        match = END.match(line)
        if not match:
            raise ReportError(f"{where}: unparsed line in the ends table: {line.strip()}")
        pin, cell, required, actual, slack, state = match.groups()
        required, actual, slack = float(required), float(actual), float(slack)
        if abs(actual - required - slack) > ROUNDING:
            raise ReportError(f"{where}: slack {slack} is not actual {actual} less required {required}")
        violated = state == "VIOLATED"
        if (violated and slack > 0) or (not violated and slack < 0):
            raise ReportError(f"{where}: slack {slack} marked {state}")
        # A slack just under zero prints as 0.0 beside VIOLATED; it is kept as -0.0 and counts under a margin of 0.
        if violated and slack == 0:
            slack = -0.0
        ends.append((group, pin, cell, slack, violated))
        group_ends += 1
    if group is None:
        raise ReportError(f"{path}: no ends table")
    if group_ends == 0:
        raise ReportError(f"{path}: group {group} has no ends")
    return ends


def summarize(ends, margin, macro):
    summary = {kind: {"count": 0, "worst": None, "end": ""} for kind in KINDS}
    for group, pin, cell, slack, violated in ends:
        under = slack < margin or (violated and margin >= 0)
        if not under:
            continue
        entry = summary[kind_of(pin, cell, macro)]
        entry["count"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["end"] = f"{pin} ({group})"
    return summary


def report_files(paths):
    files = []
    for path in paths:
        path = Path(path)
        if path.is_dir():
            found = sorted(path.glob("*" + SUFFIX))
            if not found:
                raise ReportError(f"{path}: no *{SUFFIX} in the folder")
            files += found
        else:
            files.append(path)
    return files


def stage_name(path):
    text = str(path)
    return text[:-len(SUFFIX)] if text.endswith(SUFFIX) else text


def table(files, margin, macro):
    rows = []
    for path in files:
        ends = read_ends(path)
        summary = summarize(ends, margin, macro)
        for kind in KINDS:
            entry = summary[kind]
            worst = "none" if entry["worst"] is None else f"{entry['worst']:.1f}"
            rows.append((stage_name(path), kind, str(len(ends)), str(entry["count"]), worst, entry["end"]))
    heading = ("stage", "kind", "ends", f"under {margin:g} ps", "worst (ps)", "worst end")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [value.rjust(width) for value, width in zip(row[2:5], widths[2:5])]
        cells.append(row[5])
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


# self-test cases: name, report text, margin, expected summary or the error it must give
HEAD = """min_delay/hold group {group}

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
"""

KNOWN = HEAD.format(group="clk_core") + """\
u_a.q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  290.0  298.0    8.0 (MET)
u_a.q[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  290.0  293.5    3.5 (MET)
u_a.q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  290.0  289.3   -0.7 (VIOLATED)
u_b.u_macro/wd_in[7] (fakeram7_256x256)  300.0  305.2    5.2 (MET)
u_a.q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  290.0  294.0    4.0 (MET)
out_data[1] (output)                  230.0  231.2    1.2 (MET)
u_a.q[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  290.0  291.4    1.4 (MET)

""" + HEAD.format(group="clk_reg") + """\
u_r.w[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  267.0  266.5   -0.5 (VIOLATED)
u_r.w[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  267.0  280.0   13.0 (MET)
"""

NONE_UNDER = HEAD.format(group="clk_core") + """\
u_a.q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  290.0  300.0   10.0 (MET)
u_a.q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  290.0  297.2    7.2 (MET)
u_b.u_macro/wd_in[7] (fakeram7_256x256)  300.0  306.0    6.0 (MET)
"""

ROUNDED = HEAD.format(group="clk_core") + """\
u_a.q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  273.6  273.5    0.0 (VIOLATED)
u_a.q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  290.0  290.0    0.0 (MET)
u_a.q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  290.0  293.0    3.0 (MET)
"""

CASES = (
    ("known worst", KNOWN, 6.0, {"sram": (1, 5.2), "scan": (2, 1.4), "other": (4, -0.7)}),
    ("at the margin", KNOWN, 5.2, {"sram": (0, None), "scan": (2, 1.4), "other": (4, -0.7)}),
    ("none under", NONE_UNDER, 6.0, {"sram": (0, None), "scan": (0, None), "other": (0, None)}),
    ("rounded to zero", ROUNDED, 0.0, {"sram": (0, None), "scan": (1, -0.0), "other": (0, None)}),
    ("truncated row", KNOWN.replace("  290.0  289.3   -0.7 (VIOLATED)", "  290.0  289.3"), 6.0, "unparsed line"),
    ("foreign line", KNOWN.replace("\n\nmin_delay", "\nNo paths found.\n\nmin_delay"), 6.0, "unparsed line"),
    ("wrong slack", KNOWN.replace("290.0  293.5    3.5", "290.0  293.5    9.5"), 6.0, "is not actual"),
    ("wrong state", KNOWN.replace("-0.5 (VIOLATED)", "-0.5 (MET)"), 6.0, "marked MET"),
    ("empty group", HEAD.format(group="clk_core") + "\n" + HEAD.format(group="clk_reg") + KNOWN.splitlines()[-1],
     6.0, "has no ends"),
    ("no table", "", 6.0, "no ends table"),
    ("missing file", None, 6.0, "can't read"),
)


def run_table(path, margin):
    result = subprocess.run([sys.executable, __file__, "--margin", str(margin), str(path)], capture_output=True,
                            text=True)
    if result.returncode != 0:
        return f"exit {result.returncode}: {result.stderr.strip()}"
    got = {}
    for line in result.stdout.splitlines()[1:]:
        fields = line.split()
        got[fields[1]] = (int(fields[3]), None if fields[4] == "none" else float(fields[4]))
    return got


def self_test(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0
    for name, text, margin, expected in CASES:
        path = folder / (name.replace(" ", "_") + SUFFIX)
        if text is None:
            path.unlink(missing_ok=True)
        else:
            path.write_text(text)
        got = run_table(path, margin)
        if isinstance(expected, str):
            passed = isinstance(got, str) and got.startswith("exit 1:") and expected in got
        else:
            passed = got == expected
        print(f"{name}: expected {expected}, got {got}: {'ok' if passed else 'wrong'}")
        failures += not passed
    print(f"report_hold_ends self-test: {len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", help=f"*{SUFFIX} files or folders that hold them")
    parser.add_argument("--margin", type=float, help="hold margin in ps")
    parser.add_argument("--macro", default="fakeram7_256x256", help="master whose pins count as sram ends")
    parser.add_argument("--self-test", metavar="FOLDER", help="write the test reports into FOLDER and judge them")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.self_test)
    if not arguments.reports or arguments.margin is None:
        parser.error("give --margin and one report or folder at least")
    try:
        print(table(report_files(arguments.reports), arguments.margin, arguments.macro))
    except ReportError as error:
        print(f"report_hold_ends: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
