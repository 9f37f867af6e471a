#!/usr/bin/env python3
"""New rule violations of a fix: in its check report, touching a changed net, and not in the base's."""
import argparse
import re
import sys

VIOLATION = re.compile(r'violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - '
                       r'\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)')


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'eco_violations: {error}')
    if 'violation type' in text and not VIOLATION.search(text):
        sys.exit(f'eco_violations: no violation of {path} could be read')
    found = set()
    for kind, sources, x0, y0, x1, y1, layer in VIOLATION.findall(text):
        found.add((kind, tuple(sorted(sources.split())), x0, y0, x1, y1, layer))
    if text.count('violation type') != len(VIOLATION.findall(text)):
        sys.exit(f'eco_violations: {path} has violations in a form not read')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--fixed', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--avoid', required=True, help='file that gets one line a new violation: layer and box in um')
    args = parser.parse_args()

    nets = {line.strip() for line in open(args.nets) if line.strip()}
    if not nets:
        sys.exit('eco_violations: no changed net listed')
    new = []
    for violation in sorted(read(args.fixed) - read(args.base)):
        names = {source.split(':', 1)[1] for source in violation[1] if source.startswith('net:')}
        if names & nets:
            new.append(violation)
    with open(args.avoid, 'a') as avoid:
        for kind, sources, x0, y0, x1, y1, layer in new:
            print(f'eco_violations: {kind} on {layer} at {x0} {y0} {x1} {y1}: {" ".join(sources)}')
            avoid.write(f'{layer} {x0} {y0} {x1} {y1}\n')
    print(f'eco_violations: {len(new)} new violations touch the changed nets')
    sys.exit(1 if new else 0)


if __name__ == '__main__':
    main()
