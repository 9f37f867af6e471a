#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / 'model'))

import dpd_lse_model as model  # noqa: E402
import make_cases  # noqa: E402


def write_words(path, words, digits=8):
    path.write_text(''.join('%0*x\n' % (digits, w) for w in words))


def weight_word(wg, wc_re, wc_im):
    low, high = model.weight_words(wg, wc_re, wc_im)
    return (high << 32) | low


def run_words(outputs, weights, K, bin_offset):
    sums = [(0, 0)] * model.entry_count(K)
    for frames in outputs:
        spectra = [model.select_bins(re, im, bin_offset) for re, im in frames]
        block = model.block_entry_sums(spectra, weights, K)
        sums = [(model.wrap(s[0] + a[0], model.SUM_BITS), model.wrap(s[1] + a[1], model.SUM_BITS))
                for s, a in zip(sums, block)]
    return make_cases.sum_file_words(sums)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', type=Path, help='case folder under tests/cases')
    parser.add_argument('out', type=Path)
    parser.add_argument('--sweep', action='store_true',
                        help='one run of block 0 for every bin offset, in place of the case runs')
    arguments = parser.parse_args()

    case = make_cases.load_case(arguments.case)
    K = case['K']
    blocks = case['blocks']
    weights = case['weights']

    # FFT output frames of every block, in output position order
    outputs = [model.block_frames(*block, K, case['shift_sched']) for block in blocks]
    frames = [model.pack_sample(re, im) for frames in outputs for out_re, out_im in frames
              for re, im in zip(out_re, out_im)]
    if frames[:(K + 1) * model.SAMPLES] != make_cases.read_words(arguments.case / 'spectra.hex'):
        sys.exit('%s: block 0 frames differ from spectra.hex' % arguments.case)

    # Runs as (bin offset, blocks), with the sums expected after each
    if arguments.sweep:
        runs = [(offset, 1) for offset in range(model.SAMPLES)]
    else:
        runs = [(case['bin_offset'], 1), (case['bin_offset'], len(blocks))]
    expected = []
    for offset, count in runs:
        expected.extend(run_words(outputs[:count], weights, K, offset))
    if not arguments.sweep and expected[-4 * model.entry_count(K):] != make_cases.read_words(arguments.case / 'sums.hex'):
        sys.exit('%s: sums differ from sums.hex' % arguments.case)

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_words(arguments.out / 'config.hex', [K, len(blocks), len(runs)])
    write_words(arguments.out / 'runs.hex', [word for run in runs for word in run])
    write_words(arguments.out / 'frames.hex', frames)
    write_words(arguments.out / 'weights.hex', [weight_word(*w) for w in weights], 16)
    write_words(arguments.out / 'sums.hex', expected)
    print('%s: K %d, %d blocks, %d runs' % (arguments.case.name, K, len(blocks), len(runs)))


if __name__ == '__main__':
    main()
