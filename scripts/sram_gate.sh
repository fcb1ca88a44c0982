#!/bin/sh
set -eu

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

test -n "${SIMULATE:-}" || { echo "sram gate: SIMULATE is not set"; exit 1; }
seeds=${SEEDS:-1 2 3}
rm -rf "$out"
mkdir -p "$out"

# wrappers
# The wrapper as written must pass, and each broken copy must fail, so that the bench is seen to catch a gate that
# is always open, one that ignores the test enable, one enabled by writes alone, a macro whose ce_in is held high,
# which differs only in test mode, and a plain AND gate that glitches.
cp rtl/rsc_sram_256x256.v "$out/good.v"
sed "0,/\.enable(enable)/s//.enable(1'b1)/" rtl/rsc_sram_256x256.v > "$out/open.v"
sed "0,/\.test_enable(test_enable)/s//.test_enable(1'b0)/" rtl/rsc_sram_256x256.v > "$out/no_test.v"
sed "0,/\.enable(enable)/s//.enable(enable \& write)/" rtl/rsc_sram_256x256.v > "$out/writes_only.v"
sed "s/\.ce_in(enable)/.ce_in(1'b1)/" rtl/rsc_sram_256x256.v > "$out/ce_high.v"
sed -e '/^rsc_sram_clock_gate u_gate (/,/^);/d' -e 's/^wire macro_clock;/wire macro_clock = clock \& (enable | test_enable);/' \
    rtl/rsc_sram_256x256.v > "$out/and_gate.v"
for wrapper in open no_test writes_only ce_high and_gate; do
    if cmp -s "$out/good.v" "$out/$wrapper.v"; then
        echo "sram gate: the $wrapper copy is unchanged"
        exit 1
    fi
done

sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" tests/models/ICGx2_ASAP7_75t_R.v > "$out/ICGx8DC_ASAP7_75t_R.v"
failed=0
for wrapper in good open no_test writes_only ce_high and_gate; do
    printf "%s\n" "$out/ICGx8DC_ASAP7_75t_R.v" tests/models/fakeram7_256x256.v rtl/rsc_sram_clock_gate.v \
        "$out/$wrapper.v" tb/sram_gate_tb.sv > "$out/$wrapper.f"
    for seed in $seeds; do
        log="$out/${wrapper}_$seed.log"
        status=0
        $SIMULATE -f "$out/$wrapper.f" --top sram_gate_tb --seed "$seed" > "$log" 2>&1 || status=$?
        if grep -q '^SRAM GATE PASS' "$log" && [ $status -eq 0 ]; then
            result=pass
        elif grep -q 'SRAM GATE FAIL' "$log" && [ $status -ne 0 ]; then
            result=fail
        else
            result=broken
        fi
        expected=fail
        [ "$wrapper" = good ] && expected=pass
        if [ "$result" = "$expected" ]; then
            echo "ok   $wrapper seed $seed: $result$(grep -m 1 '^sram gate:' "$log" | sed 's/^sram gate:/,/')"
        else
            failed=$((failed + 1))
            echo "FAIL $wrapper seed $seed: $result, expected $expected ($log)"
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "sram gate: $failed runs FAILED"
    exit 1
fi
echo "sram gate: passed"
