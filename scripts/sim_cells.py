#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ('R', 'L', 'SL')
PRIMITIVE = re.compile(r'`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*(primitive\s+(\w+).*?endprimitive)\s*`endif', re.S)
FLOP_OUTPUT = re.compile(r'^(\s*)buf\s*\(\s*(QN?)\s*,', re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source', help='folder of the kit models (asap7sc7p5t_*_RVT_*.v)')
    parser.add_argument('output', help='folder for the copies')
    parser.add_argument('--clock-to-q-ns', default='0.01')
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.source).glob('asap7sc7p5t_*_RVT_*.v'))
    if not sources:
        print(f'sim_cells: no cell models in {args.source}')
        return 1
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    delayed = 0
    primitives = {}
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            known = primitives.setdefault(match.group(2), match.group(1))
            if known != match.group(1):
                print(f'sim_cells: primitive {match.group(2)} differs in {source.name}')
                return 1
        text = PRIMITIVE.sub('', text)
        # Flop outputs get a small delay, so that a flop whose clock passes more gates or
        # buffers, and so arrives some delta cycles later, still takes the old value.
        if '_SEQ_' in source.name:
            text, count = FLOP_OUTPUT.subn(rf'\1buf #({args.clock_to_q_ns}) (\2,', text)
            delayed += count
        kind = source.name.split('_')[1]
        # The kit models RVT only.
        for flavour in FLAVOURS:
            copy = text
            if flavour != 'R':
                copy = re.sub(r'\b(\w+)_ASAP7_75t_R\b', rf'\1_ASAP7_75t_{flavour}', copy)
            (output / f'cells_{kind}_{flavour}.v').write_text(copy)

    (output / 'cells_primitives.v').write_text('\n\n'.join(primitives.values()) + '\n')

    if delayed == 0:
        print('sim_cells: found no flop outputs to delay')
        return 1
    print(f'sim_cells: {len(sources)} model files in {len(FLAVOURS)} flavours, {len(primitives)} primitives, {delayed} flop outputs delayed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
