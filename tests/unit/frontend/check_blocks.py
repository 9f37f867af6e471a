#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))
import dpd_lse_model as model  # noqa: E402


def read_blocks(path):
    blocks = []
    block = None
    for line in Path(path).read_text().split('\n'):
        words = line.split()
        if not words:
            continue
        if words[0] == 'block':
            block = {'ref': [], 'fb': [], 'frames': {}}
            blocks.append(block)
        elif words[0] == 'r':
            block['ref'].append(int(words[1], 16))
        elif words[0] == 'f':
            block['fb'].append(int(words[1], 16))
        elif words[0].startswith('o'):
            block['frames'].setdefault(int(words[0][1:]), []).append(int(words[1], 16))
        else:
            raise ValueError('unexpected line: %s' % line)
    return blocks


def expected_frames(block, num_basis):
    ref = [model.unpack_sample(w) for w in block['ref']]
    fb = [model.unpack_sample(w) for w in block['fb']]
    ref_re = [s[0] for s in ref]
    ref_im = [s[1] for s in ref]
    frames = [model.feedback_frame([s[0] for s in fb], [s[1] for s in fb])]
    for k in range(1, num_basis + 1):
        frames.append(model.basis_frame(ref_re, ref_im, k))
    return [[model.pack_sample(re, im) for re, im in zip(*frame)] for frame in frames]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log')
    parser.add_argument('--num-basis', type=int, required=True)
    arguments = parser.parse_args()

    blocks = read_blocks(arguments.log)
    if not blocks:
        print('FAIL: no block in %s' % arguments.log)
        return 1
    failures = 0
    for index, block in enumerate(blocks):
        if len(block['ref']) != model.SAMPLES or len(block['fb']) != model.FEEDBACK_SAMPLES:
            print('FAIL block %d: incomplete record' % index)
            failures += 1
            continue
        expected = expected_frames(block, arguments.num_basis)
        for k, words in enumerate(expected):
            seen = block['frames'].get(k, [])
            if seen != words:
                bad = [n for n in range(model.SAMPLES) if n >= len(seen) or seen[n] != words[n]]
                n = bad[0]
                print('FAIL block %d frame %d: %d positions differ, first %d: %s, expected %08x'
                      % (index, k, len(bad), n, '%08x' % seen[n] if n < len(seen) else 'missing', words[n]))
                failures += 1
    print('%d blocks, %d frames each, %d mismatching frames' % (len(blocks), arguments.num_basis + 1, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
