import argparse
import re
import sys

from netlist import NetlistError, fail, read_netlist

CLOCK_GATE = re.compile(r'^ICG')
FLOP = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
BUFFER = re.compile(r'^(BUF|HB\d|CKINV|INV)')
OUTPUTS = ('Y', 'GCLK', 'Q', 'QN')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')  # flat netlist to check
    parser.add_argument('--top', default='dpd_lse')
    parser.add_argument('--clock', default='clk_core')
    parser.add_argument('--min-percent', type=float, default=95.0)
    args = parser.parse_args()

    try:
        cells, assigns = read_netlist(args.netlist, args.top)
    except (NetlistError, OSError) as error:
        fail(str(error))

    alias = {}
    for left, right in assigns:
        alias[left] = right
    driver = {}
    for master, name, pins in cells:
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = (master, name, pins)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    def clock_source(net):
        gated = False
        for _ in range(200):
            net = resolve(net)
            if net == args.clock:
                return 'gated' if gated else 'free'
            cell = driver.get(net)
            if cell is None:
                return 'other'
            master, name, pins = cell
            if CLOCK_GATE.match(master):
                gated = True
                net = pins.get('CLK')
            elif BUFFER.match(master):
                net = pins.get('A')
            else:
                return 'other'
            if net is None:
                return 'other'
        return 'other'

    counts = {'gated': 0, 'free': 0, 'other': 0}
    free_names = []
    for master, name, pins in cells:
        if not FLOP.match(master):
            continue
        clock = pins.get('CLK')
        if clock is None:
            fail(f'flop {name} ({master}) has no CLK connection')
        source = clock_source(clock)
        counts[source] += 1
        if source == 'free':
            free_names.append(name)

    core_flops = counts['gated'] + counts['free']
    if core_flops == 0:
        fail(f'no flop is clocked from {args.clock}')
    share = 100.0 * counts['gated'] / core_flops
    print(f'{args.clock} flops: {core_flops}, behind a clock gate: {counts["gated"]}, '
          f'free: {counts["free"]}, other clocks: {counts["other"]}')
    print(f'gated share: {share:.2f}% (limit {args.min_percent}%)')
    prefixes = {}
    for name in free_names:
        key = name.lstrip('\\').split('.')[0].split('/')[0].split('_', 2)[:2]
        prefixes['_'.join(key)] = prefixes.get('_'.join(key), 0) + 1
    for key, value in sorted(prefixes.items(), key=lambda item: -item[1])[:10]:
        print(f'  free: {key} {value}')
    if share < args.min_percent:
        fail(f'gated share {share:.2f}% below {args.min_percent}%')
    print('PASS')


if __name__ == '__main__':
    main()
