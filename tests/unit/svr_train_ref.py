#!/usr/bin/env python3
"""Reference of training updates (slicer, error transform, gradient, master taps and
broadcast rounding) and vector writer for the svr_train unit testbench."""

import argparse
import math
import os
import random


def twiddle(e):
    angle = 2 * math.pi * e / 256
    return (math.floor(16384 * math.cos(angle) + 0.5), math.floor(-16384 * math.sin(angle) + 0.5))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def digrev(index):
    return ((index & 3) << 6) | (((index >> 2) & 3) << 4) | (((index >> 4) & 3) << 2) | (index >> 6)


def forward(points):
    """Radix-4 decimation-in-frequency transform, in place, output in digit-reversed order."""
    data = list(points)
    for stage in range(4):
        span = 256 >> (2 * stage)
        quarter = span // 4
        for group in range(0, 256, span):
            for n in range(quarter):
                a, b, c, d = (data[group + n + m * quarter] for m in range(4))
                t0 = (a[0] + c[0], a[1] + c[1])
                t1 = (a[0] - c[0], a[1] - c[1])
                t2 = (b[0] + d[0], b[1] + d[1])
                t3 = (b[0] - d[0], b[1] - d[1])
                y = [
                    (t0[0] + t2[0], t0[1] + t2[1]),
                    (t1[0] + t3[1], t1[1] - t3[0]),
                    (t0[0] - t2[0], t0[1] - t2[1]),
                    (t1[0] - t3[1], t1[1] + t3[0]),
                ]
                for m in range(4):
                    w = twiddle((m * n * (256 // span)) % 256) if m else (16384, 0)
                    re = y[m][0] * w[0] - y[m][1] * w[1]
                    im = y[m][0] * w[1] + y[m][1] * w[0]
                    data[group + n + m * quarter] = (sat(rnd(re, 15), 16), sat(rnd(im, 15), 16))
    return data


def decide(value, spacing, qam16):
    if not qam16:
        return spacing if value >= 0 else -spacing
    if value >= 2 * spacing:
        return 3 * spacing
    if value >= 0:
        return spacing
    if value >= -2 * spacing:
        return -spacing
    return -3 * spacing


def update(master, results, spectrum_beats, spacing, qam16, step):
    """master: 256 lists of 8 ints (xx.re, xx.im, xy.re, xy.im, yx.re, yx.im, yy.re, yy.im);
    results: 128 tuples (x.re, x.im, y.re, y.im); spectrum_beats: 256 tuples in beat order."""
    errors = [tuple(sat(decide(v, spacing, qam16) - v, 16) for v in r) for r in results]
    zero = [(0, 0)] * 128
    ex = forward(zero + [(e[0], e[1]) for e in errors])
    ey = forward(zero + [(e[2], e[3]) for e in errors])
    new_master = []
    for k in range(256):
        p = digrev(k)
        vx = spectrum_beats[p][0:2]
        vy = spectrum_beats[p][2:4]
        products = []
        for e in (ex[p], ey[p]):
            for v in (vx, vy):
                products.append(e[0] * v[0] + e[1] * v[1])
                products.append(e[1] * v[0] - e[0] * v[1])
        new_master.append([sat(m + rnd(g, step), 16) for m, g in zip(master[k], products)])
    return new_master, errors


def broadcast(master_word):
    return [sat(rnd(m, 4), 12) for m in master_word]


def signed_random(generator, bits):
    return generator.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def hex_word(fields, width):
    word = 0
    for i, value in enumerate(fields):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def training_results(generator, spacing, qam16):
    """128 results near the decision points, with a few extremes."""
    levels = [-3, -1, 1, 3] if qam16 else [-1, 1]
    results = []
    for n in range(128):
        if n % 31 == 7:
            results.append((32767, -32768, -32768, 32767))
        elif n % 29 == 11:
            results.append((100, -100, 5, -5))
        else:
            results.append(tuple(sat(generator.choice(levels) * spacing
                                     + generator.randint(-1500, 1500), 16) for _ in range(4)))
    return results


def write_lines(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def chain(options, generator):
    """Five training blocks in a row: A, C, B, D and E. C and D come while an update still
    holds E0 and E1 and are skipped, so the master taps follow A, B and E."""
    master = []
    for k in range(256):
        if k % 13 == 5:
            master.append([32767, -32768, 32760, -32760, 32767, 32767, -32768, -32768])
        else:
            master.append([signed_random(generator, 16) for _ in range(8)])
    write_lines(options.directory, "master0.hex", ["%032x" % hex_word(m, 16) for m in master])
    write_lines(options.directory, "taps0.hex", ["%024x" % hex_word(broadcast(m), 12) for m in master])
    for name in "ACBDE":
        results = training_results(generator, options.spacing, options.qam16)
        spectrum = [tuple(signed_random(generator, 16) for _ in range(4)) for _ in range(256)]
        write_lines(options.directory, "results_%s.hex" % name, ["%016x" % hex_word(r, 16) for r in results])
        write_lines(options.directory, "spectrum_%s.hex" % name, ["%016x" % hex_word(v, 16) for v in spectrum])
        if name in "ABE":
            master, _ = update(master, results, spectrum, options.spacing, options.qam16, options.step)
            number = "ABE".index(name) + 1
            write_lines(options.directory, "master%d.hex" % number, ["%032x" % hex_word(m, 16) for m in master])
            write_lines(options.directory, "taps%d.hex" % number,
                        ["%024x" % hex_word(broadcast(m), 12) for m in master])
    write_lines(options.directory, "settings.hex", ["%02x" % options.step, "%04x" % options.spacing,
                                                     "%x" % options.qam16])
    saturated = sum(1 for word in master for m in word if m in (32767, -32768))
    print("reference chain: %d saturated master fields after three updates" % saturated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--step", type=int, default=14)
    parser.add_argument("--spacing", type=int, default=4096)
    parser.add_argument("--qam16", type=int, default=1)
    parser.add_argument("--chain", action="store_true", help="five training blocks in a row")
    options = parser.parse_args()
    generator = random.Random(options.seed)
    os.makedirs(options.directory, exist_ok=True)
    if options.chain:
        chain(options, generator)
        return

    # start taps, extremes included so that the update saturates somewhere
    taps = []
    for k in range(256):
        if k % 17 == 3:
            taps.append([2047, -2048, 2047, 2047, -2048, -2048, 2047, -2048])
        else:
            taps.append([signed_random(generator, 12) for _ in range(8)])
    dispersion = [(signed_random(generator, 16), signed_random(generator, 16)) for _ in range(256)]
    master = [[t * 16 for t in word] for word in taps]

    # training block: results near the decision points plus a few extremes
    results = training_results(generator, options.spacing, options.qam16)
    spectrum = [tuple(signed_random(generator, 16) for _ in range(4)) for _ in range(256)]

    new_master, errors = update(master, results, spectrum, options.spacing, options.qam16, options.step)

    # A register tap load of bin 5 lands during the update and must take effect after it.
    late_bin = 5
    late_taps = [signed_random(generator, 12) for _ in range(8)]
    new_master[late_bin] = [t * 16 for t in late_taps]

    def write(name, lines):
        write_lines(options.directory, name, lines)

    def tap_word(tap_fields, disp):
        return hex_word(tap_fields, 12) | ((disp[0] & 0xFFFF) << 96) | ((disp[1] & 0xFFFF) << 112)

    write("taps.hex", ["%032x" % tap_word(t, (0, 0)) for t in taps])
    write("dispersion.hex", ["%08x" % hex_word(d, 16) for d in dispersion])
    write("results.hex", ["%016x" % hex_word(r, 16) for r in results])
    write("spectrum.hex", ["%016x" % hex_word(v, 16) for v in spectrum])
    write("late.hex", ["%032x" % tap_word(late_taps, (0, 0))])
    write("master_before.hex", ["%032x" % hex_word(m, 16) for m in master])
    write("master_after.hex", ["%032x" % hex_word(m, 16) for m in new_master])
    write("taps_before.hex", ["%032x" % tap_word(broadcast(m), dispersion[k]) for k, m in enumerate(master)])
    write("taps_after.hex", ["%032x" % tap_word(broadcast(m), dispersion[k]) for k, m in enumerate(new_master)])
    parked = ["%032x" % tap_word(broadcast(m), dispersion[k]) for k, m in enumerate(master)]
    parked[late_bin] = "%032x" % tap_word(late_taps, dispersion[late_bin])
    write("taps_parked.hex", parked)
    write("settings.hex", ["%02x" % options.step, "%04x" % options.spacing, "%x" % options.qam16])
    saturated = sum(1 for word in new_master for m in word if m in (32767, -32768))
    print("reference: %d saturated master fields, %d saturated errors" %
          (saturated, sum(1 for e in errors for v in e if v in (32767, -32768))))


if __name__ == "__main__":
    main()
