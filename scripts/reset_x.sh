#!/bin/sh
set -eu

out=$1
netlist=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

test -n "${SIMULATE:-}" || { echo "reset x: SIMULATE is not set"; exit 1; }
test -n "${RANDOM_START:-}" || { echo "reset x: RANDOM_START is not set"; exit 1; }
design=${DESIGN:-design.json}
test -f "$design" || { echo "reset x: no design file $design"; exit 1; }
test -f "$netlist" || { echo "reset x: no netlist $netlist"; exit 1; }
seeds=${SEEDS:-1 2 3}
# A speed grade gives its clk_core period, which every run then takes.
period=${PERIOD_NS:+"+period_ns=$PERIOD_NS"}
rm -rf "$out"
mkdir -p "$out"

# designs
# Both designs take the bench defines of the design file, and the RTL design its files.
python3 scripts/bench_design.py "$design" defines > "$out/defines.f"
cp "$out/defines.f" "$out/rtl.f"
python3 scripts/bench_design.py "$design" files >> "$out/rtl.f"
echo "$root/tests/models/ICGx2_ASAP7_75t_R.v" >> "$out/rtl.f"
sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" "$root/tests/models/ICGx2_ASAP7_75t_R.v" > "$out/ICGx8DC_ASAP7_75t_R.v"
echo "$out/ICGx8DC_ASAP7_75t_R.v" >> "$out/rtl.f"
echo "$root/tests/models/fakeram7_256x256.v" >> "$out/rtl.f"
echo "$root/tests/models/TIEHIx1_ASAP7_75t_R.v" >> "$out/rtl.f"
echo "$root/tests/models/TIELOx1_ASAP7_75t_R.v" >> "$out/rtl.f"
sh "$root/scripts/netlist_models.sh" "$netlist" "$out/models" "$@"
cat "$out/defines.f" "$out/models/models.f" > "$out/netlist.f"
echo "$netlist" >> "$out/netlist.f"

# runs
# Each design runs in four states from unknown, which shows a flop that no reset reaches, and then from random
# two-state starts of the design alone, which show a stale value that the bench sees in the stream.
failed=0
for design in rtl netlist; do
    for start in four-state $seeds; do
        if [ "$start" = four-state ]; then
            options=""
        else
            options=$(echo "$RANDOM_START" | sed "s/@SEED@/$start/g")
        fi
        for run in "+test=passthrough" "+test=passthrough +reset=min"; do
            name="$design $start $(echo "$run" $period | tr -d +)"
            log="$out/$(echo "$name" | tr ' =' '__').log"
            begin=$(date +%s)
            status=0
            $SIMULATE -f "$out/$design.f" tb/dibba_rsc_tb.sv tb/reset_x_tb.sv --top reset_x_tb $options $run $period \
                > "$log" 2>&1 || status=$?
            seconds=$(($(date +%s) - begin))
            if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^RESET X PASS' "$log"; then
                echo "ok   $name ($seconds s)"
            else
                failed=$((failed + 1))
                echo "FAIL $name (exit $status, $seconds s, $log)"
                grep -m 3 -E 'FAIL' "$log" | sed 's/^/       /' || true
            fi
        done
    done
done

if [ $failed -ne 0 ]; then
    echo "reset x: $failed runs FAILED"
    exit 1
fi
echo "reset x: passed"
