#!/usr/bin/env python3
"""Bit-exact transforms of the partition engine and the vectors for svr_fft_tb."""

import math
import random
import sys


def twiddle(e):
    angle = 2.0 * math.pi * e / 256.0
    return (math.floor(16384.0 * math.cos(angle) + 0.5),
            math.floor(-16384.0 * math.sin(angle) + 0.5))


TWIDDLE = [twiddle(e) for e in range(256)]


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat16(x):
    return max(-32768, min(32767, x))


def multiply(a, w):
    return (a[0] * w[0] - a[1] * w[1], a[0] * w[1] + a[1] * w[0])


def forward(points):
    x = list(points)
    for s in range(4):
        span = 256 >> (2 * s)
        quarter = span // 4
        for g in range(0, 256, span):
            for n in range(quarter):
                a, b, c, d = (x[g + n + m * quarter] for m in range(4))
                t0 = (a[0] + c[0], a[1] + c[1])
                t1 = (a[0] - c[0], a[1] - c[1])
                t2 = (b[0] + d[0], b[1] + d[1])
                t3 = (b[0] - d[0], b[1] - d[1])
                y = [(t0[0] + t2[0], t0[1] + t2[1]),
                     (t1[0] + t3[1], t1[1] - t3[0]),
                     (t0[0] - t2[0], t0[1] - t2[1]),
                     (t1[0] - t3[1], t1[1] + t3[0])]
                for m in range(4):
                    w = TWIDDLE[(m * n * (256 // span)) % 256]
                    z = multiply(y[m], w)
                    x[g + n + m * quarter] = (sat16(rnd(z[0], 15)), sat16(rnd(z[1], 15)))
    return x


def inverse(points):
    x = list(points)
    for s in range(4):
        span = 4 << (2 * s)
        quarter = span // 4
        for g in range(0, 256, span):
            for n in range(quarter):
                v = [x[g + n + m * quarter] for m in range(4)]
                for m in range(1, 4):
                    w = TWIDDLE[(m * n * (256 // span)) % 256]
                    z = multiply(v[m], (w[0], -w[1]))
                    v[m] = (rnd(z[0], 14), rnd(z[1], 14))
                a, b, c, d = v
                t0 = (a[0] + c[0], a[1] + c[1])
                t1 = (a[0] - c[0], a[1] - c[1])
                t2 = (b[0] + d[0], b[1] + d[1])
                t3 = (b[0] - d[0], b[1] - d[1])
                y = [(t0[0] + t2[0], t0[1] + t2[1]),
                     (t1[0] - t3[1], t1[1] + t3[0]),
                     (t0[0] - t2[0], t0[1] - t2[1]),
                     (t1[0] + t3[1], t1[1] - t3[0])]
                for m in range(4):
                    x[g + n + m * quarter] = (sat16(rnd(y[m][0], 1)), sat16(rnd(y[m][1], 1)))
    return x


def digit_reverse(p):
    return ((p & 3) << 6) | (((p >> 2) & 3) << 4) | (((p >> 4) & 3) << 2) | (p >> 6)


# Block of both polarizations: a list of 256 (x, y) pairs of complex points
def transform(block, function):
    x = function([point[0] for point in block])
    y = function([point[1] for point in block])
    return list(zip(x, y))


def words(block):
    out = []
    for w in range(128):
        value = 0
        for half in range(2):
            x, y = block[2 * w + half]
            for field, part in enumerate((x[0], x[1], y[0], y[1])):
                value |= (part & 0xFFFF) << (64 * half + 16 * field)
        out.append(value)
    return out


def random_block(generator, amplitude):
    def part():
        return generator.randint(-amplitude, amplitude - 1)
    return [((part(), part()), (part(), part())) for _ in range(256)]


def self_check():
    # A tone in bin 5 must come out of the forward transform at position digrev4(5),
    # and forward then inverse must return the input within a few counts.
    tone = []
    for i in range(256):
        angle = 2.0 * math.pi * 5 * i / 256.0
        tone.append((round(1600 * math.cos(angle)), round(1600 * math.sin(angle))))
    spectrum = forward(tone)
    peak = max(range(256), key=lambda p: abs(spectrum[p][0]) + abs(spectrum[p][1]))
    if peak != digit_reverse(5) or abs(spectrum[peak][0] - 1600 * 256 // 16) > 64:
        sys.exit(f"reference self-check: tone peak at {peak}, value {spectrum[peak]}")
    back = inverse(spectrum)
    error = max(abs(back[i][k] - tone[i][k]) for i in range(256) for k in range(2))
    if error > 8:
        sys.exit(f"reference self-check: round trip error {error}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: svr_fft_reference.py INPUT_HEX EXPECT_HEX")
    self_check()
    generator = random.Random(20240611)

    # Blocks, in the order the testbench uses them
    x0 = random_block(generator, 32768)
    x2 = random_block(generator, 4096)
    x3 = random_block(generator, 8192)
    x4 = random_block(generator, 30000)
    pattern = random_block(generator, 32768)
    # full-scale corners, for the widths of the multiplier sums
    corners = [tuple(tuple(generator.choice((-32768, 32767)) for _ in range(2)) for _ in range(2))
               for _ in range(256)]
    corners_inverse = [tuple(tuple(generator.choice((-32768, 32767)) for _ in range(2)) for _ in range(2))
                       for _ in range(256)]
    f0 = transform(x0, forward)
    f2 = transform(x2, forward)
    f4 = transform(x4, forward)
    i3 = transform(x3, inverse)
    cases = [
        (x0, f0),
        (None, transform(f0, inverse)),
        (x2, f2),
        (x3, i3),
        (x4, f4),
        (None, transform(f2, inverse)),
        (None, transform(f4, inverse)),
        (None, transform(i3, forward)),
        (pattern, pattern),
        (corners, transform(corners, forward)),
        (corners_inverse, transform(corners_inverse, inverse)),
    ]

    with open(sys.argv[1], "w") as inputs, open(sys.argv[2], "w") as expects:
        for given, expected in cases:
            given_words = words(given) if given is not None else [0] * 128
            for value in given_words:
                inputs.write(f"{value:032x}\n")
            for value in words(expected):
                expects.write(f"{value:032x}\n")


if __name__ == "__main__":
    main()
