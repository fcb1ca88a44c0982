#!/bin/sh
set -eu

netlist=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

test -n "${CELL_MODELS:-}" || { echo "netlist models: CELL_MODELS is not set"; exit 1; }
test -f "$netlist" || { echo "netlist models: no netlist $netlist"; exit 1; }
test $# -gt 0 || { echo "netlist models: no Liberty files"; exit 1; }
mkdir -p "$out"

# logic and sequential cells from Liberty
# Flops come out with nonblocking assignments, so a deeper clock tree branch cannot race the data in zero delay.
$CELL_MODELS "$out/cells.v" "$@" > "$out/cells.log" 2>&1 ||
    { echo "netlist models: no cell models, see $out/cells.log"; exit 1; }

# Liberty leaves out the clock gates, so every size and flavour in the netlist gets the project's model under its name.
for cell in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
    sed "s/ICGx2_ASAP7_75t_R/$cell/" "$root/tests/models/ICGx2_ASAP7_75t_R.v"
done > "$out/clock_gates.v"

# fill, decap and tap cells have no pins
grep -oE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | tr -d ' ' | sort -u |
    sed 's/.*/module & (); endmodule/' > "$out/physical.v"

cat > "$out/models.f" <<LIST
$out/cells.v
$out/clock_gates.v
$out/physical.v
$root/tests/models/fakeram7_256x256.v
LIST
