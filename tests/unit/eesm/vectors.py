#!/usr/bin/env python3
# ------------------------------------------------------------------
# vectors.py  RE stream and expected results for the EESM test
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rlm_numerics as numerics

COUNT_CAP = (1 << numerics.COUNT_BITS) - 1
RESOURCES = 8

KIND_RE = 0
KIND_RESET = 1


class Accounts:
    """Sums and counts per resource, as the specification states them."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.sums = [0] * RESOURCES
        self.counts = [0] * RESOURCES

    def add(self, sinr, resource, occasion_end, beta_inv):
        if self.counts[resource] < COUNT_CAP:
            self.sums[resource] += numerics.exp_term(sinr, beta_inv)
            self.counts[resource] += 1
        if not occasion_end:
            return None
        total = self.sums[resource]
        count = self.counts[resource]
        self.sums[resource] = 0
        self.counts[resource] = 0
        db = numerics.occasion_db(total, count, beta_inv)
        return (count << 19) | (resource << 16) | (db & 0xFFFF)


def random_sinr(rng):
    kind = rng.random()
    if kind < 0.4:
        return rng.randint(0, 1 << 16)
    if kind < 0.7:
        return rng.randint(0, 1 << 20)
    if kind < 0.8:
        return rng.choice([0, 1, (1 << 26) - 1])
    return rng.getrandbits(26)


def random_beta(rng):
    kind = rng.random()
    if kind < 0.5:
        return 0x1000
    if kind < 0.6:
        return rng.choice([0, 1, 0xFFFF])
    return rng.randint(0x100, 0x8000)


def main():
    parser = argparse.ArgumentParser(description="Write the EESM test vectors.")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rbs", type=int, default=400)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    accounts = Accounts()
    events = []
    results = []

    def emit(kind, gap, sinr=0, tag=0):
        events.append((kind << 76) | (gap << 64) | (tag << 32) | sinr)

    def send_rb(resource, length, ends, beta_style=None, sinr_value=None, last_gap=None, kept=True):
        for number in range(length):
            last = number == length - 1
            beta = random_beta(rng) if beta_style is None else beta_style
            sinr = random_sinr(rng) if sinr_value is None else sinr_value
            occasion_end = ends and last
            tag = (int(last) << 20) | (beta << 4) | (int(occasion_end) << 3) | resource
            if last and last_gap is not None:
                gap = last_gap
            else:
                gap = 0 if rng.random() < 0.7 else rng.randint(1, 6)
            emit(KIND_RE, gap, sinr, tag)
            result = accounts.add(sinr, resource, occasion_end, beta)
            if result is not None and kept:
                results.append(result)

    def reset(gap):
        emit(KIND_RESET, gap)
        accounts.clear()

    # extremes: empty sum, 1/beta of zero, a lone RE
    send_rb(1, 12, True, sinr_value=(1 << 26) - 1)
    send_rb(2, 12, True, beta_style=0)
    send_rb(6, 12, False)
    send_rb(3, 1, True, beta_style=0x1000, sinr_value=0)
    send_rb(6, 12, False)
    send_rb(4, 12, True, beta_style=0xFFFF, sinr_value=1)

    # interleaved occasions of several resources
    for _ in range(arguments.rbs):
        resource = rng.randrange(RESOURCES)
        send_rb(resource, rng.choice([12, 12, 13, 24, 50, 96]), rng.random() < 0.3)
        if rng.random() < 0.05:
            send_rb(resource, 96, False)
            send_rb(resource, 1, True)

    # Occasion ends 4, 8 and 12 cycles apart, the second closing a short
    # RB of the same or another resource. The next end follows at least
    # 34 cycles later.
    for spacing in (4, 8, 12):
        for _ in range(40):
            first = rng.randrange(RESOURCES)
            second = first if rng.random() < 0.3 else rng.randrange(RESOURCES)
            if rng.random() < 0.5:
                send_rb(second, rng.choice([12, 24]), False)
            send_rb(first, rng.choice([1, 2, 12, 24, 96]), True, last_gap=spacing - 4)
            send_rb(second, 1, True, last_gap=30)

    # reset in the middle of occasions, then full occasions
    for resource in range(RESOURCES):
        send_rb(resource, 12, False)
    reset(40)
    for resource in range(RESOURCES):
        send_rb(resource, 12, True)

    # Reset with two occasion ends 4 cycles apart in the unit, while both
    # are in the term pipeline, while one converts and one waits, and after
    # the first result. Every result is at least 8 cycles from the reset.
    for reset_gap, first_kept in ((0, False), (14, False), (25, True)):
        send_rb(2, 12, False)
        send_rb(2, 12, True, last_gap=0, kept=first_kept)
        send_rb(6, 1, True, last_gap=0, kept=False)
        reset(reset_gap)
        send_rb(2, 12, True, last_gap=0)
        send_rb(6, 1, True, last_gap=30)

    # count cap: one occasion of more than 8191 REs
    for _ in range(85):
        send_rb(5, 96, False)
    send_rb(5, 96, True)
    send_rb(5, 12, True)

    os.makedirs(arguments.output_dir, exist_ok=True)
    with open(os.path.join(arguments.output_dir, "events.hex"), "w") as handle:
        handle.writelines("%020x\n" % value for value in events)
    with open(os.path.join(arguments.output_dir, "results.hex"), "w") as handle:
        handle.writelines("%08x\n" % value for value in results)
    with open(os.path.join(arguments.output_dir, "sizes.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(events), len(results)))
    print("events", len(events), "results", len(results))


if __name__ == "__main__":
    main()
