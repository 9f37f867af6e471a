#!/usr/bin/env python3
"""Spare cells of a routed layout against the spare plan: count, kinds, ties and reach."""
import argparse
import csv
import re
import sys

SPARE = re.compile(r'^spare(\d\d)_(.+?)(?:_(\d+))?$')
FLOP_OPEN_PINS = {'CLK', 'SI', 'SE'}


def fail(message):
    print(f'check_spares: {message}', file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read LEF {path}: {error}')
        master = pin = None
        for line in text.splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
                masters[master] = {'size': None, 'inputs': set(), 'outputs': set(), 'block': False, 'class': ''}
            elif master and words[0] == 'CLASS' and pin is None:
                masters[master]['class'] = ' '.join(words[1:])
                masters[master]['block'] = words[1] == 'BLOCK'
            elif master and words[0] == 'SIZE':
                masters[master]['size'] = (float(words[1]), float(words[3]))
            elif master and words[0] == 'PIN':
                pin = words[1]
            elif master and pin and words[0] == 'DIRECTION' and words[1] == 'INPUT':
                masters[master]['inputs'].add(pin)
            elif master and pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                masters[master]['outputs'].add(pin)
            elif master and words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read DEF {path}: {error}')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        fail(f'{path} has no UNITS line')
    sections = {}
    for name in ('COMPONENTS', 'NETS'):
        found = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        if not found:
            fail(f'{path} has no {name} section')
        sections[name] = found.group(1)
    rows = re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+', text, re.M)
    if not rows:
        fail(f'{path} has no rows')
    return int(units.group(1)), sections, rows


def components(section, scale, masters):
    placed = {}
    for entry in section.split(';'):
        found = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry, re.S)
        if not found:
            continue
        name, master, x, y = found.groups()
        if master not in masters:
            fail(f'no LEF gives {master} ({name})')
        placed[name.replace('\\', '')] = (master, int(x) / scale, int(y) / scale)
    if not placed:
        fail('no placed components')
    return placed


def pin_nets(section):
    nets = {}
    for entry in section.split(';'):
        head = re.match(r'\s*-\s+(\S+)', entry)
        if not head:
            continue
        net = head.group(1).replace('\\', '')
        body = entry.split('+', 1)[0]
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body):
            nets[(inst.replace('\\', ''), pin)] = net
    return nets


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--plan', required=True, help='kind=count per group, comma separated')
    parser.add_argument('--groups', type=int, required=True)
    parser.add_argument('--fab-plan', required=True, help='kind=count per group by the fabric logic')
    parser.add_argument('--fab-groups', type=int, required=True)
    parser.add_argument('--reach', type=float, required=True, help='um, Manhattan, to a group of each kind')
    parser.add_argument('--used', help='file of spare instances that a fix has taken, one a line')
    parser.add_argument('--power', help="sign-off's power/instances.tsv")
    args = parser.parse_args()

    def parse(text):
        counts = {}
        for item in text.split(','):
            kind, count = item.split('=')
            counts[kind] = int(count)
        return counts

    plan = parse(args.plan)
    fab_plan = parse(args.fab_plan)
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}

    masters = read_lefs(args.lef)
    scale, sections, rows = def_sections(args.def_file)
    placed = components(sections['COMPONENTS'], scale, masters)
    nets = pin_nets(sections['NETS'])
    errors = []

    # groups and kinds
    spares = {}
    for name, (master, x, y) in placed.items():
        found = SPARE.match(name)
        if found:
            group, kind = int(found.group(1)), found.group(2)
            width, height = masters[master]['size']
            spares[name] = (group, kind, master, x + width / 2, y + height / 2)
    for name in used - set(spares):
        errors.append(f'used spare {name} is not in the layout')
    groups = sorted({spare[0] for spare in spares.values()})
    if len(groups) != args.groups:
        errors.append(f'{len(groups)} spare groups, the plan has {args.groups}')
    fab_groups = sorted({spare[0] for spare in spares.values() if spare[1] in fab_plan})
    if len(fab_groups) != args.fab_groups:
        errors.append(f'{len(fab_groups)} groups have clk_fab spares, the plan {args.fab_groups}')
    for group in groups:
        wanted = dict(plan)
        if group in fab_groups:
            wanted.update(fab_plan)
        for kind, count in wanted.items():
            have = sum(1 for spare in spares.values() if spare[0] == group and spare[1] == kind)
            if have != count:
                errors.append(f'group {group:02d} has {have} {kind}, the plan {count}')
    unknown = {spare[1] for spare in spares.values()} - set(plan) - set(fab_plan)
    if unknown:
        errors.append(f'spares of kinds not in the plan: {sorted(unknown)}')

    # ties
    for name, (group, kind, master, x, y) in spares.items():
        if name in used:
            continue
        tie = f'spare{group:02d}_low'
        flop = kind.endswith('_flop')
        for pin in sorted(masters[master]['inputs'] - (FLOP_OPEN_PINS if flop else set())):
            net = nets.get((name, pin))
            if net != tie:
                errors.append(f'{name}/{pin} is on {net}, not tied to {tie}')
        if flop and any(nets.get((name, pin)) in (None, tie) for pin in FLOP_OPEN_PINS):
            errors.append(f'{name} has its clock or scan pins tied or open')

    # reach
    blocks = []
    for name, (master, x, y) in placed.items():
        if masters[master]['block']:
            width, height = masters[master]['size']
            blocks.append((x, y, x + width, y + height))
    points = []
    for index, (x0, y0, count, step) in enumerate(rows):
        if index % 4:
            continue
        x0, y0, count, step = int(x0) / scale, int(y0) / scale, int(count), int(step) / scale
        x = x0
        while x <= x0 + count * step:
            if not any(bx0 <= x <= bx1 and by0 <= y0 <= by1 for bx0, by0, bx1, by1 in blocks):
                points.append((x, y0))
            x += 1.0
    reach = {}
    for kind in plan:
        where = [(spare[3], spare[4]) for name, spare in spares.items() if spare[1] == kind and name not in used]
        if not where:
            errors.append(f'no free spare {kind} left')
            continue
        worst, at = 0.0, None
        for px, py in points:
            nearest = min(abs(px - sx) + abs(py - sy) for sx, sy in where)
            if nearest > worst:
                worst, at = nearest, (px, py)
        reach[kind] = (worst, at)
        if worst > args.reach:
            errors.append(f'{kind}: a point at {at[0]:.1f}, {at[1]:.1f} um is {worst:.1f} um from the nearest, '
                          f'limit {args.reach}')

    # clk_fab kinds, measured from the block's own clk_fab flops
    pins_of = {}
    for (inst, pin), net in nets.items():
        pins_of.setdefault(net, []).append((inst, pin))

    def clock_port(net, depth=0):
        if depth > 40:
            return None
        for inst, pin in pins_of.get(net, []):
            if inst == 'PIN':
                return pin
        for inst, pin in pins_of.get(net, []):
            if inst in placed and pin in masters[placed[inst][0]]['outputs']:
                master = placed[inst][0]
                source = 'CLK' if master.startswith('ICG') else 'A'
                if re.match(r'(BUF|INV|CKINV|HB|ICG)', master) and (inst, source) in nets:
                    return clock_port(nets[(inst, source)], depth + 1)
        return None

    fab_flops = []
    for name, (master, x, y) in placed.items():
        if master.startswith('SDFH') and name not in spares and (name, 'CLK') in nets:
            if clock_port(nets[(name, 'CLK')]) == 'clk_fab':
                width, height = masters[master]['size']
                fab_flops.append((x + width / 2, y + height / 2))
    if not fab_flops:
        errors.append('no clk_fab flop found behind the clk_fab port')
    for kind in fab_plan:
        where = [(spare[3], spare[4]) for name, spare in spares.items() if spare[1] == kind and name not in used]
        if not where or not fab_flops:
            errors.append(f'no free spare {kind} left')
            continue
        worst, at = max((min(abs(px - sx) + abs(py - sy) for sx, sy in where), (px, py)) for px, py in fab_flops)
        reach[kind] = (worst, at)
        if worst > args.reach:
            errors.append(f'{kind}: the clk_fab flop at {at[0]:.1f}, {at[1]:.1f} um is {worst:.1f} um from the nearest, '
                          f'limit {args.reach}')
    print(f'clk_fab flops: {len(fab_flops)}')

    # figures
    def area_of(master):
        width, height = masters[master]['size']
        return width * height

    area = sum(area_of(spare[2]) for spare in spares.values())
    function_area = sum(area_of(master) for name, (master, x, y) in placed.items()
                        if name not in spares and masters[master]['class'] in ('CORE', 'CORE TIEHIGH', 'CORE TIELOW'))
    core_area = sum(int(count) * int(step) / scale * 0.27 for x0, y0, count, step in rows)
    print(f'spares: {len(spares)} cells in {len(groups)} groups, {len(used)} used by a fix, {area:.1f} um2')
    print(f'function: {function_area:.1f} um2 of cells, {100 * function_area / core_area:.2f}% of the rows; '
          f'with the spares {100 * (function_area + area) / core_area:.2f}% ({core_area:.1f} um2 of rows)')
    if args.power:
        spare_w = function_w = 0.0
        try:
            with open(args.power) as table:
                for row in csv.DictReader(table, delimiter='\t'):
                    watts = float(row['total_w'])
                    if row['instance'].replace('\\', '') in spares:
                        spare_w += watts
                    else:
                        function_w += watts
        except (OSError, KeyError, ValueError) as error:
            fail(f'cannot read the power table {args.power}: {error}')
        print(f'power: spares {spare_w * 1e3:.3f} mW, the rest {function_w * 1e3:.3f} mW')
    for kind, (worst, at) in sorted(reach.items()):
        print(f'reach {kind:10s} {worst:5.1f} um (worst point {at[0]:.1f}, {at[1]:.1f})')
    for error in errors:
        print(f'check_spares: {error}', file=sys.stderr)
    if errors:
        sys.exit(1)
    print('check_spares: passed')


if __name__ == '__main__':
    main()
