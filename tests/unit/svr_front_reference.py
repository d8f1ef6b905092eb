#!/usr/bin/env python3
"""Front-end reference and vectors for the svr_front unit testbench.

Writes config.hex (one register field a line) and samples.hex (Stokes input and
expected output a line) for several register settings into the given folder.
"""

import argparse
import pathlib
import random


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def front(sample, offsets, combine, beat):
    centred = [sample[i] - offsets[i] for i in range(4)]
    field = [sat(rnd(sum(combine[j][i] * centred[i] for i in range(4)), 6), 16) for j in range(4)]
    f0, f1, f2, f3 = field
    products = [f0 * f0 + f1 * f1, f2 * f2 + f3 * f3, f0 * f2 + f1 * f3, f1 * f2 - f0 * f3]
    terms = [sat(rnd(q, 15), 16) for q in products]
    correction = [rnd(sum(beat[j][k] * terms[k] for k in range(4)), 10) for j in range(4)]
    return [sat(field[j] - correction[j], 16) for j in range(4)]


def to_hex(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def settings(rng, kind):
    if kind == "identity":
        return [0] * 4, [[1024 if i == j else 0 for i in range(4)] for j in range(4)], [[0] * 4 for _ in range(4)]
    if kind == "extreme":
        # Full-scale weights drive every saturation point of the pipeline.
        offsets = [rng.choice((-512, 511)) for _ in range(4)]
        combine = [[rng.choice((-2048, 2047)) for _ in range(4)] for _ in range(4)]
        beat = [[rng.choice((-2048, 2047, 0)) for _ in range(4)] for _ in range(4)]
        return offsets, combine, beat
    scale = 300 if kind == "moderate" else 2047
    offsets = [rng.randint(-40, 40) for _ in range(4)]
    combine = [[rng.randint(-scale, scale) for _ in range(4)] for _ in range(4)]
    beat = [[rng.randint(-2048, 2047) for _ in range(4)] for _ in range(4)]
    return offsets, combine, beat


def stokes(rng, kind):
    if kind == "extreme":
        return [rng.choice((-512, 511, rng.randint(-512, 511))) for _ in range(4)]
    return [rng.randint(-512, 511) for _ in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--samples", type=int, default=600)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit to check the bench")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    kinds = ["identity", "moderate", "random", "extreme", "moderate", "extreme"]

    config_lines = []
    sample_lines = []
    saturated = 0
    for kind in kinds:
        offsets, combine, beat = settings(rng, kind)
        config_lines += [to_hex(v, 10) for v in offsets]
        config_lines += [to_hex(combine[j][i], 12) for j in range(4) for i in range(4)]
        config_lines += [to_hex(beat[j][k], 12) for j in range(4) for k in range(4)]
        for _ in range(args.samples):
            sample = stokes(rng, kind)
            out = front(sample, offsets, combine, beat)
            saturated += sum(1 for v in out if v in (-32768, 32767))
            packed_in = sum((v & 0x3FF) << (10 * i) for i, v in enumerate(sample))
            packed_out = sum((v & 0xFFFF) << (16 * i) for i, v in enumerate(out))
            sample_lines.append(format((packed_out << 40) | packed_in, "026x"))

    if args.corrupt:
        line = sample_lines[len(sample_lines) // 2]
        first = "0123456789abcdef"[int(line[0], 16) ^ 1]
        sample_lines[len(sample_lines) // 2] = first + line[1:]

    (folder / "config.hex").write_text("\n".join(config_lines) + "\n")
    (folder / "samples.hex").write_text("\n".join(sample_lines) + "\n")
    print("settings {} samples {} saturated outputs {}".format(len(kinds), len(sample_lines), saturated))


if __name__ == "__main__":
    main()
