# ------------------------------------------------------------------
# vectors.py  RB vectors for the smoothing and inversion unit test
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import rlm_numerics as numerics

# ------------------------------------------------------------------
# RB sources
# ------------------------------------------------------------------


def residual_block(rng, count, style):
    """Residuals of one RB: random levels, full scale or rank one."""
    block = []
    if style == "rank":
        base = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(count)]
    for index in range(count):
        residual = []
        for antenna in range(numerics.ANTENNAS):
            if style == "zero":
                residual.append((0, 0))
            elif style == "full":
                residual.append((-512, -512))
            elif style == "mixed":
                residual.append((rng.choice([-512, 511]), rng.choice([-512, 511])))
            elif style == "rank":
                residual.append(base[index])
            else:
                level = rng.randint(0, 9)
                residual.append((rng.randint(-512, 511) >> level, rng.randint(-512, 511) >> level))
        block.append(residual)
    return block


def random_rb(rng, slots):
    style = rng.choice(["level"] * 6 + ["zero", "full", "mixed", "rank", "wide"])
    count = rng.choice([1, 12, 96, rng.randint(1, 96)])
    if style == "wide":
        sums = [rng.randint(-(1 << 27), (1 << 27) - 1) for _ in range(numerics.ELEMENTS)]
    else:
        sums = numerics.accumulate(residual_block(rng, count, style))
    shift = rng.choice([0, 15, rng.randint(0, 15)])
    loading = rng.choice([0, 1, 65535, rng.randint(0, 65535), rng.randint(0, 255)])
    return {"sums": sums, "count": count, "slot": rng.choice(slots), "shift": shift, "loading": loading}


# ------------------------------------------------------------------
# Expected results
# ------------------------------------------------------------------


def expect(rbs):
    history = {}
    for rb in rbs:
        old = history.get(rb["slot"], [0] * numerics.ELEMENTS)
        means = numerics.mean(rb["sums"], rb["count"])
        stored = numerics.smooth(means, old, rb["shift"])
        history[rb["slot"]] = stored
        w, _ = numerics.factor(numerics.load(stored, rb["loading"]))
        rb["history"] = stored
        rb["factor"] = numerics.pack_factor(w)


def pack(values, bits):
    word = 0
    for number, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * number)
    return word


def line(rb):
    fields = [
        (pack(rb["sums"], 28), 448),
        (rb["count"], 8),
        (rb["slot"], 12),
        (rb["shift"], 4),
        (rb["loading"], 16),
        (pack(rb["history"], 16), 256),
        (rb["factor"], 288),
    ]
    word = 0
    for value, bits in fields:
        word = (word << bits) | value
    return "%0258x" % word


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=300)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # A few slots on both bank pairs, so that slots repeat back to back
    slots = [0, 1, 255, 256, 300, 511]
    rbs = []
    fixed = [
        ("zero", 12, 0, 0), ("zero", 96, 15, 0), ("full", 96, 0, 65535),
        ("full", 96, 15, 0), ("full", 1, 0, 0), ("mixed", 96, 0, 0),
        ("rank", 48, 0, 0), ("rank", 96, 3, 1), ("full", 96, 0, 0),
    ]
    for style, count, shift, loading in fixed:
        sums = numerics.accumulate(residual_block(rng, count, style))
        rbs.append({"sums": sums, "count": count, "slot": 511, "shift": shift, "loading": loading})
    while len(rbs) < args.blocks:
        rbs.append(random_rb(rng, slots))
    expect(rbs)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        for rb in rbs:
            handle.write(line(rb) + "\n")


if __name__ == "__main__":
    main()
