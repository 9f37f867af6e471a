#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

from netlist import NetlistError, fail, read_netlist

FIGURE = re.compile(r'^FIGURE (\w+) (-?\d+)', re.M)
BLOCK = re.compile(r'^POWER block (\d+) at ([\d.]+) ns', re.M)
WINDOW_END = re.compile(r'^POWER end at ([\d.]+) ns, bench (\d+) checks, (\d+) errors', re.M)
SAIF_ENTRY = re.compile(r'^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)(?: \(IG \d+\))?)\)$', re.M)
GROUP = re.compile(r'^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', re.M)
ANNOTATION = re.compile(r'^(\w+)\s+(\d+)$', re.M)


def plusargs(args):
    design = json.load(open(args.design))
    period = design['clocks'][0]['period_ns']
    for run in design['bench']['plusargs']:
        if f'+test={args.run}' in run.split():
            print(f'{run} +period_ns={period}')
            return
    fail(f'{args.design}: no bench run with +test={args.run}')


# WINDOW
# The workload window runs from the second block's start to the last block's, so that every
# block in it is sustained processing. The idle window is the bench's idle stretch, taken a
# nanosecond in from each end because the bench prints whole nanoseconds.
def window(args):
    text = open(args.log).read()
    if 'BENCH PASS' not in text:
        fail(f'{args.log}: the bench does not pass on the netlist')
    figures = {name: int(value) for name, value in FIGURE.findall(text)}
    if args.run == 'workload':
        if 'workload_start_ns' not in figures:
            fail(f'{args.log}: no workload_start_ns')
        starts = [float(time) for _, time in BLOCK.findall(text) if float(time) >= figures['workload_start_ns']]
        if len(starts) < 3:
            fail(f'{args.log}: {len(starts)} block starts in the workload, at least 3 are needed')
        first, last = starts[1], starts[-1]
        what = f'blocks 1 to {len(starts) - 2} of {len(starts)}, {first:.3f} to {last:.3f} ns'
    else:
        if 'idle_start_ns' not in figures or 'idle_end_ns' not in figures:
            fail(f'{args.log}: no idle_start_ns or idle_end_ns')
        first, last = figures['idle_start_ns'] + 1.0, figures['idle_end_ns'] - 1.0
        what = f'idle stretch, {first:.3f} to {last:.3f} ns'
    if last <= first:
        fail(f'{args.log}: empty {args.run} window')
    print(f'{round(first * 1000)} {last:.3f} {what}')


# The window run must pass the bench up to its end and see the blocks start where the whole run did.
def ended(args):
    text = open(args.log).read()
    end = WINDOW_END.search(text)
    if not end:
        fail(f'{args.log}: the window run did not reach its end')
    if int(end.group(3)) != 0:
        fail(f'{args.log}: {end.group(3)} bench errors before the end of the window')
    whole = BLOCK.findall(open(args.whole).read())
    seen = BLOCK.findall(text)
    if seen != whole[:len(seen)]:
        fail(f'{args.log}: block starts differ from those of {args.whole}')
    print(f'window run ended at {end.group(1)} ns with {end.group(2)} checks and no error')


# PIN ACTIVITY
# The simulator records nets. The power tool looks activity up by pin, so every pin takes
# the activity of its net. The tool matches instance names exactly as written, without
# escapes, so a name outside its identifier characters cannot be annotated.
SAIF_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$\[\].]*')


def plain(name):
    return name.replace('\\', '').strip()


# A bus pin is connected by a concatenation, most significant bit first.
def bits(pin, net):
    net = net.strip()
    if net.startswith('{') and net.endswith('}'):
        parts = [part.strip() for part in net[1:-1].split(',')]
        return [(f'{pin}[{len(parts) - 1 - index}]', part) for index, part in enumerate(parts)]
    return [(pin, net)]


def pins(args):
    try:
        cells, assigns = read_netlist(args.netlist, args.top)
    except (NetlistError, OSError) as error:
        fail(str(error))
    text = open(args.saif).read()

    scope = text.find(f'(INSTANCE {args.scope.split("/")[-1]}\n')
    net_block = text.find('(NET', scope)
    if scope < 0 or net_block < 0:
        fail(f'{args.saif}: no scope {args.scope}')
    block_end = text.index('\n)\n', net_block) + 3
    nets = {plain(name): entry for name, entry in SAIF_ENTRY.findall(text[net_block:block_end])}
    for left, right in assigns:
        if plain(left) not in nets and plain(right) in nets:
            nets[plain(left)] = nets[plain(right)]

    instances = []
    found = missing = 0
    for master, name, connections in cells:
        name = plain(name)
        if not SAIF_NAME.fullmatch(name):
            missing += len(connections)
            continue
        entries = []
        for pin, net in (bit for connection in connections.items() for bit in bits(*connection)):
            if plain(net) in nets:
                entries.append(f'({pin} {nets[plain(net)]})')
                found += 1
            elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                missing += 1
        if entries:
            instances.append(f'(INSTANCE {name}\n(NET\n' + '\n'.join(entries) + '\n)\n)\n')
    with open(args.output, 'w') as handle:
        handle.write(text[:block_end] + ''.join(instances) + text[block_end:])
    print(f'{len(nets)} nets in {args.saif}, {found} cell pins annotated, {missing} cell pins on nets it lacks')
    if found == 0:
        fail(f'{args.saif}: no net of the netlist found in scope {args.scope}')


# RATIO
def read_reports(paths):
    try:
        text = ''.join(open(path).read() for path in paths)
    except OSError as error:
        fail(str(error))
    basis = re.search(r'^POWER parasitics (.*)$', text, re.M)
    reports = {}
    for section in re.split(r'^POWER window ', text, flags=re.M)[1:]:
        name = section.split(None, 1)[0]
        groups = {group: float(total) for group, _, _, _, total in GROUP.findall(section)}
        annotation = re.search(r'^POWER annotation$(.*?)^POWER report$', section, re.M | re.S)
        counts = {}
        for kind, count in ANNOTATION.findall(annotation.group(1) if annotation else ''):
            counts[kind] = counts.get(kind, 0) + int(count)
        reports[name] = {'groups': groups, 'counts': counts}
    return reports, basis.group(1) if basis else 'unknown'


def power_corner(config):
    corners = []
    files = [config]
    while files:
        path = files.pop()
        with open(path, 'rb') as handle:
            settings = tomllib.load(handle)
        corners.append(settings.get('power', {}).get('corner'))
        if 'include' in settings:
            files.append(settings['include'])
    return next((corner for corner in corners if corner), None)


def ratio(args):
    reports, parasitics = read_reports(args.report)
    problems = []

    corner = power_corner(args.config)
    if corner and not re.search(r'tt|typ', corner, re.I):
        problems.append(f'sign-off measures power at corner {corner}, this figure is typical')

    print(f'{"window":9} {"cells mW":>9} {"macros mW":>9} {"annotated":>10}  span')
    figures = {}
    for name, span_file in (('workload', args.workload_window), ('idle', args.idle_window)):
        report = reports.get(name)
        if report is None or 'Total' not in report['groups'] or 'Macro' not in report['groups']:
            problems.append(f'{name}: no power figure in {" ".join(args.report)}')
            continue
        try:
            span = open(span_file).read().split(None, 2)[2].strip()
        except (OSError, IndexError):
            span = 'unknown'
        cells_mw = (report['groups']['Total'] - report['groups']['Macro']) * 1000.0
        macros_mw = report['groups']['Macro'] * 1000.0
        counts = report['counts']
        pins = sum(counts.values())
        share = 100.0 * (counts.get('saif', 0) + counts.get('vcd', 0)) / pins if pins else 0.0
        print(f'{name:9} {cells_mw:9.3f} {macros_mw:9.3f} {share:9.1f}%  {span}')
        figures[name] = cells_mw
        if cells_mw <= 0.0:
            problems.append(f'{name}: standard-cell power is {cells_mw:.3f} mW')
        if share < args.min_annotated_pct:
            problems.append(f'{name}: {share:.1f}% of pins annotated, at least {args.min_annotated_pct:.0f}% needed')
    print(f'parasitics: {parasitics}')
    try:
        print(open(args.layout).read().strip())
    except OSError:
        problems.append(f'no note of the layout in {args.layout}')

    if figures.get('workload', 0.0) > 0.0 and 'idle' in figures:
        percent = 100.0 * figures['idle'] / figures['workload']
        print(f'idle / workload: {percent:.2f}% (limit {args.limit_pct:.0f}%)')
        if percent > args.limit_pct:
            problems.append(f'idle standard-cell power is {percent:.2f}% of full load, above {args.limit_pct:.0f}%')

    for problem in problems:
        print(f'FAIL: {problem}')
    if problems:
        sys.exit(1)
    print('POWER RATIO PASS')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('plusargs', help='the bench run of a test, from design.json')
    command.add_argument('run')
    command.add_argument('--design', default='design.json')
    command.set_defaults(action=plusargs)

    command = commands.add_parser('window', help='the power window of a netlist run: start in ps, end in ns')
    command.add_argument('log')
    command.add_argument('run', choices=['workload', 'idle'])
    command.set_defaults(action=window)

    command = commands.add_parser('ended', help='the window run against the whole run')
    command.add_argument('log')
    command.add_argument('whole')
    command.set_defaults(action=ended)

    command = commands.add_parser('pins', help='net activity onto the pins of the netlist')
    command.add_argument('netlist')
    command.add_argument('saif')
    command.add_argument('output')
    command.add_argument('--scope', required=True)
    command.add_argument('--top', default='dpd_lse')
    command.set_defaults(action=pins)

    command = commands.add_parser('ratio', help='idle against workload standard-cell power')
    command.add_argument('report', nargs='+', help='power reports of the windows')
    command.add_argument('--workload-window', required=True)
    command.add_argument('--idle-window', required=True)
    command.add_argument('--config', default='signoff/dpd_lse.toml')
    command.add_argument('--layout', required=True, help='note of the layout the figures rest on')
    command.add_argument('--limit-pct', type=float, default=12.0)
    command.add_argument('--min-annotated-pct', type=float, default=90.0)
    command.set_defaults(action=ratio)

    args = parser.parse_args()
    args.action(args)


if __name__ == '__main__':
    main()
