#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def bank(pin):
    name = re.sub(r'/[A-Z]+$', '', pin)
    name = re.sub(r'\$_[A-Z0-9_]+$', '', name)
    name = re.sub(r'\[\d+\]', '', name)
    if name.startswith('clockgate$'):
        return 'leaf clock gates'
    return name


def main():
    parser = argparse.ArgumentParser(description='Group failing setup endpoints by register bank.')
    parser.add_argument('report', help='place_endpoints.tsv from flow/report_endpoints.tcl')
    parser.add_argument('--slack-max', type=float, default=0.0, help='endpoints under this slack, ps')
    args = parser.parse_args()

    rows = []
    with open(args.report) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['slack_ps', 'arrival_ps', 'start', 'end']:
            sys.exit(f'endpoint_classes: unexpected header {header}')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                sys.exit(f'endpoint_classes: line {number} has {len(fields)} fields')
            slack = float(fields[0])
            if slack < args.slack_max:
                rows.append((slack, bank(fields[2]), bank(fields[3])))
    if not rows:
        sys.exit('endpoint_classes: no endpoint under the bound')

    # endpoint bank, start banks
    groups = collections.defaultdict(list)
    for slack, start, end in rows:
        groups[end].append((slack, start))
    print(f'{len(rows)} endpoints under {args.slack_max} ps in {len(groups)} banks')
    print(f'{"endpoint bank":48s} {"count":>5s} {"worst":>7s}  start banks')
    for end, items in sorted(groups.items(), key=lambda item: min(s for s, _ in item[1])):
        starts = collections.Counter(start for _, start in items)
        listed = ', '.join(f'{name} ({count})' for name, count in starts.most_common(3))
        print(f'{end:48s} {len(items):5d} {min(s for s, _ in items):7.1f}  {listed}')


if __name__ == '__main__':
    main()
