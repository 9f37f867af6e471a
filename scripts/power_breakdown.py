#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
from collections import Counter, defaultdict

from netlist import NetlistError, fail, read_netlist

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
FIGURES = ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
           'power_mw', 'cell_area_um2', 'macro_area_um2')
PHYSICAL_CLASSES = ('CORE SPACER', 'CORE WELLTAP')
TIE_CLASSES = ('CORE TIEHIGH', 'CORE TIELOW')

FLOP = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
BUFFER = re.compile(r'^(BUF|HB\d|CKINV|INV)')
SYNTHESIS_NAME = re.compile(r'^_\d+_$')
FFT_PART = re.compile(r'^u_(delay|twiddle|stage)\d+$')

KINDS = ('flops', 'tree buffers', 'clock gates', 'hold buffers', 'repair buffers', 'combinational',
         'tie cells', 'fill, decap and tap')
CROSS_KINDS = KINDS[:6]
CLOCK_KINDS = ('tree buffers', 'clock gates')
TRUNK = 'clock trunk'
UNATTRIBUTED = 'not attributed'


# INPUTS
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f'cannot read LEF {path}: {error}')
        master = pin = None
        for number, line in enumerate(lines, 1):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
                masters[master] = {'class': None, 'area': None, 'pins': {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == 'END' and words[1:] == [master]:
                master = None
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'END' and words[1:] == [pin]:
                pin = None
            elif words[0] == 'CLASS' and pin is None:
                masters[master]['class'] = ' '.join(words[1:])
            elif words[0] == 'SIZE':
                try:
                    masters[master]['area'] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    fail(f'{path}:{number}: cannot read the size of {master}: {line.strip()}')
            elif words[0] == 'DIRECTION' and pin is not None:
                masters[master]['pins'][pin] = words[1]
            elif words[0] == 'USE' and pin is not None and words[1] in ('POWER', 'GROUND'):
                masters[master]['pins'][pin] = 'SUPPLY'
    return masters


def read_instances(path):
    rows = {}
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if lines[0].split('\t') != HEADER:
        fail(f'{path}:1: header is not {" ".join(HEADER)}')
    if lines[-1] == '':
        lines.pop()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(HEADER):
            fail(f'{path}:{number}: {len(fields)} fields instead of {len(HEADER)}: {line[:100]}')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f'{path}:{number}: a power figure is not a number: {line[:100]}')
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            fail(f'{path}:{number}: a power figure is negative or not finite: {line[:100]}')
        # The total must be the sum of its parts, so a line cut inside a number is seen. The
        # report sums in single precision.
        if abs(values[3] - sum(values[:3])) > 1e-6 * values[3] + 1e-15:
            fail(f'{path}:{number}: total {values[3]} is not internal + switching + leakage')
        if fields[0] in rows:
            fail(f'{path}:{number}: instance {fields[0]} listed twice')
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f'{path}: no instances')
    return rows


def read_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')
    figures = report.get('figures', {})
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f'{path}: no figure {", ".join(missing)}')
    return report.get('name', '?'), report.get('top'), figures


# CLASSIFICATION
def kind_of(master, name, lef_class):
    if FLOP.match(master):
        return 'flops'
    if master.startswith('ICG'):
        return 'clock gates'
    if lef_class in TIE_CLASSES:
        return 'tie cells'
    if BUFFER.match(master):
        if name.startswith(('clkbuf', 'clkload')):
            return 'tree buffers'
        if name.startswith('hold'):
            return 'hold buffers'
        if not SYNTHESIS_NAME.match(name):
            return 'repair buffers'
    return 'combinational'


def unit_of_name(name):
    parts = name.split('.')
    if len(parts) < 2:
        return None
    if parts[0] == 'u_fft':
        if len(parts) > 2 and FFT_PART.match(parts[1]):
            return 'u_fft.' + parts[1]
        return 'u_fft (rest)'
    return parts[0]


def split_nets(connection):
    connection = connection.strip()
    if connection.startswith('{'):
        nets = [net.strip() for net in connection[1:-1].split(',')]
    else:
        nets = [connection]
    return [net for net in nets if net and "'" not in net]


# NETLIST GRAPH
class Design:
    def __init__(self, cells, masters):
        self.names = []
        self.masters = []
        self.outputs = []
        self.inputs = []
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (master, name, pins) in enumerate(cells):
            name = name.lstrip('\\')
            if master not in masters:
                fail(f'cell {name}: master {master} is in no LEF')
            directions = masters[master]['pins']
            outputs, inputs = [], []
            for pin, connection in pins.items():
                direction = directions.get(pin) or directions.get(pin + '[0]')
                if direction is None:
                    fail(f'cell {name}: pin {pin} is not in the LEF of {master}')
                for net in split_nets(connection):
                    if direction == 'OUTPUT':
                        outputs.append(net)
                        self.driver[net] = index
                    elif direction == 'INPUT':
                        inputs.append(net)
                        self.loads[net].append(index)
            self.names.append(name)
            self.masters.append(master)
            self.outputs.append(outputs)
            self.inputs.append(inputs)

    def fanout(self, index):
        for net in self.outputs[index]:
            yield from self.loads.get(net, ())

    def fanin(self, index):
        for net in self.inputs[index]:
            if net in self.driver:
                yield self.driver[net]


# Post-order walk over the cells that follows(index) lists, each cell once.
def post_order(design, start, follows, done):
    visiting = {start}
    stack = [(start, iter(follows(start)))]
    while stack:
        index, children = stack[-1]
        for child in children:
            if child in done:
                continue
            if child in visiting:
                fail(f'loop through {design.names[index]} and {design.names[child]}')
            visiting.add(child)
            stack.append((child, iter(follows(child))))
            break
        else:
            visiting.discard(index)
            stack.pop()
            yield index


# Clock cells take the unit of the registers and macros they clock, through buffers and gates.
def clock_units(design, kinds, name_units):
    def follows(index):
        return [load for load in design.fanout(index) if kinds[load] in CLOCK_KINDS]

    counts = {}
    for start in (index for index, kind in enumerate(kinds) if kind in CLOCK_KINDS):
        if start in counts:
            continue
        for index in post_order(design, start, follows, counts):
            total = Counter()
            for load in design.fanout(index):
                if kinds[load] in CLOCK_KINDS:
                    total += counts[load]
                elif kinds[load] in ('flops', 'macro'):
                    total[name_units[load]] += 1
            counts[index] = total
    return counts


# A buffer or gate that drives registers itself goes to the majority of what it clocks, one that
# only drives other clock cells serving several units is trunk.
def clock_attribution(design, kinds, counts, name_units):
    units = {}
    for index, total in counts.items():
        direct = Counter(name_units[load] for load in design.fanout(index)
                         if kinds[load] in ('flops', 'macro'))
        if len(total) == 1:
            units[index] = tuple(total)
        elif direct:
            units[index] = majority(direct)
        elif total:
            units[index] = (TRUNK,)

    # Dummy loads clock nothing: they take the unit of the buffer that drives them.
    for index in counts:
        if index not in units:
            parents = [driver for driver in design.fanin(index) if driver in units]
            units[index] = units[parents[0]] if parents else (UNATTRIBUTED,)
    return units


# Forward reach as bit masks, one bit per endpoint, endpoints grouped by unit so that a unit is
# one range of bits.
def forward_reach(design, kinds, endpoint_units):
    order = sorted(endpoint_units, key=lambda index: (endpoint_units[index], index))
    bit = {index: position for position, index in enumerate(order)}
    ranges = {}
    for position, index in enumerate(order):
        low, _ = ranges.get(endpoint_units[index], (position, position))
        ranges[endpoint_units[index]] = (low, position + 1)

    def follows(index):
        return [load for load in design.fanout(index) if load not in bit and kinds[load] not in CLOCK_KINDS]

    reach = {}
    for start in range(len(kinds)):
        if start in bit or start in reach or kinds[start] in CLOCK_KINDS:
            continue
        for index in post_order(design, start, follows, reach):
            mask = 0
            for load in design.fanout(index):
                if load in bit:
                    mask |= 1 << bit[load]
                elif load in reach:
                    mask |= reach[load]
            reach[index] = mask
    return reach, ranges


# A tie is shared evenly: the FFT's butterflies feed their delay line and their output register
# with the same number of bits.
def majority(counts):
    best = max(counts.values())
    return tuple(sorted(unit for unit, count in counts.items() if count == best))


def mask_counts(mask, ranges):
    counts = {}
    length = mask.bit_length()
    for unit, (low, high) in ranges.items():
        if low >= length:
            continue
        count = ((mask >> low) & ((1 << (high - low)) - 1)).bit_count()
        if count:
            counts[unit] = count
    return counts


# Where a cell reaches only ports, it takes the unit of the registers and macros that feed it.
def backward_units(design, start, source_units):
    seen = {start}
    frontier = [start]
    counts = Counter()
    while frontier:
        following = []
        for index in frontier:
            for driver in design.fanin(index):
                if driver in seen:
                    continue
                seen.add(driver)
                if driver in source_units:
                    counts[source_units[driver]] += 1
                else:
                    following.append(driver)
        frontier = following
    return counts


# TABLES
def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append('  '.join(text).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def power_row(label, entry, total_power):
    share = 100.0 * entry['power'][3] / total_power if total_power else 0.0
    return [label, f'{entry["cells"]:.0f}'] + [milliwatts(value) for value in entry['power']] + \
        [f'{share:.1f}', f'{entry["area"]:.1f}']


def new_entry():
    return {'cells': 0, 'power': [0.0, 0.0, 0.0, 0.0], 'area': 0.0}


def add(entry, values, area, weight=1.0):
    entry['cells'] += weight
    entry['area'] += area * weight
    for position, value in enumerate(values):
        entry['power'][position] += value * weight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True)  # sign-off run folder
    parser.add_argument('--netlist', required=True)  # the level's routed netlist
    parser.add_argument('--lef', nargs='+', required=True)  # cell and macro LEFs
    parser.add_argument('--out')  # tables, else stdout
    parser.add_argument('--cells')  # each cell's kind and unit, as TSV
    parser.add_argument('--power-tolerance-mw', type=float, default=0.001)
    parser.add_argument('--area-tolerance-um2', type=float, default=0.01)
    args = parser.parse_args()

    for path in [os.path.join(args.run, 'report.json'), os.path.join(args.run, 'power', 'instances.tsv'),
                 args.netlist] + args.lef:
        if not os.path.isfile(path):
            fail(f'missing input {path}')
    level, top, figures = read_figures(os.path.join(args.run, 'report.json'))
    instances = read_instances(os.path.join(args.run, 'power', 'instances.tsv'))
    masters = read_lefs(args.lef)
    try:
        cells, _ = read_netlist(args.netlist, top)
    except (NetlistError, OSError) as error:
        fail(str(error))
    design = Design(cells, masters)

    # NETLIST AGAINST THE POWER TABLE
    for name, master in zip(design.names, design.masters):
        if name not in instances:
            fail(f'{name} is in the netlist but not in the power table: another run?')
        if instances[name][0] != master:
            fail(f'{name} is {master} in the netlist but {instances[name][0]} in the power table')
    in_netlist = set(design.names)
    physical = []
    for name, (master, values) in instances.items():
        if name in in_netlist:
            continue
        if master not in masters:
            fail(f'{name}: master {master} is in no LEF')
        if masters[master]['class'] not in PHYSICAL_CLASSES:
            fail(f'{name} ({master}) is in the power table but not in the netlist')
        physical.append(values)

    # KIND AND NAMED UNIT
    kinds = []
    for name, master in zip(design.names, design.masters):
        lef = masters[master]
        if lef['area'] is None:
            fail(f'{master} has no size in its LEF')
        kinds.append('macro' if lef['class'] == 'BLOCK' else kind_of(master, name, lef['class']))
    name_units = {index: unit_of_name(name) or 'top' for index, name in enumerate(design.names)
                  if kinds[index] in ('flops', 'macro')}

    # ATTRIBUTION
    counts = clock_units(design, kinds, name_units)
    units = clock_attribution(design, kinds, counts, name_units)
    endpoint_units = dict(name_units)
    for index, total in counts.items():
        if total:
            endpoint_units[index] = majority(total)[0]
    reach, ranges = forward_reach(design, kinds, endpoint_units)
    by_ports = 0
    for index, kind in enumerate(kinds):
        if index in units:
            continue
        named = unit_of_name(design.names[index])
        if index in name_units or named:
            units[index] = (name_units.get(index, named),)
            continue
        reached = mask_counts(reach[index], ranges)
        if not reached:
            reached = backward_units(design, index, endpoint_units)
            by_ports += bool(reached)
        units[index] = majority(reached) if reached else (UNATTRIBUTED,)
    shared = [index for index, share in units.items() if len(share) > 1 and kinds[index] != 'macro']

    # SUMS
    by_kind = defaultdict(new_entry)
    by_unit = defaultdict(new_entry)
    by_both = defaultdict(new_entry)
    macros = new_entry()
    for index, (name, master, kind) in enumerate(zip(design.names, design.masters, kinds)):
        values = instances[name][1]
        area = masters[master]['area']
        if kind == 'macro':
            add(macros, values, area)
            continue
        add(by_kind[kind], values, area)
        for unit in units[index]:
            add(by_unit[unit], values, area, 1.0 / len(units[index]))
            add(by_both[unit, kind], values, area, 1.0 / len(units[index]))

    # Fill, decap and tap cells are outside the cell area and the netlist; they show only if they
    # carry power.
    for values in physical:
        if values[3] > 0.0:
            add(by_kind['fill, decap and tap'], values, 0.0)
            add(by_unit[UNATTRIBUTED], values, 0.0)
    cells_total = new_entry()
    for entry in by_kind.values():
        cells_total['cells'] += entry['cells']
        cells_total['area'] += entry['area']
        for position in range(4):
            cells_total['power'][position] += entry['power'][position]

    # CHECKS AGAINST THE SIGN-OFF REPORT
    clock = sum(by_kind[kind]['power'][3] for kind in CLOCK_KINDS) * 1e3
    sequential = by_kind['flops']['power'][3] * 1e3
    standard = cells_total['power'][3] * 1e3
    checks = [
        ('clock power, mW (tree buffers and clock gates)', clock, figures['clock_power_mw'],
         args.power_tolerance_mw),
        ('sequential power, mW (flops)', sequential, figures['sequential_power_mw'], args.power_tolerance_mw),
        ('combinational power, mW (all other cells)', standard - clock - sequential,
         figures['combinational_power_mw'], args.power_tolerance_mw),
        ('standard-cell power, mW', standard,
         figures['clock_power_mw'] + figures['sequential_power_mw'] + figures['combinational_power_mw'],
         args.power_tolerance_mw),
        ('standard-cell area, um2', cells_total['area'], figures['cell_area_um2'], args.area_tolerance_um2),
        ('macro area, um2', macros['area'], figures['macro_area_um2'], args.area_tolerance_um2),
    ]
    failed = [f'{label}: {ours:.4f} here, {theirs:.4f} in the report'
              for label, ours, theirs, tolerance in checks if abs(ours - theirs) > tolerance]

    # OUTPUT
    total_power = cells_total['power'][3]
    headers = ['cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share %', 'area um2']
    kind_rows = [power_row(kind, by_kind[kind], total_power) for kind in KINDS if kind in by_kind]
    kind_rows.append(power_row('standard cells', cells_total, total_power))
    unit_order = sorted(by_unit, key=lambda unit: (unit in (TRUNK, UNATTRIBUTED), -by_unit[unit]['power'][3]))
    if UNATTRIBUTED not in by_unit:
        by_unit[UNATTRIBUTED] = new_entry()
        unit_order.append(UNATTRIBUTED)
    unit_rows = [power_row(unit, by_unit[unit], total_power) for unit in unit_order]
    unit_rows.append(power_row('standard cells', cells_total, total_power))

    # Cell counts for flops, tree buffers and combinational cells
    cross_headers = ['unit', 'flops', 'flop mW', 'tree', 'tree mW', 'gate mW', 'hold mW', 'repair mW',
                     'comb', 'comb mW', 'total mW']
    cross_rows = []
    for unit in unit_order:
        row = [unit]
        for kind in CROSS_KINDS:
            entry = by_both[unit, kind]
            if kind in ('flops', 'tree buffers', 'combinational'):
                row.append(f'{entry["cells"]:.0f}')
            row.append(milliwatts(entry['power'][3]))
        row.append(milliwatts(by_unit[unit]['power'][3]))
        cross_rows.append(row)

    shared_power = sum(instances[design.names[index]][1][3] for index in shared)
    clock_sinks = sum(1 for index, kind in enumerate(kinds) if kind in ('flops', 'macro', 'clock gates'))
    macro_count = sum(1 for kind in kinds if kind == 'macro')
    check_rows = [[label, f'{ours:.3f}', f'{theirs:.3f}'] for label, ours, theirs, _ in checks]
    summary_rows = [
        ['standard cells (clock, sequential, combinational)', milliwatts(total_power)],
        [f'SRAM macros from their Liberty ({macro_count})', milliwatts(macros['power'][3])],
        ['SRAM allowance (report macro power less the above)',
         f'{figures["macro_power_mw"] - macros["power"][3] * 1e3:.3f}'],
        ['total in the report', f'{figures["power_mw"]:.3f}'],
    ]

    text = '\n\n'.join([
        f'Level {level}, {len(design.names)} placed cells and macros in the netlist.',
        'Against the sign-off report\n\n' + table(['figure', 'this breakdown', 'report'], check_rows),
        'Standard cells and SRAMs\n\n' + table(['part', 'mW'], summary_rows),
        'By kind\n\n' + table(['kind'] + headers, kind_rows),
        'By unit\n\n' + table(['unit'] + headers, unit_rows),
        'Unit by kind\n\n' + table(cross_headers, cross_rows),
        f'Clock sinks (flops, macros and clock gates): {clock_sinks}, tree buffers: '
        f'{by_kind["tree buffers"]["cells"]:.0f}. Tie cells ({by_kind["tie cells"]["cells"]:.0f}, '
        f'{milliwatts(by_kind["tie cells"]["power"][3])} mW) are left out of the unit by kind table. '
        f'Cells attributed from their fan-in because they reach only ports: {by_ports}. Cells shared '
        f'evenly between units because their registers are split evenly: {len(shared)}, '
        f'{milliwatts(shared_power)} mW. Shared cells make fractions, so the cell counts of a table may '
        f'not add up to its total.',
    ]) + '\n'
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    else:
        print(text, end='')
    if args.cells:
        with open(args.cells, 'w') as handle:
            handle.write('instance\tcell\tkind\tunit\n')
            for index, (name, master, kind) in enumerate(zip(design.names, design.masters, kinds)):
                if kind != 'macro':
                    handle.write(f'{name}\t{master}\t{kind}\t{"+".join(units[index])}\n')
    if failed:
        fail('breakdown differs from the sign-off report: ' + '; '.join(failed))


if __name__ == '__main__':
    main()
