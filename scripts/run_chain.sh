#!/bin/sh
set -e
cd "$(dirname "$0")/.."

test -n "${SIMULATE:-}" || { echo "chain: SIMULATE is not set"; exit 1; }
design=${DESIGN:-design.json}
test -f "$design" || { echo "chain: no design file $design"; exit 1; }
work=${WORK:-build/chain}
period=${PERIOD_NS:-0.904224}
limit_us=360
rm -rf $work
mkdir -p $work

# case
grade=$(python3 scripts/bench_design.py "$design" grade)
python3 model/make_cases.py --grade $grade --out $work/cases --period-ns $period chain

# bench
sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" tests/models/ICGx2_ASAP7_75t_R.v > $work/ICGx8DC_ASAP7_75t_R.v
{
    python3 scripts/bench_design.py "$design" defines
    python3 scripts/bench_design.py "$design" files
    ls tests/models/*.v
    echo $work/ICGx8DC_ASAP7_75t_R.v
    echo tb/dibba_rsc_tb.sv
} > $work/design.f

run() {
    name=$1
    shift
    $SIMULATE -f $work/design.f --top dibba_rsc_tb +period_ns=$period "$@" > $work/$name.log 2>&1 ||
        { echo "chain: the $name run failed, see $work/$name.log"; exit 1; }
}

# T from the workload, then the chain
run workload +test=workload
run chain +case_dir=$work/cases/chain

# figures and the bound
python3 - $work/workload.log $work/chain.log $limit_us <<'EOF'
import re
import sys

workload_log, chain_log, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])


def figures(path):
    lines = open(path).read().splitlines()
    if 'BENCH PASS' not in lines or any('BENCH FAIL' in line for line in lines):
        sys.exit('%s: the run did not pass' % path)
    return dict(re.findall(r'^FIGURE (\S+) (\S+)$', '\n'.join(lines), re.M))


turnaround = float(figures(workload_log)['symbol_us'])
chain = figures(chain_log)
measured = sorted((int(name.rsplit('_', 1)[1]), float(value)) for name, value in chain.items()
                  if name.startswith('turnaround_us_'))
if len(measured) != 3:
    sys.exit('%s: %d turnarounds, expected 3' % (chain_log, len(measured)))
bound = max(turnaround, 2 * turnaround - 214.0625, 3 * turnaround - 500)

print('workload T                                %8.3f us' % turnaround)
for symbol, value in measured:
    print('chain symbol %d turnaround                 %8.3f us' % (symbol, value))
print('max(T, 2T - 214.0625, 3T - 500)           %8.3f us' % bound)
print('limit                                     %8.3f us' % limit)
over = [value for _, value in measured if value > limit] + ([bound] if bound > limit else [])
if over:
    sys.exit('CHAIN FAIL: %s above %.0f us' % (', '.join('%.3f' % value for value in over), limit))
print('CHAIN PASS')
EOF
