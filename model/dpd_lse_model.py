#!/usr/bin/env python3

import argparse
import cmath
import math
import random
import sys

SAMPLES = 512
FEEDBACK_SAMPLES = 128
BINS = 128
STAGES = 9
TWIDDLES = 4
SUM_BITS = 48
SUM_LIMIT_BITS = 45


# ROUNDING AND CLAMPING

def rnd(v, s):
    assert s >= 1
    q = v >> s
    r = v - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    if v > top:
        return top
    if v < bottom:
        return bottom
    return v


def clamp(v, bits, count=None, key=None):
    y = sat(v, bits)
    if count is not None and y != v:
        count[key] += 1
    return y


def wrap(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return v


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# BASIS GENERATOR

def cube(i, q, count=None):
    g = rnd(i * i + q * q, 15)
    return (clamp(rnd(i * g, 15), 16, count, 'basis_c2'),
            clamp(rnd(q * g, 15), 16, count, 'basis_c2'))


def fifth(i, q, count=None):
    g = rnd(i * i + q * q, 15)
    h = rnd(g * g, 15)
    return (clamp(rnd(i * h, 15), 16, count, 'basis_c4'),
            clamp(rnd(q * h, 15), 16, count, 'basis_c4'))


def basis_frame(ref_re, ref_im, k, count=None):
    assert len(ref_re) == SAMPLES and len(ref_im) == SAMPLES
    if k in (3, 4):
        source_re = [0] + list(ref_re[:-1])
        source_im = [0] + list(ref_im[:-1])
    elif k in (1, 2, 5):
        source_re = list(ref_re)
        source_im = list(ref_im)
    else:
        raise ValueError('basis function %d does not exist' % k)

    if k in (1, 3):
        return source_re, source_im
    function = fifth if k == 5 else cube
    pairs = [function(i, q, count) for i, q in zip(source_re, source_im)]
    return [p[0] for p in pairs], [p[1] for p in pairs]


def feedback_frame(fb_re, fb_im):
    assert len(fb_re) == FEEDBACK_SAMPLES and len(fb_im) == FEEDBACK_SAMPLES
    re = [0] * SAMPLES
    im = [0] * SAMPLES
    for m in range(FEEDBACK_SAMPLES):
        re[4 * m] = fb_re[m]
        im[4 * m] = fb_im[m]
    return re, im


# FFT

def block_size(p):
    return SAMPLES >> (2 * (p - 1))


def twiddle_angle(p, e):
    return 2.0 * math.pi * e / block_size(p)


def round_nearest(x):
    # Ties cannot occur for these angles; a float within 1e-6 of one would be
    # ambiguous, so it is refused rather than rounded either way.
    assert abs(abs(x - math.floor(x)) - 0.5) > 1e-6, x
    return math.floor(x + 0.5)


def twiddle(p, e):
    angle = twiddle_angle(p, e)
    return round_nearest(32767.0 * math.cos(angle)), round_nearest(-32767.0 * math.sin(angle))


def exact_twiddle(p, e):
    return cmath.exp(-1j * twiddle_angle(p, e))


class IntegerArithmetic:

    def __init__(self, shift_sched, rom, count):
        self.shift_sched = shift_sched
        self.rom = rom
        self.count = count

    def load(self, re, im):
        for v in list(re) + list(im):
            assert -32768 <= v <= 32767, v
        return [(int(r), int(i)) for r, i in zip(re, im)]

    def scale(self, v, stage):
        assert -65536 <= v <= 65535, v
        if (self.shift_sched >> (stage - 1)) & 1:
            v = rnd(v, 1)
        return clamp(v, 16, self.count, 'bf%d' % stage)

    def add(self, a, b, stage):
        return (self.scale(a[0] + b[0], stage), self.scale(a[1] + b[1], stage))

    def sub(self, a, b, stage):
        return (self.scale(a[0] - b[0], stage), self.scale(a[1] - b[1], stage))

    def minus_j(self, b):
        return (b[1], -b[0])

    def rotate(self, x, p, e):
        w_re, w_im = self.rom(p, e)
        key = 'tw%d' % p
        return (clamp(rnd(x[0] * w_re - x[1] * w_im, 15), 16, self.count, key),
                clamp(rnd(x[0] * w_im + x[1] * w_re, 15), 16, self.count, key))

    def unload(self, data):
        return [d[0] for d in data], [d[1] for d in data]


class FloatArithmetic:

    def __init__(self, rom):
        self.rom = rom

    def load(self, re, im):
        return [complex(r, i) for r, i in zip(re, im)]

    def add(self, a, b, stage):
        return a + b

    def sub(self, a, b, stage):
        return a - b

    def minus_j(self, b):
        return -1j * b

    def rotate(self, x, p, e):
        return x * self.rom(p, e)

    def unload(self, data):
        return [d.real for d in data], [d.imag for d in data]


def butterfly_one(ops, data, size, stage):
    out = list(data)
    half = size // 2
    for base in range(0, SAMPLES, size):
        for q in range(half):
            a = data[base + q]
            b = data[base + q + half]
            out[base + q] = ops.add(a, b, stage)
            out[base + q + half] = ops.sub(a, b, stage)
    return out


def butterfly_two(ops, data, size, stage):
    out = list(data)
    half = size // 2
    quarter = size // 4
    for base in range(0, SAMPLES, size):
        for upper in (0, 1):
            start = base + upper * half
            for r in range(quarter):
                a = data[start + r]
                b = data[start + r + quarter]
                if upper:
                    b = ops.minus_j(b)
                out[start + r] = ops.add(a, b, stage)
                out[start + r + quarter] = ops.sub(a, b, stage)
    return out


def twiddle_exponent(q, size):
    quarter = size // 4
    return (q % quarter) * bitrev(q // quarter, 2)


def twiddle_stage(ops, data, size, p):
    out = list(data)
    for base in range(0, SAMPLES, size):
        for q in range(size):
            out[base + q] = ops.rotate(data[base + q], p, twiddle_exponent(q, size))
    return out


def fft_stages(re, im, shift_sched=0x1FF, exact=True, rom=None, count=None):
    assert len(re) == SAMPLES and len(im) == SAMPLES
    if exact:
        ops = IntegerArithmetic(shift_sched, rom or twiddle, count)
    else:
        ops = FloatArithmetic(rom or exact_twiddle)
    data = ops.load(re, im)

    results = []
    for p in range(1, 6):
        size = block_size(p)
        stage = 2 * p - 1
        data = butterfly_one(ops, data, size, stage)
        results.append(('bf%d' % stage, *ops.unload(data)))
        if p == 5:
            break
        data = butterfly_two(ops, data, size, stage + 1)
        results.append(('bf%d' % (stage + 1), *ops.unload(data)))
        data = twiddle_stage(ops, data, size, p)
        results.append(('tw%d' % p, *ops.unload(data)))
    return results


def fft_frame(re, im, shift_sched, count=None):
    _, out_re, out_im = fft_stages(re, im, shift_sched, count=count)[-1]
    return out_re, out_im


# BINS AND SPECTRA

def select_bins(out_re, out_im, bin_offset):
    spectrum = [None] * BINS
    for n in range(SAMPLES):
        a = (bitrev(n, 9) - bin_offset) % SAMPLES
        if a < BINS:
            spectrum[a] = (out_re[n], out_im[n])
    return spectrum


def block_frames(ref_re, ref_im, fb_re, fb_im, K, shift_sched, count=None):
    frames = [feedback_frame(fb_re, fb_im)]
    for k in range(1, K + 1):
        frames.append(basis_frame(ref_re, ref_im, k, count))
    return [fft_frame(re, im, shift_sched, count) for re, im in frames]


def block_spectra(ref_re, ref_im, fb_re, fb_im, K, shift_sched, bin_offset, count=None):
    outputs = block_frames(ref_re, ref_im, fb_re, fb_im, K, shift_sched, count)
    return [select_bins(re, im, bin_offset) for re, im in outputs]


# GRAM LANE

def entries(K):
    order = []
    for k in range(1, K + 1):
        for i in range(1, k + 1):
            order.append(('G', i, k))
        order.append(('C', k, k))
    return order


def entry_count(K):
    return K * (K + 1) // 2 + K


def check_weights(weights):
    assert len(weights) == BINS
    for wg, wc_re, wc_im in weights:
        assert 0 <= wg <= 0xFFFF, wg
        assert -32768 <= wc_re <= 32767 and -32768 <= wc_im <= 32767, (wc_re, wc_im)


def weighted_operand(entry, spectra, weight, a, count=None):
    kind, i, k = entry
    wg, wc_re, wc_im = weight
    if kind == 'G':
        s_re, s_im = spectra[k][a]
        operand = (rnd(wg * s_re, 14), rnd(wg * s_im, 14))
        assert sat(operand[0], 18) == operand[0] and sat(operand[1], 18) == operand[1]
        return spectra[i][a], operand
    y_re, y_im = spectra[0][a]
    operand = (clamp(rnd(wc_re * y_re - wc_im * y_im, 14), 18, count, 'c_sat18'),
               clamp(rnd(wc_re * y_im + wc_im * y_re, 14), 18, count, 'c_sat18'))
    return spectra[k][a], operand


def block_entry_sums(spectra, weights, K, count=None):
    check_weights(weights)
    sums = []
    for entry in entries(K):
        total_re = 0
        total_im = 0
        for a in range(BINS):
            (s_re, s_im), (a_re, a_im) = weighted_operand(entry, spectra, weights[a], a, count)
            total_re += s_re * a_re + s_im * a_im
            total_im += s_re * a_im - s_im * a_re
        sums.append((total_re, total_im))
    return sums


def run_sums(blocks, weights, K, shift_sched, bin_offset, count=None):
    assert 1 <= len(blocks) <= 8
    limit = 1 << (SUM_BITS - 1)
    sums = [(0, 0)] * entry_count(K)
    for ref_re, ref_im, fb_re, fb_im in blocks:
        spectra = block_spectra(ref_re, ref_im, fb_re, fb_im, K, shift_sched, bin_offset, count)
        block = block_entry_sums(spectra, weights, K, count)
        updated = []
        for (sum_re, sum_im), (add_re, add_im) in zip(sums, block):
            sum_re += add_re
            sum_im += add_im
            assert -limit <= sum_re < limit and -limit <= sum_im < limit, 'sum wraps'
            updated.append((wrap(sum_re, SUM_BITS), wrap(sum_im, SUM_BITS)))
        sums = updated
    return sums


# FILE WORDS

def pack_sample(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_sample(word):
    return wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)


def weight_words(wg, wc_re, wc_im):
    return ((wc_re & 0xFFFF) << 16) | (wg & 0xFFFF), wc_im & 0xFFFF


def weight_from_words(low, high):
    return low & 0xFFFF, wrap((low >> 16) & 0xFFFF, 16), wrap(high & 0xFFFF, 16)


def sum_words(value):
    value = wrap(value, SUM_BITS)
    return value & 0xFFFFFFFF, wrap(value >> 32, 16) & 0xFFFFFFFF


# SELF-TEST

def check_rounding(rnd_function, sat_function):
    cases = [
        ((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((3, 1), 2),
        ((6, 2), 2), ((5, 2), 1), ((7, 2), 2), ((-6, 2), -2), ((-5, 2), -1),
        ((-10, 2), -2), ((98304, 15), 3), ((32768, 15), 1), ((16384, 15), 0),
        ((49152, 15), 2), ((-49152, 15), -2), ((0, 1), 0), ((-1, 1), 0),
    ]
    for (v, s), expected in cases:
        if rnd_function(v, s) != expected:
            return 'rnd(%d, %d) = %d, expected %d' % (v, s, rnd_function(v, s), expected)
    for (v, bits), expected in [((40000, 16), 32767), ((-40000, 16), -32768), ((32767, 16), 32767),
                                ((-32768, 16), -32768), ((131072, 18), 131071),
                                ((-131073, 18), -131072), ((-131072, 18), -131072)]:
        if sat_function(v, bits) != expected:
            return 'sat(%d, %d) = %d, expected %d' % (v, bits, sat_function(v, bits), expected)
    return None


def check_basis(cube_function, fifth_function):
    cases = [
        ((16384, 0), (4096, 0), (1024, 0)),
        ((-32768, -32768), (-32768, -32768), (-32768, -32768)),
        ((32767, 0), (32765, 0), (32763, 0)),
        ((3, 4), (0, 0), (0, 0)),
        ((23170, -23170), (23169, -23169), (23169, -23169)),
        ((0, -8192), (0, -512), (0, -32)),
    ]
    for (i, q), expected_c2, expected_c4 in cases:
        if cube_function(i, q) != expected_c2:
            return 'c2(%d, %d) = %s, expected %s' % (i, q, cube_function(i, q), expected_c2)
        if fifth_function(i, q) != expected_c4:
            return 'c4(%d, %d) = %s, expected %s' % (i, q, fifth_function(i, q), expected_c4)
    return None


def check_twiddle_rom(rom):
    cases = [((1, 0), (32767, 0)), ((1, 128), (0, -32767)), ((1, 64), (23170, -23170)),
             ((1, 256), (-32767, 0)), ((1, 192), (-23170, -23170)), ((2, 32), (0, -32767)),
             ((3, 4), (23170, -23170)), ((4, 1), (23170, -23170)), ((4, 3), (-23170, -23170)),
             ((1, 1), (32765, -402)), ((1, 381), (-1206, 32745))]
    for (p, e), expected in cases:
        if tuple(rom(p, e)) != expected:
            return 'twiddle(%d, %d) = %s, expected %s' % (p, e, rom(p, e), expected)
    return None


def check_float_graph(rom, seed=1):
    import numpy as np
    generator = random.Random(seed)
    re = [generator.uniform(-1.0, 1.0) for _ in range(SAMPLES)]
    im = [generator.uniform(-1.0, 1.0) for _ in range(SAMPLES)]
    _, out_re, out_im = fft_stages(re, im, exact=False, rom=rom)[-1]
    reference = np.fft.fft(np.array(re) + 1j * np.array(im))
    order = [bitrev(n, 9) for n in range(SAMPLES)]
    error = np.max(np.abs(np.array(out_re) + 1j * np.array(out_im) - reference[order]))
    if error > 1e-9 * np.max(np.abs(reference)):
        return 'float graph differs from the DFT by %.3g' % error
    return None


def check_integer_graph(rom, seed=2):
    # With every stage halving, the integer output is the DFT divided by 512,
    # off by the rounding of each stage and the twiddle quantization.
    import numpy as np
    generator = random.Random(seed)
    re = [generator.randint(-16384, 16383) for _ in range(SAMPLES)]
    im = [generator.randint(-16384, 16383) for _ in range(SAMPLES)]
    _, out_re, out_im = fft_stages(re, im, 0x1FF, rom=rom)[-1]
    reference = np.fft.fft(np.array(re) + 1j * np.array(im)) / SAMPLES
    order = [bitrev(n, 9) for n in range(SAMPLES)]
    error = np.max(np.abs(np.array(out_re) + 1j * np.array(out_im) - reference[order]))
    if error > 3.0:
        return 'integer graph differs from DFT/512 by %.3g LSB' % error
    return None


def check_lane(block_function, seed=3):
    # Exact lane sums against a float evaluation of the same products. A
    # rounded operand component is off by at most half a unit, so a product
    # component is off by at most (|S_re| + |S_im|) / 2. Y is kept small
    # enough that the 18-bit clamp never acts.
    generator = random.Random(seed)
    K = 5
    spectra = [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                for _ in range(BINS)] for _ in range(K + 1)]
    spectra[0] = [(generator.randint(-16384, 16383), generator.randint(-16384, 16383))
                  for _ in range(BINS)]
    weights = [(generator.randint(0, 0xFFFF), generator.randint(-32768, 32767),
                generator.randint(-32768, 32767)) for _ in range(BINS)]
    sums = block_function(spectra, weights, K)
    for e, (kind, i, k) in enumerate(entries(K)):
        total = 0j
        bound = 0
        for a in range(BINS):
            wg, wc_re, wc_im = weights[a]
            if kind == 'G':
                s = complex(*spectra[i][a])
                operand = wg * complex(*spectra[k][a]) / 16384.0
            else:
                s = complex(*spectra[k][a])
                operand = complex(wc_re, wc_im) * complex(*spectra[0][a]) / 16384.0
            total += s.conjugate() * operand
            bound += abs(s.real) + abs(s.imag)
        bound = 0.5 * bound + 1e-3 * abs(total)
        if abs(sums[e][0] - total.real) > bound or abs(sums[e][1] - total.imag) > bound:
            return 'entry %d %s differs from the float product sum' % (e, (kind, i, k))
    return None


def check_entry_order(entries_function):
    expected = [('G', 1, 1), ('C', 1, 1), ('G', 1, 2), ('G', 2, 2), ('C', 2, 2),
                ('G', 1, 3), ('G', 2, 3), ('G', 3, 3), ('C', 3, 3),
                ('G', 1, 4), ('G', 2, 4), ('G', 3, 4), ('G', 4, 4), ('C', 4, 4)]
    if entries_function(4) != expected:
        return 'entry order for K = 4 is %s' % entries_function(4)
    for K, E in ((3, 9), (4, 14), (5, 20)):
        if len(entries_function(K)) != E:
            return 'K = %d gives %d entries, expected %d' % (K, len(entries_function(K)), E)
    return None


def check_words(pack_function):
    cases = [((-32768, 1), 0x00018000), ((1, -32768), 0x80000001), ((-1, -1), 0xFFFFFFFF)]
    for (re, im), word in cases:
        if pack_function(re, im) != word or unpack_sample(word) != (re, im):
            return 'sample word for (%d, %d) is %08x, expected %08x' % (re, im, pack_function(re, im), word)
    if sum_words(-(1 << 44)) != (0x00000000, 0xFFFFF000) or sum_words((1 << 40) + 5) != (5, 0x100):
        return 'sum words wrong'
    return None


# Each check runs once on the model and once on a deliberately wrong input,
# which it must reject.
def wrong_rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def wrong_twiddle(p, e):
    w_re, w_im = twiddle(p, e)
    return (w_re, -w_im) if (p, e) == (1, 64) else (w_re, w_im)


def wrong_exact_twiddle(p, e):
    w = exact_twiddle(p, e)
    return w.conjugate() if (p, e) == (1, 64) else w


def wrong_cube(i, q):
    g = rnd(i * i + q * q, 15)
    return sat(rnd(i * g, 15), 16), sat(rnd(q * g, 14), 16)


def wrong_fifth(i, q):
    g = rnd(i * i + q * q, 15)
    return sat(rnd(i * g, 15), 16), sat(rnd(q * g, 15), 16)


def wrong_lane(spectra, weights, K):
    swapped = [list(s) for s in spectra]
    swapped[0] = [(im, re) for re, im in spectra[0]]
    return block_entry_sums(swapped, weights, K)


def wrong_entries(K):
    order = entries(K)
    order[0], order[1] = order[1], order[0]
    return order


def wrong_pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


SELF_TESTS = [
    ('rounding', lambda: check_rounding(rnd, sat), lambda: check_rounding(wrong_rnd, sat)),
    ('basis', lambda: check_basis(cube, fifth), lambda: check_basis(wrong_cube, fifth)),
    ('basis c4', lambda: check_basis(cube, fifth), lambda: check_basis(cube, wrong_fifth)),
    ('twiddle rom', lambda: check_twiddle_rom(twiddle), lambda: check_twiddle_rom(wrong_twiddle)),
    ('float graph', lambda: check_float_graph(None), lambda: check_float_graph(wrong_exact_twiddle)),
    ('integer graph', lambda: check_integer_graph(None), lambda: check_integer_graph(wrong_twiddle)),
    ('entry order', lambda: check_entry_order(entries), lambda: check_entry_order(wrong_entries)),
    ('lane', lambda: check_lane(block_entry_sums), lambda: check_lane(wrong_lane)),
    ('words', lambda: check_words(pack_sample), lambda: check_words(wrong_pack)),
]


def self_test(break_name=None):
    failures = 0
    for name, good, bad in SELF_TESTS:
        error = bad() if name == break_name else good()
        wrong = bad()
        if error:
            print('FAIL %s: %s' % (name, error))
            failures += 1
        elif wrong is None:
            print('FAIL %s: wrong input not rejected' % name)
            failures += 1
        else:
            print('ok   %s (wrong input rejected: %s)' % (name, wrong))
    print('%d passed, %d failed' % (len(SELF_TESTS) - failures, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('--break', dest='break_name', metavar='CHECK',
                        help='run CHECK on its wrong input in place of the model')
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error('nothing to do (use --self-test)')
    sys.exit(0 if self_test(arguments.break_name) else 1)


if __name__ == '__main__':
    main()
