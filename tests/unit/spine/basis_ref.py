#!/usr/bin/env python3
"""Reference arithmetic of the spine basis generator and the vector file for its testbench."""

import argparse
import random


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    """Four (I, Q) pairs from a 128-bit stream word, stream k at bits 32k+31..32k, I upper."""
    streams = []
    for k in range(4):
        lane = (word >> (32 * k)) & 0xFFFFFFFF
        streams.append((to_signed16(lane >> 16), to_signed16(lane)))
    return streams


def pack(streams):
    word = 0
    for k, (i, q) in enumerate(streams):
        word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * k)
    return word


def basis(x, shift):
    terms = []
    for k in range(4):
        a_i, a_q = x[k]
        b_i, b_q = x[(k + 1) % 4]
        p_i = sat16(rnd(a_i * b_i - a_q * b_q, 15))
        p_q = sat16(rnd(a_i * b_q + a_q * b_i, 15))
        c_i, c_q = x[(k + 2) % 4]
        # p times the conjugate of c
        u_i = sat16(rnd(p_i * c_i + p_q * c_q, shift))
        u_q = sat16(rnd(p_q * c_i - p_i * c_q, shift))
        terms.append((u_i, u_q))
    return terms


def corner_samples():
    full = [-32768, 32767]
    samples = []
    for a in full:
        for b in full:
            samples.append([(a, b), (a, b), (a, b), (a, b)])
            samples.append([(a, b), (b, a), (a, a), (b, b)])
    samples.append([(-32768, -32768), (-32768, 32767), (32767, -32768), (0, 0)])
    samples.append([(1, 0), (0, 1), (-1, 0), (0, -1)])
    samples.append([(0, 0)] * 4)
    samples.append([(181, -181), (-182, 182), (16384, 16384), (-16384, 16383)])
    return samples


def random_sample(rng):
    style = rng.randrange(4)
    if style == 0:
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    if style == 1:
        # near rms of a full-scale stream
        return [(int(rng.gauss(0, 9000)), int(rng.gauss(0, 9000))) for _ in range(4)]
    if style == 2:
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(4)]
    return [(rng.choice([-32768, 32767, rng.randint(-32768, 32767)]),
             rng.choice([-32768, 32767, rng.randint(-32768, 32767)])) for _ in range(4)]


def clip_sample(sample):
    return [(sat16(i), sat16(q)) for i, q in sample]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-shift", type=int, default=60)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of the expected word of this vector, to see the check fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    shifts = [15, 0, 1, 2, 14, 16, 29, 30, 31] + [rng.randrange(32) for _ in range(3)]
    lines = []
    for shift in shifts:
        samples = corner_samples() + [random_sample(rng) for _ in range(args.per_shift)]
        for sample in samples:
            sample = clip_sample(sample)
            gap = rng.choice([9, 9, 9, 10, 11, 13, 17])
            rx_word = rng.getrandbits(128)
            expected = pack(basis(sample, shift))
            if len(lines) == args.corrupt:
                expected ^= 1 << rng.randrange(128)
            lines.append(f"{shift:02x} {gap:02x} {pack(sample):032x} {rx_word:032x} {expected:032x}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors, shifts {shifts}")


if __name__ == "__main__":
    main()
