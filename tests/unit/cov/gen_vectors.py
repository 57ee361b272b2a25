#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_vectors.py  Residual vectors and exact sums for rlm_cov
# ------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import rlm_numerics as numerics  # noqa: E402

RB_COUNT = 120
ABORTED_RB = 57


def residual_word(residual):
    word = 0
    for antenna, (real, imag) in enumerate(residual):
        word |= (real & 0x3FF) << (20 * antenna)
        word |= (imag & 0x3FF) << (20 * antenna + 10)
    return word


def random_residual(generator, style):
    if style == "low":
        return [(-512, -512)] * 4
    if style == "high":
        return [(511, -512), (-512, 511), (511, 511), (-512, -512)]
    return [(generator.randint(-512, 511), generator.randint(-512, 511)) for _ in range(4)]


def main():
    out_dir = sys.argv[1]
    generator = random.Random(7)
    re_lines = []
    expect_lines = []
    reset_next = False

    for number in range(RB_COUNT):
        style = "low" if number == 3 else "high" if number == 4 else "random"
        length = 96 if style != "random" else generator.choice([1, 2, 12, 13, 24, 47, 96])
        residuals = [random_residual(generator, style) for _ in range(length)]
        slot = generator.randrange(512)
        shift = generator.randrange(16)
        loading = generator.randrange(1 << 16)

        for position, residual in enumerate(residuals):
            last = position == length - 1
            close = last and number != ABORTED_RB
            flags = int(close) | (int(reset_next) << 1)
            reset_next = False
            fields = (flags << 116) | (length << 109) | (slot << 100) | (shift << 96) | (loading << 80)
            re_lines.append("%030x" % (fields | residual_word(residual)))

        if number == ABORTED_RB:
            reset_next = True
            continue

        sums = numerics.accumulate(residuals)
        word = (length << 477) | (slot << 468) | (shift << 464) | (loading << 448)
        for element, value in enumerate(sums):
            word |= (value & ((1 << 28) - 1)) << (28 * element)
        expect_lines.append("%0121x" % word)

    with open(os.path.join(out_dir, "residuals.hex"), "w") as handle:
        handle.write("\n".join(re_lines) + "\n")
    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        handle.write("\n".join(expect_lines) + "\n")
    with open(os.path.join(out_dir, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(re_lines), len(expect_lines)))
    print("%d REs, %d RBs" % (len(re_lines), len(expect_lines)))


if __name__ == "__main__":
    main()
