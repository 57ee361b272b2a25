#!/usr/bin/env python3
# ------------------------------------------------------------------
# vectors.py  Random factors and estimates for the SINR engine test
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rlm_numerics as numerics

PAIRS = numerics.PAIRS


def random_factor(rng, style):
    """W as a dict (row, column) -> (re, im), 18-bit signed fields."""
    if style == "full":
        def field():
            return rng.randint(-(1 << 17), (1 << 17) - 1)
    elif style == "extreme":
        def field():
            return rng.choice([-(1 << 17), (1 << 17) - 1, 0, -1])
    else:
        # W near a real inverse factor: diagonal about 1, small coupling
        def field():
            return rng.randint(-(1 << 13), 1 << 13)
    w = {}
    for antenna in range(numerics.ANTENNAS):
        value = field() if style != "typical" else rng.randint(1 << 13, 1 << 16)
        w[(antenna, antenna)] = (value, 0)
    for pair in PAIRS:
        w[pair] = (field(), field())
    return w


def random_estimate(rng, style):
    if style == "extreme":
        def part():
            return rng.choice([-2048, 2047, 0, -1])
    else:
        def part():
            return rng.randint(-2048, 2047)
    return [(part(), part()) for _ in range(numerics.ANTENNAS)]


def pack_estimate(estimate):
    word = 0
    for antenna, (real, imag) in enumerate(estimate):
        word |= (real & 0xFFF) << (24 * antenna)
        word |= (imag & 0xFFF) << (24 * antenna + 12)
    return word


def main():
    parser = argparse.ArgumentParser(description="Write the SINR engine test vectors.")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=60)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    factors = []
    words = []
    expected = []
    # falling lengths first, so the hand-over follows a long RB at once
    counts = [96, 12, 17, 12, 24, 12, 1, 2, 40, 3]
    # short and long RBs either side of the load spacing threshold (10 REs
    # at C = 4, 8 at C = 5), queued behind a long RB
    counts += [96, 1, 9, 1, 10, 1, 7, 1, 8, 2, 9, 12, 1, 10, 1, 8]
    while len(counts) < arguments.blocks:
        counts.append(rng.choice([rng.randint(1, 96), rng.randint(12, 24), 12]))

    for number, count in enumerate(counts):
        style = ["full", "typical", "extreme"][number % 3]
        w = random_factor(rng, style)
        factors.append((count << 288) | numerics.pack_factor(w))
        for _ in range(count):
            estimate = random_estimate(rng, "extreme" if rng.random() < 0.1 else "full")
            tag = rng.getrandbits(21)
            _, sinr = numerics.whiten(w, estimate)
            assert 0 <= sinr < (1 << numerics.SINR_BITS)
            words.append((tag << 96) | pack_estimate(estimate))
            expected.append(sinr)

    os.makedirs(arguments.output_dir, exist_ok=True)
    with open(os.path.join(arguments.output_dir, "factors.hex"), "w") as handle:
        handle.writelines("%074x\n" % value for value in factors)
    with open(os.path.join(arguments.output_dir, "words.hex"), "w") as handle:
        handle.writelines("%032x\n" % value for value in words)
    with open(os.path.join(arguments.output_dir, "expected.hex"), "w") as handle:
        handle.writelines("%07x\n" % value for value in expected)
    with open(os.path.join(arguments.output_dir, "sizes.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(factors), len(words)))
    print("blocks", len(factors), "entries", len(words))


if __name__ == "__main__":
    main()
