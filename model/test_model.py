#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py  Self-test of the reference model and vectors
# ------------------------------------------------------------------

import math
import os
import random
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gen_tables
import rlm_model
import rlm_numerics as numerics

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Float agreement for realistic inputs, checked where no stored element
# and no whitened component saturates
SMOOTH_TOLERANCE   = 0.55        # stored LSB, plus the RECIP error of the mean
LOCAL_TOLERANCE_DB = 0.4         # SINR from the model's own loaded matrix
SINR_TOLERANCE_DB  = 1.0         # SINR through a float smoothing history
SINR_FLOOR         = 0.1         # linear, -10 dB
DB_TOLERANCE       = 0.5         # effective SINR of an occasion
FLOAT_CASES        = ["workload", "workload12", "falling", "bank", "config", "overlong",
                      "overlong_rate", "overlong_short", "occasion_pairs", "config_behind"]

# ------------------------------------------------------------------
# Float reference
# ------------------------------------------------------------------


def float_run(beats):
    """Independent float evaluation of a beat list.

    Returns per-RB lists of (float SINR, 1/beta, saturated) and per-occasion
    float dB with a flag that marks occasions holding a saturated RE."""
    shift = [rlm_model.RESET_SHIFT] * 8
    loading = [rlm_model.RESET_LOADING] * 8
    beta_inv = [rlm_model.RESET_BETA_INV] * 8
    history = {}
    pending = {resource: [] for resource in range(8)}
    rb = None
    rbs = []
    occasions = []

    for tuser, tdata in beats:
        resource = (tuser >> 3) & 7
        if tuser & 1:
            shift[resource] = tdata & 0xF
            loading[resource] = (tdata >> 16) & 0xFFFF
            beta_inv[resource] = (tdata >> 32) & 0xFFFF
            continue

        if rb is None:
            rb = {"resource": resource, "index": tdata & 0x3F, "h": [], "r": [], "beta": []}
        estimate, residual = rlm_model.unpack_re(tdata)
        rb["h"].append([complex(*value) for value in estimate])
        rb["r"].append([complex(*value) for value in residual])
        rb["beta"].append(beta_inv[rb["resource"]])
        if not tuser & 2 and len(rb["h"]) < numerics.MAX_RB_RES:
            continue

        # covariance, smoothing, loading
        owner = rb["resource"]
        residuals = np.array(rb["r"])
        sample = residuals.T @ residuals.conj() / len(residuals)
        slot = (owner, rb["index"])
        smoothed = history.get(slot, np.zeros((4, 4), complex))
        smoothed = smoothed + (sample - smoothed) * 2.0 ** -shift[owner]
        history[slot] = smoothed
        stored_saturated = np.abs(smoothed).max() > 32000
        matrix = smoothed + loading[owner] * np.eye(4)
        inverse_root = np.linalg.inv(np.linalg.cholesky(matrix))

        # SINR per RE
        values = []
        for channel, beta in zip(rb["h"], rb["beta"]):
            channel = np.array(channel)
            white = inverse_root @ channel
            sinr = float(np.vdot(channel, np.linalg.solve(matrix, channel)).real)
            saturated = stored_saturated or np.abs(np.concatenate([white.real, white.imag])).max() > 15.9
            values.append((sinr, beta, saturated))
            pending[owner].append((sinr, beta, saturated))
        rbs.append(values)

        # occasion end
        if tuser & 6 == 6:
            terms = pending[owner]
            pending[owner] = []
            beta = 4096.0 / terms[-1][1]
            mean = sum(math.exp(-sinr * value / 4096.0) for sinr, value, _ in terms) / len(terms)
            saturated = any(flag for _, _, flag in terms) or mean < 2.0 ** -15
            level = 10.0 * math.log10(-beta * math.log(mean)) if 0.0 < mean < 1.0 else None
            occasions.append((level, saturated))
        rb = None
    return rbs, occasions


def hermitian(elements):
    matrix = np.zeros((4, 4), complex)
    for antenna in range(4):
        matrix[antenna, antenna] = elements[antenna]
    for number, (row, column) in enumerate(numerics.PAIRS):
        matrix[row, column] = complex(elements[4 + 2 * number], elements[5 + 2 * number])
        matrix[column, row] = matrix[row, column].conjugate()
    return matrix


def model_run(name):
    stream = gen_cases.CASES[name]()
    beats = [(tuser, tdata) for _, tuser, tdata in stream.beats]
    model = rlm_model.Model()
    results = model.run(beats)
    return beats, model, results


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------


def test_smoothing_step():
    checked = 0
    for name in FLOAT_CASES:
        _, model, _ = model_run(name)
        for trace in model.traces:
            if max(abs(value) for value in trace.history_after) >= 32767:
                continue
            recip_error = abs(numerics.RECIP[trace.count] * trace.count / 2.0 ** 17 - 1.0)
            for sums, old, new in zip(trace.sums, trace.history_before, trace.history_after):
                mean = sums / trace.count
                exact = old + (mean - old) * 2.0 ** -trace.shift
                assert abs(new - exact) <= SMOOTH_TOLERANCE + abs(mean) * recip_error, (name, trace.slot)
                checked += 1
    assert checked > 5000


def test_local_sinr():
    checked = 0
    for name in FLOAT_CASES:
        _, model, _ = model_run(name)
        for trace in model.traces:
            matrix = hermitian(trace.loaded)
            try:
                root = np.linalg.cholesky(matrix)
            except np.linalg.LinAlgError:
                continue
            for estimate, fixed in zip(trace.estimates, trace.sinr):
                channel = np.array([complex(*value) for value in estimate])
                white = np.linalg.solve(root, channel)
                sinr = float(np.vdot(white, white).real)
                if np.abs(np.concatenate([white.real, white.imag])).max() > 15.9 or sinr < SINR_FLOOR:
                    continue
                error = 10.0 * math.log10(max(fixed, 1) / 16384.0 / sinr)
                assert abs(error) <= LOCAL_TOLERANCE_DB, (name, trace.slot, fixed, sinr)
                checked += 1
    assert checked > 5000


def test_float_sinr():
    checked = 0
    for name in FLOAT_CASES:
        beats, model, _ = model_run(name)
        rbs, _ = float_run(beats)
        assert len(rbs) == len(model.traces), name
        for trace, values in zip(model.traces, rbs):
            for fixed, (sinr, _, saturated) in zip(trace.sinr, values):
                if saturated or sinr < SINR_FLOOR:
                    continue
                error = 10.0 * math.log10(max(fixed, 1) / 16384.0 / sinr)
                assert abs(error) <= SINR_TOLERANCE_DB, (name, trace.slot, fixed, sinr)
                checked += 1
    assert checked > 5000


def test_float_db():
    checked = 0
    for name in FLOAT_CASES:
        beats, _, results = model_run(name)
        _, occasions = float_run(beats)
        assert len(occasions) == len(results), name
        for word, (level, saturated) in zip(results, occasions):
            if saturated or level is None:
                continue
            fixed = rlm_model.decode_result(word)["db"]
            assert abs(fixed - level) <= DB_TOLERANCE, (name, hex(word), fixed, level)
            checked += 1
    assert checked > 100


def test_overlong_gap_same_results():
    plain = gen_cases.case_overlong().beats
    gap = gen_cases.case_overlong_gap().beats
    assert [beat[1:] for beat in plain] == [beat[1:] for beat in gap]
    assert any(beat[0] for beat in gap)
    plain_results = rlm_model.Model().run([beat[1:] for beat in plain])
    assert plain_results == rlm_model.read_exp(os.path.join(CASES, "overlong_gap.exp"))
    assert plain_results == rlm_model.read_exp(os.path.join(CASES, "overlong.exp"))


def test_overlong_split():
    _, model, _ = model_run("overlong")
    counts = [(trace.slot, trace.count) for trace in model.traces]
    assert ((2 << 6) | 7, 96) in counts and ((2 << 6) | 7, 1) in counts
    assert counts.count((0, 96)) == 2


def test_committed_vectors_current():
    for name in gen_cases.CASES:
        beats, results, _ = gen_cases.build(name)
        path = os.path.join(CASES, name)
        assert rlm_model.read_stim(path + ".stim") == beats, name
        assert rlm_model.read_exp(path + ".exp") == results, name


def test_committed_roms_current():
    for module, description, index_name, index_bits, outputs in gen_tables.ROMS:
        with open(os.path.join(ROOT, "rtl", module + ".sv")) as handle:
            committed = handle.read()
        assert committed == gen_tables.module_text(module, description, index_name,
                                                   index_bits, outputs), module


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_unit_factor_vectors():
    words = read_hex("unit_factor.hex")
    assert words[0] == len(words) - 1
    corners = {"k0": 0, "k15": 0, "no loading": 0, "clamped pivot": 0,
               "saturated stored": 0, "saturated l": 0, "saturated w": 0, "count 1": 0}
    for word in words[1:]:
        sums = rlm_model.unpack_fields(word >> 800, 16, numerics.ACC_BITS)
        count = (word >> 1248) & 0xFF
        shift = (word >> 1256) & 0xF
        loading = (word >> 1260) & 0xFFFF
        before = rlm_model.unpack_fields(word >> 544, 16, 16)
        after = rlm_model.unpack_fields(word >> 288, 16, 16)
        assert word >> 1276 == 0 and 1 <= count <= 96
        assert after == numerics.smooth(numerics.mean(sums, count), before, shift)
        w, trace = numerics.factor(numerics.load(after, loading))
        assert numerics.pack_factor(w) == word & ((1 << 288) - 1)
        corners["k0"] += shift == 0
        corners["k15"] += shift == 15
        corners["no loading"] += loading == 0
        corners["clamped pivot"] += numerics.PIVOT_MIN in trace["pivots"]
        corners["saturated stored"] += max(abs(value) for value in after) >= 32767
        corners["saturated l"] += any(abs(part) >= (1 << 17) - 1
                                      for value in trace["l"].values() for part in value)
        corners["saturated w"] += any(abs(part) >= (1 << 17) - 1
                                      for value in w.values() for part in value)
        corners["count 1"] += count == 1
    assert all(corners.values()), corners


def test_unit_slice_vectors():
    words = read_hex("unit_slice.hex")
    assert words[0] == len(words) - 1
    saturated = 0
    for word in words[1:]:
        parts = rlm_model.unpack_fields(word >> 32, 8, 12)
        estimate = list(zip(parts[0::2], parts[1::2]))
        components, sinr = numerics.whiten(rlm_model.unpack_factor(word >> 128), estimate)
        assert word & 0xFFFFFFFF == sinr
        saturated += max(abs(value) for value in components) >= 2047
    assert saturated > 0


def test_unit_eesm_vectors():
    words = read_hex("unit_eesm.hex")
    inputs = words[0] >> 32
    results = words[0] & 0xFFFFFFFF
    assert len(words) == 1 + inputs + results
    eesm = rlm_model.Eesm()
    produced = []
    for word in words[1:1 + inputs]:
        _, result = eesm.take(word & ((1 << 26) - 1), word >> 32)
        if result is not None:
            produced.append(result)
    expected = words[1 + inputs:]
    assert produced == expected
    levels = [word & 0xFFFF for word in expected]
    assert 0x7FFF in levels and 0x8000 in levels
    assert any(word >> 19 == rlm_model.MAX_OCCASION_RES for word in expected)


def test_beat_fields_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        estimate = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        residual = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)]
        tuser, tdata = rlm_model.pack_re(rng.randint(0, 7), rng.randint(0, 63), estimate,
                                         residual, True, True, 3, 0x3FF)
        assert rlm_model.unpack_re(tdata) == (estimate, residual)
        assert tuser & 1 == 0 and tdata < (1 << 192)


def test_stim_check_fails_on_bad_result():
    """The --check path of the model must report a corrupted result word."""
    beats, results, _ = gen_cases.build("unconfigured")
    with tempfile.TemporaryDirectory() as directory:
        stim = os.path.join(directory, "bad.stim")
        rlm_model.write_stim(stim, beats)
        rlm_model.write_exp(os.path.join(directory, "bad.exp"), results[:-1] + [results[-1] ^ 1])
        sys.argv = ["rlm_model.py", stim, "--check"]
        assert rlm_model.main() == 1
        rlm_model.write_exp(os.path.join(directory, "bad.exp"), results)
        assert rlm_model.main() == 0


def test_reset_clears_state():
    beats, _, results = model_run("reset_post")
    model = rlm_model.Model()
    model.run(model_run("workload")[0][:1000])
    model.reset()
    assert model.run(beats) == results


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
