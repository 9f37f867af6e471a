#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))
import dpd_lse_model as model  # noqa: E402

STEP = 1 << 15
LOW = 1 << 16
SAMPLES_PER_CLASS = 6

# The low 16 bits of m2, the remainder of rnd(m2, 15) and the quotient's LSB, decide its
# round-up. They cross a step at the tie with an even quotient (0x4000, no round-up), at the
# quotient's steps (0x8000 and 0) and at the tie with an odd quotient (0xC000, round-up).
# A sum of two squares never ends in 0xC000, nor in the two values just below a step (an odd
# square is 1 modulo 8), so the nearest values that m2 can take stand in for them.
STEPS = [0x4000, 0x8000, 0xC000, 0x0000]
REACH = 8

# Frame functions per sample, as in the specification's table of basis functions. The delay of
# frames 3 and 4 is the capture's, so the generator sees x itself in every frame.
FUNCTIONS = {0: None, 1: None, 2: model.cube, 3: None, 4: model.cube, 5: model.fifth}


def low_bits(i, q):
    return (i * i + q * q) % LOW


# A sample can show an error of one in g only if c2 differs for g - 1, g or g + 1.
def shows_g_error(i, q):
    g = model.rnd(i * i + q * q, 15)
    for x in (i, q):
        values = {model.sat(model.rnd(x * (g + e), 15), 16) for e in (-1, 0, 1)}
        if len(values) > 1:
            return True
    return False


# Nonnegative values of each residue of v^2 modulo 2^16
def square_residues():
    residues = {}
    for v in range(STEP + 1):
        residues.setdefault(v * v % LOW, []).append(v)
    return residues


# Each step itself where m2 can end in it, and the two values nearest to it on either side
def boundary_targets(residues):
    def reachable(t):
        return any((t - s) % LOW in residues for s in residues)
    targets = []
    for step in STEPS:
        if reachable(step):
            targets.append(step)
        below = [(step - d) % LOW for d in range(1, REACH) if reachable((step - d) % LOW)]
        above = [(step + d) % LOW for d in range(1, REACH) if reachable((step + d) % LOW)]
        targets += below[:2] + above[:2]
    return targets


# Up to count samples of the signs given whose m2 ends in target. With a fixed I, the samples
# that show an error in g are taken first and then the others.
def class_samples(generator, residues, target, sign_i, sign_q, count, fixed_i=None):
    found = []
    others = []
    for _ in range(4000):
        i = fixed_i if fixed_i is not None else sign_i * generator.randint(1, STEP - 1)
        choices = residues.get((target - i * i) % LOW, [])
        if not choices:
            continue
        q = sign_q * generator.choice(choices)
        if q >= STEP or (i, q) in found or (i, q) in others:
            continue
        assert low_bits(i, q) == target
        if shows_g_error(i, q):
            found.append((i, q))
        elif fixed_i is not None:
            others.append((i, q))
        if len(found) == count:
            break
    return (found + others)[:count]


def boundary_samples(seed):
    generator = random.Random(seed)
    residues = square_residues()
    targets = boundary_targets(residues)
    samples = []

    # every target and sign quadrant
    for target in targets:
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                samples += class_samples(generator, residues, target, sign_i, sign_q, SAMPLES_PER_CLASS)

    # one component at -32768
    for target in targets:
        for sign_q in (1, -1):
            pair = class_samples(generator, residues, target, 1, sign_q, 1, fixed_i=-STEP)
            samples += pair
            samples += [(q, i) for i, q in pair]

    # corners
    samples += [(-STEP, -STEP), (-STEP, STEP - 1), (STEP - 1, -STEP), (STEP - 1, STEP - 1), (0, 0), (-STEP, 0)]
    return targets, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--num-basis', type=int, required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    targets, samples = boundary_samples(arguments.seed)
    if len(samples) > model.SAMPLES:
        print('FAIL: %d samples, more than one frame holds' % len(samples))
        return 1
    samples += [(0, 0)] * (model.SAMPLES - len(samples))

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    words = [model.pack_sample(i, q) for i, q in samples]
    (folder / 'samples.hex').write_text(''.join('%08x\n' % w for w in words))
    expected = []
    for frame in range(arguments.num_basis + 1):
        function = FUNCTIONS[frame]
        for i, q in samples:
            expected.append(model.pack_sample(*(function(i, q) if function else (i, q))))
    (folder / 'expected.hex').write_text(''.join('%08x\n' % w for w in expected))

    boundary = sum(1 for i, q in samples if low_bits(i, q) in targets)
    sensitive = sum(1 for i, q in samples if shows_g_error(i, q))
    print('m2 ending in %s' % ' '.join('%04x' % t for t in targets))
    print('%d samples, %d with m2 at a step of rnd(m2, 15) or next to it, %d that show an error of one in g'
          % (len(samples), boundary, sensitive))
    return 0


if __name__ == '__main__':
    sys.exit(main())
