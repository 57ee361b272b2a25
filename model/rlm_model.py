#!/usr/bin/env python3
# ------------------------------------------------------------------
# rlm_model.py  Transaction-level reference model of rlm_sinr
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rlm_numerics as numerics

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

RESOURCES          = 8
SLOTS              = 512
MAX_OCCASION_RES   = (1 << numerics.COUNT_BITS) - 1
RESET_SHIFT        = 0
RESET_LOADING      = 1
RESET_BETA_INV     = 0x1000

STIM_BITS          = 208
STIM_DIGITS        = STIM_BITS // 4
RESULT_DIGITS      = 8

TAG_OCCASION_END   = 1 << 3
TAG_BETA_SHIFT     = 4
TAG_RB_CLOSE       = 1 << 20

CONFIG_IGNORED     = ((1 << 192) - 1) ^ (0xFFFF_FFFF << 16) ^ 0xF

# ------------------------------------------------------------------
# Bit fields
# ------------------------------------------------------------------


def get_field(word, low, bits, signed=False):
    value = (word >> low) & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_fields(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for number, value in enumerate(values):
        word |= (value & mask) << (bits * number)
    return word


def unpack_fields(word, count, bits, signed=True):
    return [get_field(word, bits * number, bits, signed) for number in range(count)]


# ------------------------------------------------------------------
# Stream beats
# ------------------------------------------------------------------


def pack_re(resource, index, estimate, residual, last_re=False, last_rb=False,
            spare_user=0, spare_index=0):
    """Return (tuser, tdata) of an RE beat. spare_* fill ignored bits."""
    tuser = (int(last_re) << 1) | (int(last_rb) << 2) | ((resource & 7) << 3)
    tuser |= (spare_user & 3) << 6
    tdata = (index & 0x3F) | ((spare_index & 0x3FF) << 6)
    for antenna in range(numerics.ANTENNAS):
        base = 16 + 44 * antenna
        tdata |= (estimate[antenna][0] & 0xFFF) << base
        tdata |= (estimate[antenna][1] & 0xFFF) << (base + 12)
        tdata |= (residual[antenna][0] & 0x3FF) << (base + 24)
        tdata |= (residual[antenna][1] & 0x3FF) << (base + 34)
    return tuser, tdata


def pack_config(resource, shift, loading, beta_inv, spare=False):
    """Return (tuser, tdata) of a configuration beat. spare sets the ignored bits."""
    tuser = 1 | ((resource & 7) << 3)
    tdata = (shift & 0xF) | ((loading & 0xFFFF) << 16) | ((beta_inv & 0xFFFF) << 32)
    if spare:
        tuser |= 0xC6
        tdata |= CONFIG_IGNORED & int("5a" * 24, 16)
    return tuser, tdata


def unpack_re(tdata):
    estimate = []
    residual = []
    for antenna in range(numerics.ANTENNAS):
        base = 16 + 44 * antenna
        estimate.append((get_field(tdata, base, 12, True),
                         get_field(tdata, base + 12, 12, True)))
        residual.append((get_field(tdata, base + 24, 10, True),
                         get_field(tdata, base + 34, 10, True)))
    return estimate, residual


# ------------------------------------------------------------------
# Internal buses
# ------------------------------------------------------------------


def residual_bus(residual):
    return pack_fields([part for pair in residual for part in pair], 10)


def estimate_bus(estimate):
    return pack_fields([part for pair in estimate for part in pair], 12)


def sums_bus(sums):
    return pack_fields(sums, numerics.ACC_BITS)


def history_bus(history):
    return pack_fields(history, numerics.STORED_BITS)


def make_tag(resource, beta_inv, occasion_end, rb_close):
    tag = resource | (beta_inv << TAG_BETA_SHIFT)
    if occasion_end:
        tag |= TAG_OCCASION_END
    if rb_close:
        tag |= TAG_RB_CLOSE
    return tag


def result_word(db, resource, count):
    return ((count & MAX_OCCASION_RES) << 19) | (resource << 16) | (db & 0xFFFF)


# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------


class RbTrace:
    """Everything computed for one RB, for unit tests."""

    def __init__(self, resource, index, count, shift, loading):
        self.resource = resource
        self.index = index
        self.slot = (resource << 6) | index
        self.count = count
        self.shift = shift
        self.loading = loading
        self.sums = None
        self.history_before = None
        self.history_after = None
        self.loaded = None
        self.factor = None
        self.estimates = []
        self.tags = []
        self.sinr = []
        self.terms = []


class Eesm:
    """Per-resource exp sums, also used alone for the EESM unit vectors."""

    def __init__(self):
        self.sums = [0] * RESOURCES
        self.counts = [0] * RESOURCES

    def take(self, sinr, tag):
        resource = tag & 7
        beta_inv = (tag >> TAG_BETA_SHIFT) & 0xFFFF
        term = numerics.exp_term(sinr, beta_inv)
        if self.counts[resource] < MAX_OCCASION_RES:
            self.sums[resource] += term
            self.counts[resource] += 1
        if not tag & TAG_OCCASION_END:
            return term, None
        count = self.counts[resource]
        db = numerics.occasion_db(self.sums[resource], count, beta_inv)
        self.sums[resource] = 0
        self.counts[resource] = 0
        return term, result_word(db, resource, count)


class Model:

    def __init__(self):
        self.traces = []
        self.eesm_events = []
        self.results = []
        self.reset()

    def reset(self):
        """Synchronous reset: configuration, RB in flight, sums and history."""
        self.shift = [RESET_SHIFT] * RESOURCES
        self.loading = [RESET_LOADING] * RESOURCES
        self.beta_inv = [RESET_BETA_INV] * RESOURCES
        self.history = [[0] * numerics.ELEMENTS for _ in range(SLOTS)]
        self.eesm = Eesm()
        self.rb = None

    def run(self, beats):
        """beats: (tuser, tdata) in acceptance order.  Returns result words."""
        produced = []
        for tuser, tdata in beats:
            produced.extend(self.beat(tuser, tdata))
        return produced

    def beat(self, tuser, tdata):
        resource = (tuser >> 3) & 7

        # configuration beat
        if tuser & 1:
            self.shift[resource] = tdata & 0xF
            self.loading[resource] = (tdata >> 16) & 0xFFFF
            self.beta_inv[resource] = (tdata >> 32) & 0xFFFF
            return []

        # RE beat
        if self.rb is None:
            self.rb = {"resource": resource, "index": tdata & 0x3F,
                       "estimates": [], "residuals": [], "beta_inv": []}
        rb = self.rb
        estimate, residual = unpack_re(tdata)
        rb["estimates"].append(estimate)
        rb["residuals"].append(residual)
        rb["beta_inv"].append(self.beta_inv[rb["resource"]])

        last_re = bool(tuser & 2)
        if not last_re and len(rb["residuals"]) < numerics.MAX_RB_RES:
            return []
        self.rb = None
        occasion_end = last_re and bool(tuser & 4)
        return self._process(rb, occasion_end)

    def _process(self, rb, occasion_end):
        resource = rb["resource"]
        count = len(rb["residuals"])
        trace = RbTrace(resource, rb["index"], count,
                        self.shift[resource], self.loading[resource])

        # covariance, smoothing, history
        trace.sums = numerics.accumulate(rb["residuals"])
        means = numerics.mean(trace.sums, count)
        trace.history_before = list(self.history[trace.slot])
        trace.history_after = numerics.smooth(means, trace.history_before, trace.shift)
        self.history[trace.slot] = list(trace.history_after)

        # inverse factor
        trace.loaded = numerics.load(trace.history_after, trace.loading)
        w, _ = numerics.factor(trace.loaded)
        trace.factor = numerics.pack_factor(w)

        # whitening and EESM per RE
        produced = []
        for number, estimate in enumerate(rb["estimates"]):
            last = number == count - 1
            tag = make_tag(resource, rb["beta_inv"][number], last and occasion_end, last)
            _, sinr = numerics.whiten(w, estimate)
            term, result = self.eesm.take(sinr, tag)
            trace.estimates.append(estimate)
            trace.tags.append(tag)
            trace.sinr.append(sinr)
            trace.terms.append(term)
            self.eesm_events.append((sinr, tag))
            if result is not None:
                produced.append(result)
        self.traces.append(trace)
        self.results.extend(produced)
        return produced


def decode_result(word):
    db = get_field(word, 0, 16, True)
    return {"db": db / 16.0, "resource": (word >> 16) & 7, "count": word >> 19}


# ------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------


def write_stim(path, beats):
    """beats: (idle, tuser, tdata)."""
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (STIM_DIGITS, len(beats)))
        for idle, tuser, tdata in beats:
            assert 0 <= idle <= 254 and 0 <= tuser < 256 and 0 <= tdata < (1 << 192)
            word = (idle << 200) | (tuser << 192) | tdata
            handle.write("%0*x\n" % (STIM_DIGITS, word))


def read_stim(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    count = words[0]
    if count != len(words) - 1:
        raise ValueError("%s: header says %d beats, file has %d" % (path, count, len(words) - 1))
    return [(word >> 200, (word >> 192) & 0xFF, word & ((1 << 192) - 1)) for word in words[1:]]


def write_exp(path, results):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (RESULT_DIGITS, len(results)))
        for word in results:
            handle.write("%0*x\n" % (RESULT_DIGITS, word))


def read_exp(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if words[0] != len(words) - 1:
        raise ValueError("%s: header says %d results, file has %d" % (path, words[0], len(words) - 1))
    return words[1:]


def write_hex(path, bits, words):
    """One word per line with a count line first, for $readmemh."""
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            assert 0 <= word < (1 << bits)
            handle.write("%0*x\n" % (digits, word))


# ------------------------------------------------------------------
# Unit vectors
# ------------------------------------------------------------------

FACTOR_LINE_BITS   = 1280
SLICE_LINE_BITS    = 416
EESM_LINE_BITS     = 64


def factor_line(sums, count, history_before, shift, loading):
    history_after = numerics.smooth(numerics.mean(sums, count), history_before, shift)
    w, _ = numerics.factor(numerics.load(history_after, loading))
    word = numerics.pack_factor(w)
    word |= history_bus(history_after) << 288
    word |= history_bus(history_before) << 544
    word |= sums_bus(sums) << 800
    word |= count << 1248
    word |= shift << 1256
    word |= loading << 1260
    return word


def slice_line(factor_word, estimate):
    w = unpack_factor(factor_word)
    _, sinr = numerics.whiten(w, estimate)
    return sinr | (estimate_bus(estimate) << 32) | (factor_word << 128)


def unpack_factor(word):
    fields = unpack_fields(word, 16, numerics.FIXED_BITS)
    w = {}
    for antenna in range(numerics.ANTENNAS):
        w[(antenna, antenna)] = (fields[antenna], 0)
    for number, pair in enumerate(numerics.PAIRS):
        w[pair] = (fields[4 + 2 * number], fields[5 + 2 * number])
    return w


def eesm_lines(events):
    """events: (sinr, tag).  Header {inputs, results}, inputs, then results."""
    eesm = Eesm()
    inputs = []
    results = []
    for sinr, tag in events:
        inputs.append(sinr | (tag << 32))
        _, result = eesm.take(sinr, tag)
        if result is not None:
            results.append(result)
    return [(len(inputs) << 32) | len(results)] + inputs + results


def random_residuals(rng, count, amplitude):
    return [[(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
             for _ in range(numerics.ANTENNAS)] for _ in range(count)]


def factor_extremes(rng):
    """(sums, count, history_before, shift, loading) at the corners."""
    zero = [0] * numerics.ELEMENTS
    full = [[(-512, -512)] * 4]
    rotated = [[(-512, -512), (-512, 511), (511, 511), (511, -512)]]
    same = [[(300, -200)] * 4]
    cases = []

    # zero residuals and clamped pivots
    for shift in (0, 1, 15):
        for loading in (0, 1, 0xFFFF):
            cases.append((numerics.accumulate([[(0, 0)] * 4] * 12), 12, zero, shift, loading))

    # full scale, saturating stored values
    for count in (1, 12, 96):
        for residual in (full, rotated, same):
            for shift in (0, 15):
                for loading in (0, 0xFFFF):
                    cases.append((numerics.accumulate(residual * count), count, zero, shift, loading))

    # rank one and rank two with no loading
    for count in (1, 2, 12, 95, 96):
        cases.append((numerics.accumulate(same * count), count, zero, 0, 0))
        pair = [[(100, 50), (100, 50), (-30, 70), (-30, 70)]]
        cases.append((numerics.accumulate(pair * count), count, zero, 0, 0))

    # every smoothing shift on a fixed history
    history = [3000, 2500, 2000, 1500, 400, -300, 200, 100, -50, 20, 600, -100, 30, 10, -5, 40]
    for shift in range(16):
        residuals = random_residuals(rng, 24, 64)
        cases.append((numerics.accumulate(residuals), 24, history, shift, 8))

    # stored history saturated and not positive definite
    for shift in (0, 4, 15):
        for loading in (0, 1, 100):
            history = [32767] * 4 + [32767, 32767, -32768, 32767, 32767, -32768,
                                     -32768, -32768, 32767, 32767, -32768, 32767]
            cases.append((numerics.accumulate(random_residuals(rng, 12, 512)), 12, history, shift, loading))

    # random history, any count
    for _ in range(120):
        count = rng.choice([1, 2, 11, 12, 13, 24, 47, 48, 95, 96])
        amplitude = rng.choice([1, 4, 32, 128, 512])
        history = [rng.randint(0, 32767) for _ in range(4)]
        history += [rng.randint(-32768, 32767) for _ in range(12)]
        shift = rng.randint(0, 15)
        loading = rng.choice([0, 1, 2, rng.randint(0, 0xFFFF)])
        cases.append((numerics.accumulate(random_residuals(rng, count, amplitude)),
                      count, history, shift, loading))
    return cases


def slice_extremes(rng):
    """(factor word, estimate) at the corners."""
    high = (1 << 17) - 1
    low = -(1 << 17)
    identity = numerics.pack_factor({**{(a, a): (1 << 15, 0) for a in range(4)},
                                     **{pair: (0, 0) for pair in numerics.PAIRS}})
    all_high = pack_fields([high] * 16, 18)
    all_low = pack_fields([low] * 16, 18)
    mixed = pack_fields([high, low] * 8, 18)
    estimates = [
        [(0, 0)] * 4,
        [(2047, 2047)] * 4,
        [(-2048, -2048)] * 4,
        [(2047, -2048), (-2048, 2047), (2047, -2048), (-2048, 2047)],
        [(1, 0), (0, 1), (-1, 0), (0, -1)],
    ]
    cases = []
    for factor_word in (identity, all_high, all_low, mixed, 0):
        for estimate in estimates:
            cases.append((factor_word, estimate))
    for _ in range(200):
        factor_word = rng.getrandbits(288)
        estimate = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        cases.append((factor_word, estimate))
    return cases


def eesm_extremes(rng):
    """(sinr, tag) stream at the corners, including the RE count cap."""
    top = (1 << numerics.SINR_BITS) - 1
    events = []

    def occasion(resource, values, beta_inv, end=True):
        for number, (sinr, beta) in enumerate(zip(values, beta_inv)):
            last = number == len(values) - 1
            events.append((sinr, make_tag(resource, beta, last and end, last)))

    occasion(0, [0], [0x1000])
    occasion(1, [top], [0xFFFF])
    occasion(2, [top] * 12, [0x1000] * 12)
    occasion(3, [0] * 12, [0] * 12)
    occasion(4, [16384] * 12, [0x1000] * 11 + [0])
    occasion(5, [16384] * 12, [0] * 11 + [0xFFFF])
    occasion(6, [1] * 12, [0xFFFF] * 12)
    occasion(7, [rng.randint(0, top) for _ in range(48)], [rng.randint(0, 0xFFFF) for _ in range(48)])

    # interleaved resources, results in closing order
    for resource in (0, 3, 5):
        occasion(resource, [rng.randint(0, 1 << 20) for _ in range(12)], [0x1000] * 12, end=False)
    for resource in (5, 0, 3):
        occasion(resource, [rng.randint(0, 1 << 20) for _ in range(12)], [0x0800] * 12)

    # RE count cap: REs beyond 8191 are ignored, the last one still closes
    values = [rng.randint(0, 1 << 16) for _ in range(MAX_OCCASION_RES + 9)]
    values[-5:] = [0] * 5
    occasion(6, values, [0x1000] * len(values))
    occasion(6, [1 << 14] * MAX_OCCASION_RES, [0x1000] * MAX_OCCASION_RES)
    return events


def write_units(directory, traces, events, seed=7):
    rng = random.Random(seed)

    factor_words = [factor_line(*case) for case in factor_extremes(rng)]
    for trace in traces:
        factor_words.append(factor_line(trace.sums, trace.count, trace.history_before,
                                        trace.shift, trace.loading))
    write_hex(os.path.join(directory, "unit_factor.hex"), FACTOR_LINE_BITS, factor_words)

    slice_words = [slice_line(*case) for case in slice_extremes(rng)]
    for trace in traces:
        for estimate in trace.estimates[:4]:
            slice_words.append(slice_line(trace.factor, estimate))
    write_hex(os.path.join(directory, "unit_slice.hex"), SLICE_LINE_BITS, slice_words)

    eesm_words = eesm_lines(events + eesm_extremes(rng))
    path = os.path.join(directory, "unit_eesm.hex")
    digits = EESM_LINE_BITS // 4
    with open(path, "w") as handle:
        for word in eesm_words:
            handle.write("%0*x\n" % (digits, word))
    return len(factor_words), len(slice_words), eesm_words[0] >> 32, eesm_words[0] & 0xFFFFFFFF


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on stimulus files.")
    parser.add_argument("stim", nargs="+", help="NAME.stim files")
    parser.add_argument("--check", action="store_true", help="compare with NAME.exp")
    parser.add_argument("--units", metavar="DIR", help="write unit vectors from these runs")
    parser.add_argument("--verbose", action="store_true", help="print every result")
    arguments = parser.parse_args()

    failures = 0
    traces = []
    events = []
    for path in arguments.stim:
        model = Model()
        results = model.run([(tuser, tdata) for _, tuser, tdata in read_stim(path)])
        traces.extend(model.traces)
        events.extend(model.eesm_events)
        status = ""
        if arguments.check:
            expected = read_exp(os.path.splitext(path)[0] + ".exp")
            status = "match" if expected == results else "MISMATCH"
            failures += expected != results
        print("%-40s %5d RBs %5d results %s" % (path, len(model.traces), len(results), status))
        if arguments.verbose:
            for word in results:
                fields = decode_result(word)
                print("  %08x  resource %d  count %4d  %8.4f dB"
                      % (word, fields["resource"], fields["count"], fields["db"]))

    if arguments.units:
        counts = write_units(arguments.units, traces, events)
        print("unit vectors: factor %d, slice %d, eesm %d inputs %d results" % counts)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
