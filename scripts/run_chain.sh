#!/bin/sh
set -e
cd "$(dirname "$0")/.."

work=build/chain
period=0.904224
limit_us=360
mkdir -p $work

# case
python3 model/make_cases.py --out $work/cases chain

# bench
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sed "s/ICGx2_ASAP7_75t_R/ICGx8DC_ASAP7_75t_R/" tests/models/ICGx2_ASAP7_75t_R.v > $work/ICGx8DC_ASAP7_75t_R.v
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module dibba_rsc_tb --Mdir $work/obj -o bench \
    $files tests/models/*.v $work/ICGx8DC_ASAP7_75t_R.v tb/dibba_rsc_tb.sv > $work/build.log 2>&1

# T from the workload, then the chain
$work/obj/bench +test=workload +period_ns=$period > $work/workload.log
$work/obj/bench +case_dir=$work/cases/chain +period_ns=$period > $work/chain.log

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
