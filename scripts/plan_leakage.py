#!/usr/bin/env python3
"""Leakage of a layout's standard cells by threshold flavour at TT, from the libraries' cell leakage and from a
power run's instance table, after a plan's swaps and sizing if their table is given, and at 35% SLVT.

Usage: plan_leakage.py LIBRARY_GLOB INSTANCES_TSV [SWAPS_TSV]"""
import collections
import csv
import glob
import gzip
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)

# cell leakage at TT, pW, from the libraries' cell_leakage_power
leak = {}
for path in sorted(glob.glob(sys.argv[1])):
    opener = gzip.open if path.endswith('.gz') else open
    cell = None; group = None
    for line in opener(path, 'rt'):
        m = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if m:
            cell = m.group(1); leak.setdefault(cell, 0.0); continue
        if re.match(r'\s*leakage_power\s*\(\s*\)', line):
            group = {'value': 0.0, 'when': False}; continue
        if group is not None:
            m = re.match(r'\s*value\s*:\s*([0-9.eE+-]+)', line)
            if m: group['value'] = float(m.group(1))
            if re.match(r'\s*when\s*:', line): group['when'] = True
            if '}' in line:
                if not group['when']: leak[cell] += group['value']
                group = None

if not any(leak.values()):
    sys.exit('no cell leakage in ' + sys.argv[1])

def flavour(cell):
    m = re.search(r'_ASAP7_75t_(R|L|SL)$', cell)
    return m.group(1) if m else None

# the kit-update layout's cells at TT, from the sign-off's power run
instances = {}
for row in csv.DictReader(open(sys.argv[2]), delimiter='\t'):
    cell = row['cell']
    if cell.startswith(('FILLER', 'DECAP', 'TAPCELL')) or flavour(cell) is None:
        continue
    instances[row['instance']] = (cell, float(row['leakage_w']))

def summary(label, cells):
    count = collections.Counter(); lib = collections.Counter(); run = collections.Counter()
    for name, (cell, watts) in cells.items():
        f = flavour(cell)
        count[f] += 1; lib[f] += leak.get(cell, 0.0) * 1e-12; run[f] += watts
    total = sum(count.values())
    print(label)
    for f in ('R', 'L', 'SL'):
        print('  %-2s %6d cells %5.2f%%  leakage %.4f mW by library, %.4f mW in the power run, %.2f nW a cell'
              % (f, count[f], 100.0 * count[f] / total, lib[f] * 1e3, run[f] * 1e3, run[f] / max(count[f], 1) * 1e9))
    print('  all %d cells, leakage %.4f mW by library, %.4f mW in the power run'
          % (total, sum(lib.values()) * 1e3, sum(run.values()) * 1e3))
    return count, run

count, run = summary('kit-update layout at TT', instances)

# the plan's swaps and sizes, each instance's leakage scaled by the library's ratio of the new cell to the old
if len(sys.argv) == 4:
    after = dict(instances)
    for row in csv.DictReader(open(sys.argv[3]), delimiter='\t'):
        name = row['instance'].replace('\\', '')
        if name not in after:
            continue
        cell, watts = after[name]
        old, new = leak.get(row['from']), leak.get(row['to'])
        after[name] = (row['to'], watts * new / old if old else watts)
    summary('after the plan\'s swaps and sizing', after)

# the bound: 35% of the cells SLVT, the rest as measured for R and L
per_cell = {f: run[f] / count[f] for f in count}
total = sum(count.values())
slvt = 0.35 * total
rest = total - slvt
rl = count['R'] + count['L']
bound = slvt * per_cell['SL'] + rest * (count['R'] * per_cell['R'] + count['L'] * per_cell['L']) / rl
print('at 35%% SLVT of %d cells: %.3f mW' % (total, bound * 1e3))
