import argparse
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))
from netlist import read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)')
FLOP = re.compile(r'^(DFF|SDF)')
GATE = re.compile(r'^ICG')
CONSTANT = re.compile(r"^1'b[01]$")


def base_name(name):
    name = name.lstrip('\\')
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def read_directions(lefs):
    directions = {}
    master = None
    pin = None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == 'PIN' and master:
                pin = words[1]
            elif words[0] == 'DIRECTION' and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_functions(libs):
    functions = {}
    cell = None
    pin = None
    for lib in libs:
        opener = gzip.open if lib.endswith('.gz') else open
        with opener(lib, 'rt') as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# A cone's function as a truth table over its boundary, one bit per input vector: every vector
# for up to 14 inputs, else 4096 drawn with a fixed seed.
def truth_table(design, net, functions, boundary):
    inputs = sorted(boundary)
    if len(inputs) <= 14:
        count = 1 << len(inputs)
        columns = {}
        for index, name in enumerate(inputs):
            value = 0
            for vector in range(count):
                if vector >> index & 1:
                    value |= 1 << vector
            columns[name] = value
    else:
        count = 4096
        draw = random.Random(1)
        columns = {name: draw.getrandbits(count) for name in inputs}
    mask = (1 << count) - 1
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if CONSTANT.match(net):
            result = mask if net.endswith('1') else 0
        elif net not in design.driver:
            result = columns[('port', net)]
        else:
            name, pin = design.driver[net]
            master, pins = design.cells[name]
            if SEQUENTIAL.match(master):
                result = columns[('cell', base_name(name), pin)]
            else:
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f'cones: no function for {master}/{pin}')
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda word: f'pin_{word.group(1)}', expression)
                scope = {f'pin_{other}': value(pins[other]) for other in pins if other != pin
                         and re.search(rf'\b{other}\b', function)}
                result = eval(expression, {}, scope) & mask
        values[net] = result
        return result

    return value(net)


class Design:
    def __init__(self, path, directions):
        cells, assigns = read_netlist(path)
        self.alias = {}
        for left, right in assigns:
            self.alias[self.canon(left)] = self.canon(right)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in cells:
            name = name.lstrip('\\')
            if master not in directions:
                raise SystemExit(f'cones: no LEF for {master}')
            pins = {pin: self.canon(net) for pin, net in pins.items() if net}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'cones: {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def canon(self, net):
        net = net.strip().lstrip('\\')
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def master(self, name):
        return self.cells[name][0]

    def flops(self):
        return {base_name(name): name for name, (master, _) in self.cells.items() if FLOP.match(master)}

    def gate_key(self, name):
        clock = self.cells[name][1]['GCLK']
        return frozenset(base_name(load) for load, pin in self.loads.get(clock, []) if FLOP.match(self.master(load)))

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if FLOP.match(master):
                found[('flop', base_name(name))] = (name, 'D', pins['D'])
            elif GATE.match(master):
                found[('gate', self.gate_key(name))] = (name, 'ENA', pins['ENA'])
        return found

    def cone(self, net):
        gates = set()
        boundary = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net):
                boundary.add(('constant', net))
                continue
            if net not in self.driver:
                boundary.add(('port', net))
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master):
                boundary.add(('cell', base_name(name), pin))
                continue
            gates.add(name)
            for other, other_net in pins.items():
                if other_net != net and self.driver.get(other_net) != (name, other):
                    stack.append(other_net)
        return gates, boundary


# Sets print in an order that changes from run to run, so endpoints are sorted by their names.
def endpoint_order(key):
    return (key[0], key[1] if key[0] == 'flop' else ' '.join(sorted(key[1])))


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(prog='cones.py')
    parser.add_argument('--old', required=True)  # synthesized netlist of the frozen release
    parser.add_argument('--new', required=True)  # synthesized netlist of the patched RTL
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)  # Liberty with the cell functions
    parser.add_argument('--module', required=True)  # instance that the patch changes
    parser.add_argument('--out', required=True)  # Tcl data for the edit stage
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    old_flops = old.flops()
    new_flops = new.flops()
    added = sorted(set(new_flops) - set(old_flops))
    removed = sorted(set(old_flops) - set(new_flops))
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    # CHANGED ENDPOINTS
    # An endpoint changes when its cone reads a register that the patch adds, or read one that
    # it removes. Every other function of the design is untouched by a patch of that kind.
    changed = set()
    for key, (name, pin, net) in new_ends.items():
        if key[0] == 'flop' and key[1] in added:
            changed.add(key)
            continue
        _, boundary = new.cone(net)
        if any(item[0] == 'cell' and item[1] in added for item in boundary):
            changed.add(key)
    for key, (name, pin, net) in old_ends.items():
        if key[0] == 'flop' and key[1] in removed:
            continue
        _, boundary = old.cone(net)
        if any(item[0] == 'cell' and item[1] in removed for item in boundary):
            if key not in new_ends:
                raise SystemExit(f'cones: changed endpoint {key} has no match in the new netlist')
            changed.add(key)
    # Within the patched module every register and clock gate is compared by function as well,
    # because a changed expression need not read a new register.
    functions = read_functions(args.lib)
    prefix = args.module + '.'

    def in_module(key):
        if key[0] == 'flop':
            return key[1].startswith(prefix)
        return any(flop.startswith(prefix) for flop in key[1])

    # A clock gate whose bank lost or gained a register is matched to the old gate that shares
    # most of its registers.
    def old_match(key):
        if key in old_ends or key[0] != 'gate':
            return key
        best = None
        for other in old_ends:
            if other[0] == 'gate':
                shared = len(key[1] & other[1])
                if shared * 2 > len(key[1]) and (best is None or shared > len(best[1] & key[1])):
                    best = other
        return best

    gate_of = {}
    for key, (name, pin, net) in new_ends.items():
        if key in changed or not in_module(key):
            continue
        match = old_match(key)
        if match is None:
            continue
        gate_of[key] = match
        _, new_boundary = new.cone(net)
        _, old_boundary = old.cone(old_ends[match][2])
        new_boundary = {item for item in new_boundary if item[0] != 'constant'}
        old_boundary = {item for item in old_boundary if item[0] != 'constant'}
        if new_boundary != old_boundary:
            changed.add(key)
        elif truth_table(new, net, functions, new_boundary) != truth_table(old, old_ends[match][2], functions, old_boundary):
            changed.add(key)

    # CLOCKS OF THE PATCHED MODULE
    # A register that leaves a clock gate's bank for its free clock is moved to a leaf of that
    # clock; any other change of clock is not handled.
    def clock_of(design, name):
        net = design.cells[name][1]['CLK']
        if net in design.driver and GATE.match(design.master(design.driver[net][0])):
            return ('gate', design.gate_key(design.driver[net][0]))
        return ('port', net)

    moved_clocks = []
    for flop, name in sorted(new_flops.items()):
        if not flop.startswith(prefix) or flop not in old_flops:
            continue
        new_clock = clock_of(new, name)
        old_clock = clock_of(old, old_flops[flop])
        if new_clock[0] == 'port' and old_clock[0] == 'port':
            if new_clock != old_clock:
                raise SystemExit(f'cones: {flop} changes clock')
            continue
        if new_clock[0] == 'gate' and old_clock[0] == 'gate' and flop in new_clock[1] and old_clock[1] & new_clock[1]:
            continue
        if new_clock[0] == 'port' and old_clock[0] == 'gate':
            moved_clocks.append((old_flops[flop], new_clock[1]))
            continue
        raise SystemExit(f'cones: {flop} moves from {old_clock[0]} to a clock gate')
    for key in changed:
        if key[0] == 'gate' and key not in old_ends and key not in gate_of:
            raise SystemExit(f'cones: new clock gate for {sorted(key[1])}')

    # NEW CONES
    gates = set()
    boundary = set()
    for key in changed:
        cone_gates, cone_boundary = new.cone(new_ends[key][2])
        gates |= cone_gates
        boundary |= cone_boundary

    def net_key(net):
        if CONSTANT.match(net):
            raise SystemExit(f'cones: constant {net} on a cone pin')
        if net in new.driver:
            name, pin = new.driver[net]
            if name in gates:
                return f'cone {net}'
            if base_name(name) in added:
                return f'new {base_name(name)} {pin}'
            if FLOP.match(new.master(name)):
                return f'cell {old_flops[base_name(name)]} {pin}'
            raise SystemExit(f'cones: cone input {net} from {name} ({new.master(name)})')
        return f'port {net}'

    lines = []
    lines.append('# generated by eco/cones.py from the synthesized netlists of the frozen and the patched RTL')
    lines.append('set eco_removed {')
    for flop in removed:
        lines.append('  ' + tcl_word(old_flops[flop]))
    lines.append('}')
    lines.append('set eco_added {')
    for flop in added:
        master, pins = new.cells[new_flops[flop]]
        clock = pins['CLK']
        if clock not in ('clk_core', 'clk_fab'):
            raise SystemExit(f'cones: new register {flop} on gated clock {clock}')
        lines.append(f'  {{{tcl_word(flop)} {master} {clock}}}')
    lines.append('}')
    lines.append('set eco_cells {')
    for name in sorted(gates):
        master, pins = new.cells[name]
        connections = ' '.join(f'{pin} {tcl_word(net_key(net))}' for pin, net in sorted(pins.items()))
        lines.append(f'  {{{tcl_word(name)} {master} {{{connections}}}}}')
    lines.append('}')
    lines.append('set eco_clocks {')
    for flop, clock in moved_clocks:
        lines.append(f'  {{{tcl_word(flop)} {clock}}}')
    lines.append('}')
    lines.append('set eco_endpoints {')
    for key in sorted(changed, key=endpoint_order):
        name, pin, net = new_ends[key]
        if key[0] == 'flop' and key[1] in added:
            target = f'new {key[1]}'
        else:
            target = f'cell {old_ends[gate_of.get(key, key)][0]}'
        lines.append(f'  {{{tcl_word(target)} {pin} {tcl_word(net_key(net))}}}')
    lines.append('}')
    Path(args.out).write_text('\n'.join(lines) + '\n')

    with open(args.summary, 'w') as out:
        out.write(f'registers removed: {len(removed)}\n')
        for flop in removed:
            out.write(f'  {flop}\n')
        out.write(f'registers added: {len(added)}\n')
        for flop in added:
            out.write(f'  {flop}\n')
        out.write(f'endpoints changed: {len(changed)}\n')
        for key in sorted(changed, key=endpoint_order):
            out.write(f'  {key[0]} {key[1] if key[0] == "flop" else " ".join(sorted(key[1]))}\n')
        out.write(f'registers moved to their free clock: {len(moved_clocks)}\n')
        for flop, clock in moved_clocks:
            out.write(f'  {flop} {clock}\n')
        out.write(f'gates in the new cones: {len(gates)}\n')
        masters = {}
        for name in gates:
            masters[new.master(name)] = masters.get(new.master(name), 0) + 1
        for master in sorted(masters):
            out.write(f'  {master} {masters[master]}\n')
    print(open(args.summary).read())


if __name__ == '__main__':
    main()
