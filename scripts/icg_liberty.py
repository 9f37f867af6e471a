import gzip
import re
import sys


# Take this condition off the clock arcs of the ICG cells, as sign-off timing does. The kit states
# CLK to GCLK only when ENA or SE is high, and a timer that holds either at 1 by case analysis
# (shift mode) would pass no edge through the gate and leave every register behind it untimed.
# The arc of a closed gate keeps its own condition.
OPEN_CONDITION = re.compile(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def fail(message):
    print(f'icg_liberty: FAIL: {message}')
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail('usage: icg_liberty.py KIT.lib[.gz] COPY.lib')
    source, target = sys.argv[1], sys.argv[2]  # kit Liberty, copy to write
    opener = gzip.open if source.endswith('.gz') else open
    with opener(source, 'rt') as handle:
        lines = handle.read().split('\n')

    cell = None
    depth = 0
    cell_depth = None
    timing_depth = None
    timing_lines = []
    removed = 0
    gates = set()
    out = []
    for line in lines:
        start = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if start:
            cell, cell_depth = start.group(1), depth
        if cell and cell.startswith('ICG') and re.match(r'\s*timing\s*\(\s*\)', line):
            timing_depth = depth
            timing_lines = []
        if timing_depth is not None:
            timing_lines.append(line)
        else:
            out.append(line)
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            group = '\n'.join(timing_lines)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if kind and kind.group(1).startswith('combinational'):
                kept = [text for text in timing_lines if not OPEN_CONDITION.match(text)]
                removed += len(timing_lines) - len(kept)
                if len(kept) != len(timing_lines):
                    gates.add(cell)
                timing_lines = kept
            out.extend(timing_lines)
            timing_depth = None
        if cell_depth is not None and depth <= cell_depth:
            cell, cell_depth = None, None
    if depth != 0:
        fail(f'{source}: braces do not balance')
    if not removed:
        fail(f'{source}: no conditional clock arc of an ICG cell found')
    with open(target, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'icg_liberty: {source}: {removed} conditions taken off the clock arcs of {len(gates)} ICG cells')


if __name__ == '__main__':
    main()
