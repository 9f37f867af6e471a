import argparse

from netlist import NetlistError, fail, read_netlist

PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP', 'FILLERxp5')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')  # flat netlist to check
    parser.add_argument('--top', default='dpd_lse')
    parser.add_argument('--max-percent', type=float, default=32.0)
    args = parser.parse_args()

    try:
        cells, _ = read_netlist(args.netlist, args.top)
    except (NetlistError, OSError) as error:
        fail(str(error))

    flavours = {}
    for master, _, _ in cells:
        if master.startswith(PHYSICAL):
            continue
        if not master.endswith(('_ASAP7_75t_R', '_ASAP7_75t_L', '_ASAP7_75t_SL', '_ASAP7_75t_SRAM')):
            continue
        flavour = master.rsplit('_', 1)[1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    if total == 0:
        fail('no standard cell found')
    share = 100.0 * flavours.get('SL', 0) / total
    print('cells: ' + ', '.join(f'{key} {value}' for key, value in sorted(flavours.items())) + f', total {total}')
    print(f'SLVT share: {share:.2f}% (limit {args.max_percent}%)')
    if share > args.max_percent:
        fail(f'SLVT share {share:.2f}% above {args.max_percent}%')
    print('PASS')


if __name__ == '__main__':
    main()
