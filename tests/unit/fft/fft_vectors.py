#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

from dpd_lse_model import fft_frame  # noqa: E402

LATENCY = 537
FRAMES = 6
SAMPLES = 512


def frame_data(generator, kind):
    if kind == 'full':
        return ([generator.randint(-32768, 32767) for _ in range(SAMPLES)],
                [generator.randint(-32768, 32767) for _ in range(SAMPLES)])
    if kind == 'feedback':
        re = [0] * SAMPLES
        im = [0] * SAMPLES
        for m in range(0, SAMPLES, 4):
            re[m] = generator.randint(-32768, 32767)
            im[m] = generator.randint(-32768, 32767)
        return re, im
    if kind == 'extreme':
        values = (-32768, 32767, -32767, 0)
        return ([generator.choice(values) for _ in range(SAMPLES)],
                [generator.choice(values) for _ in range(SAMPLES)])
    if kind == 'tone':
        bin_number = generator.randint(0, SAMPLES - 1)
        amplitude = generator.choice((100, 3000, 30000))
        return ([int(round(amplitude * math.cos(2 * math.pi * bin_number * n / SAMPLES))) for n in range(SAMPLES)],
                [int(round(amplitude * math.sin(2 * math.pi * bin_number * n / SAMPLES))) for n in range(SAMPLES)])
    bits = {'medium': 11, 'small': 7}[kind]
    top = 1 << bits
    return ([generator.randint(-top, top - 1) for _ in range(SAMPLES)],
            [generator.randint(-top, top - 1) for _ in range(SAMPLES)])


class Vectors:

    def __init__(self, generator):
        self.generator = generator
        self.stimulus = []
        self.expected = []
        self.sched = 0

    def cycle(self, count, re=None, im=None, gate=1, reset=0):
        if re is None:
            re = self.generator.randint(-32768, 32767)
            im = self.generator.randint(-32768, 32767)
        self.stimulus.append('%x %x %03x %03x %04x %04x' % (gate, reset, self.sched, count & 0xFFF,
                                                           re & 0xFFFF, im & 0xFFFF))

    def block(self, sched, kinds):
        # Frames 0 to 5 back to back from count 0, then the count runs on until the last frame is out.
        self.sched = sched
        for frame, kind in enumerate(kinds):
            re, im = frame_data(self.generator, kind)
            out_re, out_im = fft_frame(re, im, sched)
            for n in range(SAMPLES):
                self.cycle(frame * SAMPLES + n, re[n], im[n])
                self.expected.append('%03x %04x %04x' % (frame * SAMPLES + n, out_re[n] & 0xFFFF,
                                                         out_im[n] & 0xFFFF))
        count = FRAMES * SAMPLES
        for _ in range(LATENCY + self.generator.randint(1, 60)):
            self.cycle(count)
            count += 1
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out_dir')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    vectors = Vectors(generator)

    # Reset with the count held at zero.
    for _ in range(8):
        vectors.cycle(0, reset=1)

    kinds = ['feedback', 'full', 'medium', 'small', 'extreme', 'tone']
    count = vectors.block(0x1FF, kinds)

    # Reload straight from frame 7 to zero.
    generator.shuffle(kinds)
    count = vectors.block(0x000, kinds)

    # Count held with the clock running, then a reload.
    for _ in range(100):
        vectors.cycle(count)
    generator.shuffle(kinds)
    count = vectors.block(0x0F0, kinds)

    # Clock stopped, then a reload.
    for _ in range(60):
        vectors.cycle(generator.randint(0, 4095), gate=0)
    generator.shuffle(kinds)
    count = vectors.block(0x155, kinds)

    # Count wraps from 4095 to zero without a reload.
    while count < 4096:
        vectors.cycle(count)
        count += 1
    generator.shuffle(kinds)
    vectors.block(0x1FF, kinds)

    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, 'stimulus.txt'), 'w') as handle:
        handle.write('\n'.join(vectors.stimulus) + '\n')
    with open(os.path.join(arguments.out_dir, 'expected.txt'), 'w') as handle:
        handle.write('\n'.join(vectors.expected) + '\n')
    print('%d cycles, %d outputs expected' % (len(vectors.stimulus), len(vectors.expected)))


if __name__ == '__main__':
    main()
