import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

from signed_off import sha256

METALS = [f'M{index}' for index in range(1, 8)]


def fail(message):
    print(f'FAIL: {message}')
    sys.exit(1)


# NETLIST PORTS
def read_ports(path, top):
    text = open(path).read()
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not header:
        fail(f'{path}: no module {top}')
    body = header.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', body, re.M):
        for name in (word.strip() for word in names.split(',')):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f'{path}: module {top} has no ports')
    connected = set(re.findall(r'\.\w+\(\s*([^()\s]+)\s*\)', body))
    return ports, connected


# ABSTRACT
def check_lef(path, top, ports, width, height):
    text = open(path).read()
    macro = re.search(r'^MACRO\s+' + re.escape(top) + r'\s*$(.*?)^END\s+' + re.escape(top) + r'\s*$',
                      text, re.M | re.S)
    if not macro:
        fail(f'{path}: no MACRO {top}')
    body = macro.group(1)

    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    if not size:
        fail(f'{path}: no SIZE')
    if abs(float(size.group(1)) - width) > 0.0005 or abs(float(size.group(2)) - height) > 0.0005:
        fail(f'{path}: size {size.group(1)} x {size.group(2)} um, expected {width} x {height} um')

    pins = {}
    for name, pin in re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        direction = re.search(r'DIRECTION\s+(\w+)', pin)
        use = re.search(r'USE\s+(\w+)', pin)
        layers = re.findall(r'LAYER\s+(\S+)', pin)
        shapes = len(re.findall(r'^\s*(RECT|POLYGON)\b', pin, re.M))
        pins[name] = (direction.group(1).lower() if direction else None,
                      use.group(1) if use else 'SIGNAL', layers, shapes)

    for name, direction in ports.items():
        if name not in pins:
            fail(f'{path}: port {name} has no pin')
        if pins[name][0] != direction:
            fail(f'{path}: pin {name} is {pins[name][0]}, the netlist says {direction}')
        if not pins[name][3]:
            fail(f'{path}: pin {name} has no shape')
    for name, supply in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        if name not in pins:
            fail(f'{path}: no supply pin {name}')
        if pins[name][1] != supply or set(pins[name][2]) != {'M7'} or not pins[name][3]:
            fail(f'{path}: supply pin {name} is not a {supply} pin on M7 alone')
    extra = set(pins) - set(ports) - {'VDD', 'VSS'}
    if extra:
        fail(f'{path}: pins the netlist lacks: {" ".join(sorted(extra)[:5])}')
    for name, (_, _, layers, _) in pins.items():
        if set(layers) - set(METALS):
            fail(f'{path}: pin {name} on {" ".join(sorted(set(layers) - set(METALS)))}')

    obstruction = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S)
    if not obstruction:
        fail(f'{path}: no obstructions')
    layers = set(re.findall(r'LAYER\s+(\S+)', obstruction.group(1)))
    if layers != set(METALS):
        fail(f'{path}: obstructions on {" ".join(sorted(layers))}, expected {" ".join(METALS)}')
    signals = sum(1 for name in pins if name not in ('VDD', 'VSS'))
    print(f'ok   {os.path.basename(path)}: {size.group(1)} x {size.group(2)} um, {signals} signal pins, '
          f'VDD and VSS on M7, obstructions on M1 to M7')


# LIBERTY
def read_liberty_in_sta(path, library, top, sta):
    script = (
        f'if {{[catch {{read_liberty {path}}} message]}} {{ puts "ERROR $message"; exit 1 }}\n'
        f'set cell [get_lib_cells -quiet {library}/{top}]\n'
        f'if {{$cell eq ""}} {{ puts "ERROR no cell {library}/{top}"; exit 1 }}\n'
        f'foreach pin [get_lib_pins -of_objects $cell] {{ puts "PIN [get_name $pin] [get_property $pin direction]" }}\n'
        'exit 0\n')
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run([sta, '-no_init', '-no_splash', '-exit', handle.name],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f'{path}: {sta} did not run: {error}')
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or 'ERROR' in output or 'Error' in output:
        fail(f'{path}: {sta} does not read it:\n{output.strip()[-2000:]}')
    return {line.split()[1]: line.split()[2] for line in output.splitlines() if line.startswith('PIN ')}


def table_values(group, kind):
    values = []
    for block in re.findall(kind + r'\([^)]*\)\s*\{[^}]*?\bvalues\(([^;]*)\);', group):
        values.append([float(value) for value in re.findall(r'-?[\d.]+(?:[eE]-?\d+)?', block)])
    return values


def read_liberty(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    pins = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        cut = re.search(r'\n\s*(bus|pg_pin)\(', body)
        if cut:
            body = body[:cut.start()]
        direction = re.search(r'direction : (\w+);', body)
        arcs = []
        for group in re.split(r'\btiming\(\)\s*\{', body)[1:]:
            kind = re.search(r'timing_type : (\w+);', group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            arcs.append({
                'type': kind.group(1) if kind else 'combinational',
                'related': related.group(1) if related else None,
                'early': 'sdf_cond' in group,
                'rise': table_values(group, 'rise_constraint') + table_values(group, 'cell_rise'),
                'fall': table_values(group, 'fall_constraint') + table_values(group, 'cell_fall'),
            })
        pins[name] = {
            'direction': direction.group(1) if direction else None,
            'clock': re.search(r'\bclock : true;', body) is not None,
            'arcs': arcs,
        }
    return pins


def worst(pin, kind, clocks):
    tables = [arc['rise'] + arc['fall'] for arc in pin['arcs']
              if arc['type'] == kind and arc['related'] in clocks and not arc['early']]
    firsts = [table[0] for group in tables for table in group if table]
    highs = [max(table) for group in tables for table in group if table]
    return (max(firsts), max(highs)) if firsts else None


def check_liberty(path, corner, top, ports, connected, clocks, constants, sta):
    library = f'{top}_{corner}'
    seen = read_liberty_in_sta(path, library, top, sta)
    pins = read_liberty(path)
    for name, direction in ports.items():
        if name not in pins or name not in seen:
            fail(f'{path}: port {name} missing')
        if pins[name]['direction'] != direction:
            fail(f'{path}: pin {name} is {pins[name]["direction"]}, the netlist says {direction}')
        if pins[name]['clock'] != (name in clocks):
            fail(f'{path}: pin {name} is {"" if pins[name]["clock"] else "not "}a clock pin')
        if name in clocks or name in constants or name not in connected:
            continue
        kinds = {arc['type'] for arc in pins[name]['arcs'] if arc['related'] in clocks}
        needed = {'setup_rising', 'hold_rising'} if direction == 'input' else {'rising_edge'}
        if not needed <= kinds:
            fail(f'{path}: {direction} {name} lacks {" and ".join(sorted(needed - kinds))} arcs')
    return pins


# MINIMUM PERIOD
def minimum_period(pins, clock):
    values = [table[0] for arc in pins[clock]['arcs'] if arc['type'] == 'minimum_period'
              for table in arc['rise'] if table]
    return values[0] if values else None


# FIGURES
# Worst setup slack in ps of sign-off's paths between two registers, from its path list.
def register_setup_slack(run, corner):
    path = os.path.join(run, 'timing', 'func', corner, 'sta.tsv')
    if not os.path.isfile(path):
        fail(f'{path}: missing')
        return 0.0
    worst = None
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max':
                continue
            if len(fields) < 7:
                fail(f'{path}: short slack line {fields}')
                continue
            if '/' in fields[5] and '/' in fields[6]:
                slack = float(fields[4]) * 1000.0
                worst = slack if worst is None else min(worst, slack)
    if worst is None:
        fail(f'{path}: no setup path between registers')
        return 0.0
    return worst


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            fail(f'{path}:{number}: not "name value": {line}')
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            fail(f'{path}:{number}: {words[1]} is no number')
    return figures


# PARASITICS
def check_spef(path, top):
    with open(path) as handle:
        header = ''.join(handle.readline() for _ in range(40))
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
    if not design or design.group(1) != top:
        fail(f'{path}: *DESIGN is {design.group(1) if design else "missing"}, expected {top}')
    for key, value in (('DIVIDER', '/'), ('T_UNIT', None), ('C_UNIT', None), ('R_UNIT', None)):
        found = re.search(r'^\*' + key + r'\s+(.+)$', header, re.M)
        if not found or (value and found.group(1).strip() != value):
            fail(f'{path}: *{key} missing or not {value}')
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                nets += 1
    if nets < 1000:
        fail(f'{path}: only {nets} nets with parasitics')
    return nets


# CONSTRAINTS
def check_sdc(path, mode, ports, clocks, constants, periods):
    text = open(path).read()
    for clock, period in zip(clocks, periods):
        found = re.search(r'^create_clock -name ' + clock + r' -period ([\d.]+) \[get_ports \{' + clock + r'\}\]',
                          text, re.M)
        if not found:
            fail(f'{path}: no clock {clock} on its port')
        if abs(float(found.group(1)) - period) > 0.01:
            fail(f'{path}: clock {clock} has period {found.group(1)} ps, expected {period}')
        for side in ('setup', 'hold'):
            if not re.search(r'^set_clock_uncertainty -' + side + r' [\d.]+ ' + clock + r'$', text, re.M):
                fail(f'{path}: no {side} uncertainty on {clock}')
        if not re.search(r'^set_propagated_clock \[get_clocks \{' + clock + r'\}\]', text, re.M):
            fail(f'{path}: clock {clock} is not propagated')
    value = {'func': '0', 'shift': '1'}[mode]
    for name in constants:
        if not re.search(r'^set_case_analysis ' + value + r' \[get_ports \{' + re.escape(name) + r'\}\]', text, re.M):
            fail(f'{path}: {name} is not held at {value} in mode {mode}')
    for side in ('early', 'late'):
        if not re.search(r'^set_timing_derate -' + side + r' [\d.]+$', text, re.M):
            fail(f'{path}: no {side} derate')
    if len(re.findall(r'^set_max_delay -ignore_clock_latency', text, re.M)) < 4:
        fail(f'{path}: the crossing bounds are missing')
    delays = {}
    for kind, bound, port in re.findall(
            r'^set_(input|output)_delay [\d.]+ -clock \[get_clocks \{\w+\}\] -(min|max) -add_delay '
            r'-reference_pin \[get_pins \{[^}]+\}\] \[get_ports \{([^}]+)\}\]', text, re.M):
        delays.setdefault((kind, port), set()).add(bound)
    for name, direction in ports.items():
        if name in clocks:
            continue
        kind = 'input' if direction == 'input' else 'output'
        if delays.get((kind, name)) != {'min', 'max'}:
            fail(f'{path}: {direction} {name} lacks a -min and -max {kind} delay with a reference pin')


def run_timing(sta, lefs, libs, netlist, spef, sdc, threads):
    env = dict(os.environ, VIEW_LEFS=lefs, VIEW_LIBS=' '.join(libs), VIEW_NETLIST=netlist,
               VIEW_SPEF=spef, VIEW_SDC=sdc)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'view_timing.tcl')
    try:
        result = subprocess.run([sta, '-no_init', '-threads', str(threads), '-exit', script],
                                capture_output=True, text=True, timeout=1800, env=env)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f'{sta} did not run: {error}'
    output = result.stdout + result.stderr
    figures = {}
    for line in output.splitlines():
        found = re.match(r'^VIEW (setup|hold) (\S+)$', line)
        if found:
            figures[found.group(1)] = float(found.group(2)) * 1e12
    if result.returncode != 0 or re.search(r'^(\[ERROR|Error)', output, re.M) or len(figures) != 2:
        errors = [line for line in output.splitlines() if 'ERROR' in line or line.startswith('Error')]
        return None, 'the timer could not read it: ' + (' | '.join(errors[-3:]) or output[-400:])
    return figures, None



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True)  # folder of the views
    parser.add_argument('--signed-off-run')  # sign-off's output folder, for its path list
    parser.add_argument('--netlist-name', default='dpd_lse.v')
    parser.add_argument('--top', default='dpd_lse')
    parser.add_argument('--corners', nargs='+', default=['SS', 'TT', 'FF'])
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--die', nargs=2, type=float, default=[173.448, 125.280])
    parser.add_argument('--clocks', nargs='+', default=['clk_core', 'clk_fab'])
    parser.add_argument('--periods', default='func=813.8,2441.4 shift=4000,4000')
    parser.add_argument('--constant', nargs='*', default=['scan_en'])
    parser.add_argument('--libs', required=True, help='CORNER=FILE,FILE,... for each corner')
    parser.add_argument('--lefs', required=True)  # technology, cell and macro LEFs
    parser.add_argument('--sta', default='sta')  # reads the Liberty views
    parser.add_argument('--timer', default='openroad')  # times each constraints view
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--tolerance', type=float, default=0.05, help='ps')
    args = parser.parse_args()

    top = args.top
    netlist = os.path.join(args.dir, args.netlist_name)
    names = [f'{top}.lef', f'{top}.gds', args.netlist_name, f'{top}_figures.txt', f'{top}_clones.rst', 'MANIFEST.txt']
    names += [f'{top}_{corner}.{kind}' for corner in args.corners for kind in ('lib', 'spef')]
    names += [f'{top}_{mode}_{corner}.sdc' for mode in args.modes for corner in args.corners]
    for name in names:
        if not os.path.isfile(os.path.join(args.dir, name)) or not os.path.getsize(os.path.join(args.dir, name)):
            fail(f'{name} missing or empty in {args.dir}')
    libs = {}
    for item in args.libs.split():
        corner, _, files = item.partition('=')
        libs[corner] = files.split(',')
    for corner in args.corners:
        if corner not in libs or not all(os.path.isfile(path) for path in libs[corner]):
            fail(f'the kit libraries of corner {corner} are missing')
    periods = {}
    for item in args.periods.split():
        mode, _, values = item.partition('=')
        periods[mode] = [float(value) for value in values.split(',')]
    figures = read_figures(os.path.join(args.dir, f'{top}_figures.txt'))

    ports, connected = read_ports(netlist, top)
    check_lef(os.path.join(args.dir, f'{top}.lef'), top, ports, *args.die)

    unloaded = sorted(name for name, direction in ports.items() if direction == 'input' and name not in connected)
    if unloaded:
        print(f'note inputs without a load, so without arcs: {" ".join(unloaded)}')
    views = {}
    for corner in args.corners:
        path = os.path.join(args.dir, f'{top}_{corner}.lib')
        views[corner] = check_liberty(path, corner, top, ports, connected, set(args.clocks),
                                      set(args.constant), args.sta)
        outputs = [name for name, direction in ports.items() if direction == 'output']
        setups = [worst(views[corner][name], 'setup_rising', args.clocks) for name in ports
                  if name.startswith('ref_tdata[')]
        delays = [worst(views[corner][name], 'rising_edge', args.clocks) for name in outputs
                  if name.startswith('hrdata[')]
        setups = [value for value in setups if value]
        delays = [value for value in delays if value]
        # The model's minimum period counts the paths between clk_core registers. It can't exceed the
        # period less sign-off's worst func setup slack at the corner, and at the slow corner it equals
        # the period less the worst slack of those register paths. Without sign-off's path list that
        # is taken to be the worst path of all, as it is in release 1.x.
        expected = periods['func'][0] - figures[f'setup_slack_func_{corner}_ps']
        exact = expected
        if args.signed_off_run and corner == args.corners[0]:
            exact = periods['func'][0] - register_setup_slack(args.signed_off_run, corner)
        found = minimum_period(views[corner], args.clocks[0])
        if found is None:
            fail(f'{path}: {args.clocks[0]} has no minimum period')
        if found > expected + 0.5 or (corner == args.corners[0] and abs(found - exact) > 0.5):
            fail(f'{path}: {args.clocks[0]} minimum period {found:.1f} ps, but sign-off leaves '
                 f'{figures[f"setup_slack_func_{corner}_ps"]:.1f} ps of {periods["func"][0]}: expected '
                 f'{"" if corner == args.corners[0] else "at most "}{exact if corner == args.corners[0] else expected:.1f}')
        print(f'ok   {os.path.basename(path)}: every port, clocks {" ".join(args.clocks)}, '
              f'{len(outputs)} outputs with clock-to-output arcs; '
              f'ref_tdata setup {max(v[0] for v in setups):.1f} ps, '
              f'hrdata clock-to-output {max(v[0] for v in delays):.1f} ps; '
              f'{args.clocks[0]} minimum period {found:.1f} ps (sign-off: {expected:.1f} ps at most)')

    # CORNER ORDER
    if 'SS' in views and 'FF' in views:
        for name, direction in ports.items():
            if direction != 'output':
                continue
            slow = worst(views['SS'][name], 'rising_edge', args.clocks)
            fast = worst(views['FF'][name], 'rising_edge', args.clocks)
            if slow is None or fast is None:
                fail(f'output {name} has no clock-to-output arc at SS or FF')
            if not fast[0] < slow[0]:
                fail(f'output {name}: clock-to-output {fast[0]:.1f} ps at FF is not below {slow[0]:.1f} ps at SS')
        print('ok   clock-to-output at FF below SS on every output')

    # PARASITICS
    digests = {}
    for corner in args.corners:
        path = os.path.join(args.dir, f'{top}_{corner}.spef')
        nets = check_spef(path, top)
        digests[corner] = sha256(path)
        print(f'ok   {os.path.basename(path)}: design {top}, {nets} nets')
    if len(set(digests.values())) == 1:
        print('note the corners\' parasitics are the same file: sign-off extracts once, with the kit\'s one rule set')

    # CONSTRAINTS, TEXT
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.dir, f'{top}_{mode}_{corner}.sdc')
            check_sdc(path, mode, ports, args.clocks, args.constant, periods[mode])
    print(f'ok   constraints of {" and ".join(args.modes)} at {", ".join(args.corners)}: clocks, uncertainties, '
          f'derates, case values, crossing bounds and a -min and -max delay on every port')

    # CONSTRAINTS, READ ALONE IN A FRESH TIMER SESSION, AGAINST THE SIGN-OFF FIGURES
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for mode in args.modes:
            for corner in args.corners:
                jobs[(mode, corner)] = pool.submit(
                    run_timing, args.timer, args.lefs, libs[corner], netlist,
                    os.path.join(args.dir, f'{top}_{corner}.spef'),
                    os.path.join(args.dir, f'{top}_{mode}_{corner}.sdc'), args.threads)
    for (mode, corner), job in jobs.items():
        found, error = job.result()
        name = f'{top}_{mode}_{corner}.sdc'
        if error:
            fail(f'{name}: {error}')
        for side in ('setup', 'hold'):
            key = f'{side}_slack_{mode}_{corner}_ps'
            if key not in figures:
                fail(f'no sign-off figure {key}')
            if abs(found[side] - figures[key]) > args.tolerance:
                fail(f'{name}: worst {side} slack {found[side]:.3f} ps read alone, sign-off {figures[key]:.3f} ps')
        print(f'ok   {name} read alone: setup {found["setup"]:.3f} ps, hold {found["hold"]:.3f} ps, '
              f'as sign-off')

    # MANIFEST
    listed = {}
    for line in open(os.path.join(args.dir, 'MANIFEST.txt')):
        words = line.split()
        if len(words) >= 3 and re.fullmatch(r'[0-9a-f]{64}', words[2]):
            listed[words[0]] = words[2]
    for name in names:
        if name == 'MANIFEST.txt':
            continue
        if name not in listed:
            fail(f'MANIFEST.txt does not list {name}')
        if sha256(os.path.join(args.dir, name)) != listed[name]:
            fail(f'{name} is not the file that MANIFEST.txt lists')
    print(f'ok   MANIFEST.txt lists every view with its SHA-256')
    print('check_views: PASS')


if __name__ == '__main__':
    main()
