#!/bin/sh
set -eu

netlist=$1
report=$2
out=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)

test -n "${SIMULATE:-}" || { echo "scan shift: SIMULATE is not set"; exit 1; }
test -f "$netlist" || { echo "scan shift: no netlist $netlist"; exit 1; }
test -f "$report" || { echo "scan shift: no chain report $report"; exit 1; }
rm -rf "$out"
sh "$root/scripts/netlist_models.sh" "$netlist" "$out" "$@"

# lengths from the stitch report
lengths=$(awk '$1 == "chain" && $3 == "flops" { printf "+length%d=%d ", $2, $4 }' "$report")
test -n "$lengths" || { echo "scan shift: no chain in $report"; exit 1; }
echo "stitched: $lengths"

status=0
$SIMULATE -f "$out/models.f" "$netlist" "$root/tb/scan_shift_tb.sv" --top scan_shift_tb $lengths \
    > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain|shifting|SCAN)' "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
    echo "scan shift: FAILED (simulator exit $status, log $out/sim.log)"
    exit 1
fi
echo "scan shift: passed"
