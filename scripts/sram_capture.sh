#!/bin/sh
set -eu

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

test -n "${SIMULATE:-}" || { echo "sram capture: SIMULATE is not set"; exit 1; }
design=${DESIGN:-design.json}
test -f "$design" || { echo "sram capture: no design file $design"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
python3 scripts/bench_design.py "$design" defines > "$out/defines.f"
python3 scripts/bench_design.py "$design" files > "$out/files.txt"
buffer=$(grep '/rsc_symbol_buffer\.v$' "$out/files.txt")
window=$(grep '/rsc_window\.v$' "$out/files.txt")

# designs
# The RTL as written must pass.  Two broken copies take the read data a cycle late, the symbol buffer's columns
# through a second selection stage and the windowing's profile read in a later state, and each must fail here.
sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" tests/models/ICGx2_ASAP7_75t_R.v > "$out/ICGx8DC_ASAP7_75t_R.v"
models="tests/models/ICGx2_ASAP7_75t_R.v $out/ICGx8DC_ASAP7_75t_R.v tests/models/TIEHIx1_ASAP7_75t_R.v tests/models/TIELOx1_ASAP7_75t_R.v tests/models/fakeram7_256x256.v"
sed -e 's/^        reg \[COUNT-1:0\] selected;/&\n        reg [COUNT-1:0] selected_late;/' \
    -e 's/^                selected <= enable & {COUNT{~write}};/                selected_late <= enable \& {COUNT{~write}};\n                selected <= selected_late;/' \
    -e 's/^                selected <= {COUNT{1.b0}};/&\n                selected_late <= {COUNT{1'"'"'b0}};/' \
    "$buffer" > "$out/rsc_symbol_buffer_late.v"
sed "s/^localparam \[1:0\] READ_DATA = 2'd2;/localparam [1:0] READ_DATA = 2'd3;/" "$window" > "$out/rsc_window_late.v"
for file in "$buffer" "$window"; do
    if cmp -s "$file" "$out/$(basename "$file" .v)_late.v"; then
        echo "sram capture: the broken copy of $file is unchanged"
        exit 1
    fi
done
{ cat "$out/defines.f" "$out/files.txt"; echo $models | tr ' ' '\n'; } > "$out/good.f"
sed "s|^$buffer$|$out/rsc_symbol_buffer_late.v|" "$out/good.f" > "$out/columns_late.f"
sed "s|^$window$|$out/rsc_window_late.v|" "$out/good.f" > "$out/profile_late.f"

# runs
# The pass-through case reads every RE once in each pass; the collisions case has tap passes and profile reads.
failed=0
run() {
    design=$1
    expected=$2
    shift 2
    name="$design $(echo "$*" | tr -d +)"
    log="$out/$(echo "$name" | tr ' =' '__').log"
    status=0
    $SIMULATE -f "$out/$design.f" tb/dibba_rsc_tb.sv tb/sram_capture_tb.sv --top sram_capture_tb "$@" \
        > "$log" 2>&1 || status=$?
    bench=$(grep -m 1 -o -E '^BENCH (PASS|FAIL)' "$log" || echo "BENCH none")
    if [ $status -eq 0 ] && grep -q '^SRAM CAPTURE PASS' "$log" && [ "$bench" = "BENCH PASS" ]; then
        result=pass
    elif grep -q '^SRAM CAPTURE FAIL' "$log" && [ $status -ne 0 ]; then
        result=fail
    else
        result=broken
    fi
    if [ "$result" = "$expected" ]; then
        echo "ok   $name: $result, $(echo "$bench" | tr 'A-Z' 'a-z'), $(grep -m 1 '^sram capture:' "$log" | sed 's/^sram capture: //')"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $result, expected $expected ($log)"
    fi
}

run good pass +test=passthrough +stall=30 +seed=1
run good pass +test=collisions
run good pass +test=workload
run columns_late fail +test=passthrough +stall=30 +seed=1
run profile_late fail +test=collisions

if [ $failed -ne 0 ]; then
    echo "sram capture: $failed runs FAILED"
    exit 1
fi
echo "sram capture: passed"
