import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
try:
    report = json.loads((folder / "report.json").read_text())
    counted = report["counted"]
    comparison = report["comparison"]
    verdict = report["verdict"]
    code = report["exit_code"]
    points = comparison["compare_points_compared"], comparison["compare_points_comparable"]
    stores = counted["stores"]
    line = (f"{folder.name}: {verdict} (exit {code}), {points[0]:,} of {points[1]:,} points compared "
            f"({counted['outputs_compared']:,} outputs, {counted['box_pins_compared']:,} macro pins), "
            f"stores {stores[0]:,} in the RTL and {stores[1]:,} in the netlist, "
            f"{comparison['differences_found']} differences")
except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
    sys.exit(f"{folder.name}: FAIL, the report can't be read ({error})")
print(line)
if verdict != "EQUIVALENT" or code != 0 or points[0] != points[1] or comparison["differences_found"]:
    sys.exit(f"{folder.name}: FAIL")
