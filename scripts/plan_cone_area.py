#!/usr/bin/env python3
"""Gives each cell of two synthesized netlists to the path groups of the grade's plan whose registers its output
reaches, in equal shares, and prints each group's area in both and the difference.

Usage: plan_cone_area.py BASE_NETLIST BASE_CELLS GRADE_NETLIST GRADE_CELLS, where each CELLS is the synthesis's flat
cell table (cells.txt) beside its netlist, which gives each cell's area."""
import collections
import re
import sys

# areas per cell from the synthesis' own cell table
def areas(path):
    table = {}
    for line in open(path):
        m = re.match(r'\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+|fakeram\S*)$', line)
        if m:
            table[m.group(3)] = float(m.group(2)) / int(m.group(1))
    if not table:
        sys.exit('no cell areas in ' + path)
    return table

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
LANE = r'^u_tap_array\.gen_lane\[\d\]\.u_lane\.'
SLOT = r'^u_regen\.gen_slot\[\d\]\.u_slot\.'
GROUPS = [
    ('regenerator phase recursion', SLOT + r'(phase|shift_phase|zc_phase|zc_step)\['),
    ('regenerator ramp', SLOT + r'ramp\['),
    ('lane twiddle and operands', LANE + r'(table_index|magnitude_[iq]|operand)\['),
    ('lane partial products', LANE + r'(ii|iq|qi|qq)_(low|high)_r\['),
    ('lane products', LANE + r'product_[iq]\['),
    ('accumulator loop, estimation', LANE + r'ring\['),
    ('accumulator loop, reconstruction', LANE + r'lane_sum_[iq]\['),
    ('sum across lanes', r'^u_tap_array\.(sum_(high|low)_[iq]|reconstruction_[iq])\['),
    ('reconstruction to clean data', r'^u_tap_array\.clean_data\['),
    ('regenerator setup divider', r'^u_regen\.u_setup\.u_divider\.'),
    ('symbol buffer read data', r'^u_symbol_buffer\.gen_column\[\d\]\.read_data\['),
    ('sequencer', r'^u_sequencer\.'),
    ('ingest', r'^u_ingest\.'),
    ('windowing squares and scaling', r'^u_window\.(square_|product_|power)'),
    ('rest of the regenerator', r'^u_regen\.'),
    ('rest of the tap array', r'^u_tap_array\.'),
    ('rest of the windowing', r'^u_window\.'),
    ('sequencer and register port', r'^u_(sequencer|reg_port)\.'),
    ('symbol buffer', r'^u_symbol_buffer\.'),
    ('ingest and egress', r'^u_(ingest|egress)\.'),
]

def group_of(name):
    for label, pattern in GROUPS:
        if re.search(pattern, name):
            return label
    return 'other'

def attribute(netlist, table):
    text = open(netlist).read()
    instances = {}
    for m in re.finditer(r'^\s+(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = m.group(1), m.group(2).lstrip('\\'), m.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = dict((p, n.strip()) for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', body))
        instances[name] = (cell, pins)
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                sinks[net].append(name)
    def stop(cell):
        return cell.startswith(('DFF', 'SDF', 'ICG', 'DLL', 'fakeram')) or cell not in table
    memo = {}
    sys.setrecursionlimit(100000)
    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell, pins = instances[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                continue
            for sink in sinks.get(net, []):
                sink_cell = instances[sink][0]
                if stop(sink_cell):
                    found.add(group_of(sink))
                else:
                    found |= reach(sink)
        if not found:
            found = {'ports and unread'}
        memo[name] = frozenset(found)
        return memo[name]
    result = collections.Counter()
    count = collections.Counter()
    for name, (cell, pins) in instances.items():
        area = table.get(cell)
        if area is None or cell.startswith('fakeram'):
            continue
        if stop(cell):
            targets = {group_of(name)}
        else:
            targets = reach(name)
        for target in targets:
            result[target] += area / len(targets)
            count[target] += 1.0 / len(targets)
    return result, count

if len(sys.argv) != 5:
    sys.exit(__doc__)
for path in sys.argv[1:]:
    open(path).close()
base, base_count = attribute(sys.argv[1], areas(sys.argv[2]))
grade, grade_count = attribute(sys.argv[3], areas(sys.argv[4]))
labels = [g for g, _ in GROUPS] + ['other', 'ports and unread']
print('%-34s %10s %10s %8s %8s' % ('group', 'base um2', 'grade um2', 'delta', 'cells'))
for label in labels:
    print('%-34s %10.1f %10.1f %+8.1f %+8.0f' % (label, base[label], grade[label], grade[label] - base[label],
                                               grade_count[label] - base_count[label]))
print('%-34s %10.1f %10.1f %+8.1f %+8.0f' % ('all', sum(base.values()), sum(grade.values()),
                                           sum(grade.values()) - sum(base.values()),
                                           sum(grade_count.values()) - sum(base_count.values())))
