#!/bin/sh
set -eu

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

test -n "${SIMULATE:-}" || { echo "profile mutants: SIMULATE is not set"; exit 1; }
test -n "${RANDOM_START:-}" || { echo "profile mutants: RANDOM_START is not set"; exit 1; }
design_file=${DESIGN:-design.json}
test -f "$design_file" || { echo "profile mutants: no design file $design_file"; exit 1; }
# A speed grade gives its clk_core period, which every run then takes, and the case that puts a PROFILE access in the
# symbol's last cycle at that period.
period=${PERIOD_NS:+"+period_ns=$PERIOD_NS"}
edge=${EDGE_CASE:-dmrs_sizes}
edge_folder=$(python3 scripts/bench_design.py "$design_file" case "$edge")
test -f "$edge_folder/ops.hex" || { echo "profile mutants: no case $edge"; exit 1; }
rm -rf "$out"
mkdir -p "$out/rtl"

# designs
python3 scripts/bench_design.py "$design_file" files > "$out/files.txt"
cp $(cat "$out/files.txt") "$out/rtl/"
sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" tests/models/ICGx2_ASAP7_75t_R.v > "$out/ICGx8DC_ASAP7_75t_R.v"
models="tests/models/ICGx2_ASAP7_75t_R.v $out/ICGx8DC_ASAP7_75t_R.v tests/models/TIEHIx1_ASAP7_75t_R.v tests/models/TIELOx1_ASAP7_75t_R.v tests/models/fakeram7_256x256.v"
{
    python3 scripts/bench_design.py "$design_file" defines
    echo "$out"/rtl/*.v $models | tr ' ' '\n'
} > "$out/good.f"

# Each mutant is a copy of the sequencer with one change to profile_filled, and the copy must differ.
mutate() {
    name=$1
    shift
    mkdir -p "$out/$name"
    sed "$@" "$out/rtl/rsc_sequencer.v" > "$out/$name/rsc_sequencer.v"
    if cmp -s "$out/rtl/rsc_sequencer.v" "$out/$name/rsc_sequencer.v"; then
        echo "profile mutants: the mutant $name is unchanged"
        exit 1
    fi
    sed "s|^$out/rtl/rsc_sequencer.v$|$out/$name/rsc_sequencer.v|" "$out/good.f" > "$out/$name.f"
}

access="^wire profile_access = profile_hit & profile_filled;$"
mutate stuck_low -e "s/$access/wire profile_access = profile_hit \& 1'b0;/"
mutate stuck_high -z -e "s/profile_filled <= 1'b0;\n    else if (symbol_end)/profile_filled <= 1'b1;\n    else if (symbol_end)/"
# Without its reset the register would stay unknown in four states and hang every profile read, so it starts at 0
# here, and only the core reset finds it.
mutate reset_lost -z -e "s/    if (logic_reset)\n        profile_filled <= 1'b0;\n    else if (symbol_end)\n/    if (symbol_end)\n/" \
    -e "s/\nreg profile_filled;\n/\nreg profile_filled = 1'b0;\n/"
mutate never_set -z -e "s/else if (symbol_end)\n        profile_filled <= 1'b1;/else if (1'b0)\n        profile_filled <= 1'b1;/"
mutate set_by_access -z -e "s/else if (symbol_end)\n        profile_filled <= 1'b1;/else if (core_access)\n        profile_filled <= 1'b1;/"
mutate set_by_first_beat -z -e "s/else if (symbol_end)\n        profile_filled <= 1'b1;/else if (symbol_start)\n        profile_filled <= 1'b1;/"
# The edge case has one PROFILE access in the symbol's last cycle, and set_early shows only there.  When it survives,
# the case's timing has moved that access.
mutate set_early -e "s/$access/wire profile_access = profile_hit \& (profile_filled | symbol_end);/"
mutate and_removed -e "s/$access/wire profile_access = profile_hit;/"

# runs
# A run passes when the simulator exits 0 and the bench's verdict is BENCH PASS, and fails on BENCH FAIL with a
# non-zero exit.  Anything else, a build error among them, is broken and catches nothing.  A run named random starts
# the design from a random two-state value, as the gate-level runs do, and the others in four states.
run() {
    design=$1
    start=$2
    shift 2
    name="$start $(echo "$*" $period | tr -d +)"
    log="$out/$design.$(echo "$name" | tr ' =' '_-').log"
    options=""
    if [ "$start" = random ]; then
        options=$(echo "$RANDOM_START" | sed "s/@SEED@/1/g")
    fi
    status=0
    timeout 600 $SIMULATE $options -f "$out/$design.f" tb/dibba_rsc_tb.sv --top dibba_rsc_tb "$@" $period > "$log" 2>&1 \
        || status=$?
    if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        result=pass
    elif [ $status -ne 0 ] && grep -q '^BENCH FAIL' "$log"; then
        result=fail
    else
        result=broken
    fi
}

# Every listed run must give the expected result: all pass on the good copy, and all fail on a mutant.
failed=0
verdict() {
    design=$1
    expected=$2
    shift 2
    results=""
    wrong=0
    for runs in "$@"; do
        run "$design" $runs
        results="$results, $name $result"
        [ "$result" = "$expected" ] || wrong=1
    done
    if [ $wrong -eq 0 ]; then
        [ "$expected" = pass ] && word=passes || word=caught
    else
        [ "$expected" = pass ] && word=FAILS || word=MISSED
        failed=$((failed + 1))
    fi
    printf '%-7s %s:%s\n' "$word" "$design" "$(echo "$results" | sed 's/^,//')"
}

# The srs case sweeps PROFILE across its first symbol's end.  The dmrs_sizes case sweeps it twice, the second time
# with one access in the symbol's last cycle at 0.904224 ns, and reads it after a core reset, where set 1 still holds
# taps.  The core reset run reads it after a reset in mid-traffic and repeats a read that waited on windowing.
if [ "$edge" = dmrs_sizes ]; then
    verdict good pass "four +test=srs" "four +test=dmrs_sizes" "random +test=dmrs_sizes" "four +test=passthrough +reset=core"
else
    verdict good pass "four +test=srs" "four +test=dmrs_sizes" "random +test=dmrs_sizes" "four +test=passthrough +reset=core" \
        "four +test=$edge" "random +test=$edge"
fi
verdict stuck_low fail "four +test=srs" "four +test=dmrs_sizes" "random +test=dmrs_sizes"
verdict stuck_high fail "four +test=dmrs_sizes" "random +test=dmrs_sizes"
verdict reset_lost fail "four +test=dmrs_sizes" "random +test=dmrs_sizes" "four +test=passthrough +reset=core"
verdict never_set fail "four +test=srs" "four +test=dmrs_sizes" "random +test=dmrs_sizes"
verdict set_by_access fail "four +test=dmrs_sizes" "random +test=dmrs_sizes"
verdict set_by_first_beat fail "four +test=srs" "four +test=dmrs_sizes" "random +test=dmrs_sizes"
verdict set_early fail "four +test=$edge" "random +test=$edge"
verdict and_removed fail "four +test=dmrs_sizes" "random +test=dmrs_sizes"

if [ $failed -ne 0 ]; then
    echo "profile mutants: $failed designs FAILED"
    exit 1
fi
echo "profile mutants: passed"
