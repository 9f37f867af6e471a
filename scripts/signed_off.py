import argparse
import hashlib
import json
import os
import sys


def fail(message):
    print(f'signed_off: FAIL: {message}')
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)  # whole sign-off run's report
    parser.add_argument('--layout', nargs='+', required=True)  # layout files it judged
    parser.add_argument('--release', action='store_true')  # require a release run
    parser.add_argument('--out', required=True)  # stamp to write
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f'{args.report} missing: run the whole sign-off (make signoff) first')
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f'{args.report} unreadable: {error}')
    for key in ('version', 'verdict', 'release', 'not_run', 'figures', 'inputs'):
        if key not in report:
            fail(f'{args.report} has no {key}')
    if report['verdict'] != 'PASS':
        fail(f'the sign-off run says {report["verdict"]}, not PASS')
    if report['not_run']:
        fail(f'the sign-off run left checks out: {" ".join(map(str, report["not_run"]))[:200]}')
    if args.release and report['release'] is not True:
        fail('the sign-off run was not a release run (signoff run --release)')

    inputs = {}
    for path in args.layout:
        key = os.path.normpath(path)
        if key not in report['inputs']:
            fail(f'the sign-off run did not judge {key}')
        if not os.path.isfile(path):
            fail(f'{path} missing')
        if sha256(path) != report['inputs'][key]:
            fail(f'{key} is not the layout the sign-off run judged (SHA-256 differs)')
        inputs[key] = report['inputs'][key]

    figures = report['figures']
    wanted = sorted(name for name in figures
                    if name.startswith(('setup_slack_', 'hold_slack_', 'period_'))
                    or name in ('clock_latency_ns', 'clock_skew_ns', 'clock_slew_ps', 'port_skew_ns', 'power_mw',
                                'ir_drop_pct', 'ir_drop_mv', 'placed_cells', 'die_area_um2', 'utilisation_pct'))
    for name in ('setup_slack_func_SS_ns', 'hold_slack_func_FF_ns', 'power_mw', 'clock_latency_ns', 'clock_skew_ns',
                 'ir_drop_pct', 'ir_drop_mv'):
        if name not in figures:
            fail(f'the sign-off report has no figure {name}')
    record = {
        'signoff_version': report['version'],
        'verdict': report['verdict'],
        'release': report['release'],
        'layout': inputs,
        'figures': {name: figures[name] for name in wanted},
    }
    # Keys are sorted so that the stamp changes only when the run or the layout does.
    with open(args.out, 'w') as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write('\n')
    print(f'signed_off: {"release " if report["release"] else ""}run PASS by signoff {report["version"]} '
          f'on {" ".join(sorted(inputs))}')


if __name__ == '__main__':
    main()
