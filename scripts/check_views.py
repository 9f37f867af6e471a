import argparse
import os
import re
import subprocess
import sys
import tempfile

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
    for block in re.findall(kind + r'\([^)]*\)\s*\{\s*values\(([^;]*)\);', group):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='dpd_lse')
    parser.add_argument('--corners', nargs='+', default=['SS', 'TT', 'FF'])
    parser.add_argument('--die', nargs=2, type=float, default=[173.448, 125.280])
    parser.add_argument('--clocks', nargs='+', default=['clk_core', 'clk_fab'])
    parser.add_argument('--constant', nargs='*', default=['scan_en'])
    parser.add_argument('--sta', default='sta')
    args = parser.parse_args()

    ports, connected = read_ports(args.netlist, args.top)
    for name in (f'{args.top}.lef', f'{args.top}.gds', f'{args.top}.v', f'{args.top}.spef', f'{args.top}.sdc'):
        if not os.path.isfile(os.path.join(args.dir, name)) or not os.path.getsize(os.path.join(args.dir, name)):
            fail(f'{name} missing or empty in {args.dir}')
    check_lef(os.path.join(args.dir, f'{args.top}.lef'), args.top, ports, *args.die)

    unloaded = sorted(name for name, direction in ports.items() if direction == 'input' and name not in connected)
    if unloaded:
        print(f'note inputs without a load, so without arcs: {" ".join(unloaded)}')
    views = {}
    for corner in args.corners:
        path = os.path.join(args.dir, f'{args.top}_{corner}.lib')
        if not os.path.isfile(path):
            fail(f'{path} missing')
        views[corner] = check_liberty(path, corner, args.top, ports, connected, set(args.clocks),
                                      set(args.constant), args.sta)
        outputs = [name for name, direction in ports.items() if direction == 'output']
        setups = [worst(views[corner][name], 'setup_rising', args.clocks) for name in ports
                  if name.startswith('ref_tdata[')]
        delays = [worst(views[corner][name], 'rising_edge', args.clocks) for name in outputs
                  if name.startswith('hrdata[')]
        setups = [value for value in setups if value]
        delays = [value for value in delays if value]
        print(f'ok   {os.path.basename(path)}: every port, clocks {" ".join(args.clocks)}, '
              f'{len(outputs)} outputs with clock-to-output arcs; '
              f'ref_tdata setup {max(v[0] for v in setups):.1f} ps ({max(v[1] for v in setups):.1f} at most), '
              f'hrdata clock-to-output {max(v[0] for v in delays):.1f} ps ({max(v[1] for v in delays):.1f} at most)')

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
    print('check_views: PASS')


if __name__ == '__main__':
    main()
