#!/bin/sh
set -eu

out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

test -n "${SIMULATE:-}" || { echo "id cross: SIMULATE is not set"; exit 1; }
design=${DESIGN:-design.json}
fast_design=${FAST_DESIGN:-design_fast.json}
run_limit=${RUN_LIMIT:-900}
for file in "$design" "$fast_design"; do
    test -f "$file" || { echo "id cross: no design file $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# benches
# Each bench takes its design file's defines and first clock period, as the sign-off runs do.
bench_files() {
    python3 scripts/bench_design.py "$1" defines
    echo tb/dibba_rsc_tb.sv
}
bench_files "$design" > "$out/bench_0.f"
bench_files "$fast_design" > "$out/bench_1.f"
bench_grade_0=$(python3 scripts/bench_design.py "$design" grade)
bench_grade_1=$(python3 scripts/bench_design.py "$fast_design" grade)
bench_period_0=$(python3 scripts/bench_design.py "$design" period)
bench_period_1=$(python3 scripts/bench_design.py "$fast_design" period)
bench_id_0=$(printf '525343%x2' "$bench_grade_0")
bench_id_1=$(printf '525343%x2' "$bench_grade_1")
test "$bench_id_0" != "$bench_id_1" || { echo "id cross: both benches expect ID $bench_id_0, so no run crosses"; exit 1; }

# designs
# Each line of designs.txt names a design, the ID it reads, the benches it runs on and its cases.
sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" tests/models/ICGx2_ASAP7_75t_R.v > "$out/ICGx8DC_ASAP7_75t_R.v"
rtl_models() {
    python3 scripts/bench_design.py "$1" files
    ls tests/models/*.v
    echo "$out/ICGx8DC_ASAP7_75t_R.v"
}
rtl_models "$design" > "$out/rtl_$bench_grade_0.f"
rtl_models "$fast_design" > "$out/rtl_$bench_grade_1.f"
{
    echo "rtl_$bench_grade_0 $bench_id_0 0,1 passthrough"
    echo "rtl_$bench_grade_1 $bench_id_1 0,1 passthrough"
} > "$out/designs.txt"

# netlists
# NETLIST_GRADE_0 and NETLIST_GRADE_1 read the ID of the bench of that index, and NETLIST_ECO, the ECO'd layout's
# netlist, that of the grade's bench.
for name in GRADE_0 GRADE_1 ECO; do
    netlist=$(eval echo "\${NETLIST_$name:-}")
    test -n "$netlist" || continue
    test -f "$netlist" || { echo "id cross: no netlist $netlist"; exit 1; }
    label=netlist_$(echo "$name" | tr 'A-Z' 'a-z' | sed 's/^grade_//')
    case $name in
        GRADE_0) reads=$bench_id_0 ;;
        *) reads=$bench_id_1 ;;
    esac
    sh scripts/netlist_models.sh "$netlist" "$out/models_$label" "$@"
    { cat "$out/models_$label/models.f"; echo "$netlist"; } > "$out/$label.f"
    echo "$label $reads 0,1 passthrough" >> "$out/designs.txt"
done

# revision mutants
# Each copy of the grade's RTL has one bit of REVISION flipped, so it reads an ID that neither bench expects.
sequencer=$(python3 scripts/bench_design.py "$fast_design" files | grep '/rsc_sequencer\.v$' || true)
test -n "$sequencer" || { echo "id cross: $fast_design lists no rsc_sequencer.v"; exit 1; }
pattern="^localparam \[7:0\] REVISION = 8'h\([0-9a-f][0-9a-f]\);$"
test "$(grep -c "$pattern" "$sequencer")" -eq 1 || { echo "id cross: no single REVISION in $sequencer"; exit 1; }
revision=$(sed -n "s/$pattern/\1/p" "$sequencer")
test "525343$revision" = "$bench_id_1" ||
    { echo "id cross: $sequencer sets REVISION 8'h$revision, the grade's bench expects ID $bench_id_1"; exit 1; }
for bit in 0 1 2 3 4 5 6 7; do
    value=$(printf '%02x' $((0x$revision ^ (1 << bit))))
    mutant=$out/revision_$bit
    mkdir -p "$mutant"
    sed "s/^localparam \[7:0\] REVISION = 8'h$revision;$/localparam [7:0] REVISION = 8'h$value;/" "$sequencer" \
        > "$mutant/rsc_sequencer.v"
    grep -q "^localparam \[7:0\] REVISION = 8'h$value;$" "$mutant/rsc_sequencer.v" ||
        { echo "id cross: revision mutant $bit not written"; exit 1; }
    sed "s|^$sequencer\$|$mutant/rsc_sequencer.v|" "$out/rtl_$bench_grade_1.f" > "$out/revision_$bit.f"
    grep -qx "$mutant/rsc_sequencer.v" "$out/revision_$bit.f" ||
        { echo "id cross: revision mutant $bit not listed"; exit 1; }
    echo "revision_$bit 525343$value 1 passthrough,collisions" >> "$out/designs.txt"
done

# verdicts
# A run that should fail counts only when the bench ran and every failure it printed is an ID read that returned the
# design's ID against the bench's. A build error, a missing file, another mismatch or a time-out fails the run.
judge() {
    log=$1
    status=$2
    reads=$3
    expects=$4
    if [ "$status" -eq 124 ]; then
        echo "FAIL timed out after $run_limit s"
        return
    fi
    if ! grep -q '^run: test ' "$log"; then
        echo "FAIL did not run: $(grep -m 1 -E 'BENCH FAIL|ERROR|[Ee]rror' "$log" || tail -n 1 "$log")"
        return
    fi
    failures=$(grep '^BENCH FAIL: ' "$log" | grep -Ev '^BENCH FAIL: [0-9]+ errors$' || true)
    errors=$(grep '^ERROR' "$log" | grep -v ': testbench failed$' || true)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ "$reads" = "$expects" ]; then
        if [ "$status" -eq 0 ] && [ -z "$failures" ] && [ -z "$errors" ] && [ "$verdict" = "BENCH PASS" ]; then
            echo "ok $verdict"
        else
            echo "FAIL exit $status, $(printf '%s\n%s\n' "$failures" "$errors" | grep -m 1 . || echo "${verdict:-no verdict}")"
        fi
        return
    fi
    wanted="^BENCH FAIL: op [0-9]*: register 0000 read $reads, expected $expects ("
    count=$(echo "$failures" | grep -c "$wanted" || true)
    other=$(echo "$failures" | grep -v "$wanted" | grep -m 1 . || true)
    other=${other:-$(echo "$errors" | grep -m 1 . || true)}
    if [ "$status" -eq 0 ]; then
        echo "FAIL exit 0, $verdict"
    elif [ -n "$other" ]; then
        echo "FAIL not the ID alone: $other"
    elif [ "$count" -eq 0 ]; then
        echo "FAIL no ID mismatch: ${verdict:-no verdict}"
    elif [ "$verdict" != "BENCH FAIL: $count errors" ]; then
        echo "FAIL $count ID mismatches, verdict ${verdict:-none}"
    else
        echo "ok only ID reads failed ($count): $(echo "$failures" | head -n 1 | sed 's/ (at .*//')"
    fi
}

# runs
failed=0
crossed=0
printf '%-6s %-14s %-6s %-12s %-9s %-5s %s\n' result design bench case reads exit verdict
while read -r name reads benches cases; do
    for bench in $(echo "$benches" | tr ',' ' '); do
        grade=$(eval echo "\$bench_grade_$bench")
        period=$(eval echo "\$bench_period_$bench")
        expects=$(eval echo "\$bench_id_$bench")
        for case_name in $(echo "$cases" | tr ',' ' '); do
            log=$out/$name.bench_$grade.$case_name.log
            status=0
            timeout "$run_limit" $SIMULATE -f "$out/$name.f" -f "$out/bench_$bench.f" --top dibba_rsc_tb \
                +test=$case_name +period_ns=$period < /dev/null > "$log" 2>&1 || status=$?
            [ "$reads" = "$expects" ] || crossed=$((crossed + 1))
            verdict=$(judge "$log" $status "$reads" "$expects")
            result=${verdict%% *}
            [ "$result" = ok ] || failed=$((failed + 1))
            printf '%-6s %-14s %-6s %-12s %-9s %-5s %s\n' "$result" "$name" "$grade" "$case_name" "$reads" "$status" \
                "${verdict#* }"
        done
    done
done < "$out/designs.txt"

test $crossed -gt 0 || { echo "id cross: no run crosses"; exit 1; }
if [ $failed -ne 0 ]; then
    echo "id cross: $failed runs FAILED"
    exit 1
fi
echo "id cross: passed"
