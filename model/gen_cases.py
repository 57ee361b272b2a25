#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py  Writes the top-level testbench vectors
# ------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rlm_model
import rlm_numerics as numerics

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Channel and interference
# ------------------------------------------------------------------


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, int(round(value))))


def complex_gauss(rng):
    return complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) / math.sqrt(2.0)


class Link:
    """Noise, one optional interferer and a desired channel for one resource.

    noise_rms is per I or Q component in residual LSB, inr_db the interferer
    to noise ratio (None for white noise), sinr_db the range of the post-IRC
    SINR of the REs."""

    def __init__(self, rng, noise_rms, inr_db, sinr_db):
        self.rng = rng
        self.noise_rms = noise_rms
        self.noise_power = 2.0 * noise_rms * noise_rms
        self.sinr_db = sinr_db
        if inr_db is None:
            self.interferer = [0j] * 4
            self.interferer_power = 0.0
        else:
            self.interferer = [cmath.exp(2j * math.pi * rng.random()) for _ in range(4)]
            self.interferer_power = self.noise_power * 10.0 ** (inr_db / 10.0)
        self.direction = [complex_gauss(rng) for _ in range(4)]

        # Choose beta so that exp(-SINR/beta) stays above the Q1.16 floor
        # 6 dB over the range, because a slot smoothed up from zero
        # overestimates the SINR at first.
        beta = max(1.0, 10.0 ** ((sinr_db[1] + 6.0) / 10.0) / 8.0)
        self.beta_inv = int(round(4096.0 / beta))

    def gain(self, vector):
        """v^H R^-1 v of the noise plus interference covariance."""
        norm = sum(abs(value) ** 2 for value in vector)
        overlap = abs(sum(g.conjugate() * v for g, v in zip(self.interferer, vector))) ** 2
        spread = sum(abs(g) ** 2 for g in self.interferer)
        power = self.interferer_power
        return (norm - power * overlap / (self.noise_power + power * spread)) / self.noise_power

    def rb(self, count):
        """count REs of (estimate, residual)."""
        rng = self.rng
        for antenna in range(4):
            self.direction[antenna] = 0.8 * self.direction[antenna] + 0.6 * complex_gauss(rng)
        target = 10.0 ** (rng.uniform(*self.sinr_db) / 10.0)
        amplitude = math.sqrt(target / self.gain(self.direction))
        delay = rng.uniform(-0.02, 0.02)
        res = []
        for number in range(count):
            rotation = cmath.exp(2j * math.pi * delay * number)
            estimate = []
            residual = []
            interference = complex_gauss(rng) * math.sqrt(self.interferer_power)
            for antenna in range(4):
                channel = amplitude * self.direction[antenna] * rotation
                estimate.append((saturate(channel.real, 12), saturate(channel.imag, 12)))
                noise = complex(rng.gauss(0.0, self.noise_rms), rng.gauss(0.0, self.noise_rms))
                noise += interference * self.interferer[antenna]
                residual.append((saturate(noise.real, 10), saturate(noise.imag, 10)))
            res.append((estimate, residual))
        return res


# ------------------------------------------------------------------
# Beat stream
# ------------------------------------------------------------------


class Stream:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.beats = []

    def config(self, resource, shift, loading, beta_inv, idle=0, spare=False):
        tuser, tdata = rlm_model.pack_config(resource, shift, loading, beta_inv, spare)
        self.beats.append((idle, tuser, tdata))

    def res(self, resource, index, res, close=True, last_rb=False, idle=0, gaps=None,
            flags=None):
        """One RB given as (estimate, residual) REs.  gaps maps RE number to
        idle cycles, flags maps RE number to extra (last_re, last_rb, resource,
        index, spare_user, spare_index) overrides."""
        for number, (estimate, residual) in enumerate(res):
            last = close and number == len(res) - 1
            fields = {"last_re": last, "last_rb": last and last_rb,
                      "resource": resource, "index": index,
                      "spare_user": 0, "spare_index": 0}
            if flags and number in flags:
                fields.update(flags[number])
            tuser, tdata = rlm_model.pack_re(fields["resource"], fields["index"], estimate,
                                             residual, fields["last_re"], fields["last_rb"],
                                             fields["spare_user"], fields["spare_index"])
            wait = idle if number == 0 else 0
            if gaps and number in gaps:
                wait = gaps[number]
            self.beats.append((wait, tuser, tdata))

    def rb(self, link, resource, index, count, **options):
        self.res(resource, index, link.rb(count), **options)

    def occasion(self, link, resource, indices, count, **options):
        for number, index in enumerate(indices):
            self.rb(link, resource, index, count, last_rb=number == len(indices) - 1, **options)


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# (resource, noise RMS, INR dB or None, SINR range dB, k, loading)
WORKLOAD_LINKS = [
    (0, 4.0, None, (-10.0, 5.0), 2, 2),
    (2, 12.0, 15.0, (0.0, 15.0), 1, 8),
    (5, 30.0, 6.0, (10.0, 25.0), 1, 16),
    (7, 60.0, 3.0, (12.0, 27.0), 2, 64),
]


def setup_links(stream, table):
    links = {}
    for resource, noise, inr, sinr, shift, loading in table:
        links[resource] = Link(stream.rng, noise, inr, sinr)
        stream.config(resource, shift, loading, links[resource].beta_inv)
    return links


def sustained(seed, count, rbs_per_occasion, rounds):
    stream = Stream(seed)
    links = setup_links(stream, WORKLOAD_LINKS)
    for _ in range(rounds):
        for number in range(rbs_per_occasion):
            for resource, link in links.items():
                index = (resource * 7 + number) & 0x3F
                stream.rb(link, resource, index, count, last_rb=number == rbs_per_occasion - 1)
    return stream


def case_workload():
    return sustained(101, 48, 3, 4)


def case_workload12():
    return sustained(102, 12, 5, 8)


def case_falling():
    stream = Stream(103)
    links = setup_links(stream, WORKLOAD_LINKS)

    # 96 then 12
    stream.rb(links[0], 0, 1, 96)
    for number in range(8):
        stream.rb(links[2], 2, 10 + number, 12, last_rb=number == 7)
    stream.rb(links[0], 0, 2, 12, last_rb=True)

    # 17 then 12
    for round_number in range(3):
        stream.rb(links[5], 5, 20, 17)
        for number in range(4):
            stream.rb(links[7], 7, 30 + number, 12, last_rb=number == 3)
        stream.rb(links[5], 5, 21, 12, last_rb=True)

    # interleaved 24 and 12
    for number in range(10):
        stream.rb(links[0], 0, 40 + number % 3, 24, last_rb=number % 5 == 4)
        stream.rb(links[2], 2, 50 + number % 2, 12, last_rb=number % 5 == 4)

    # 96 then 12 on the same slot, then 48 then 13
    stream.rb(links[5], 5, 60, 96)
    stream.rb(links[5], 5, 60, 12, last_rb=True)
    stream.rb(links[7], 7, 61, 48)
    for number in range(3):
        stream.rb(links[7], 7, 62, 13, last_rb=number == 2)

    # RBs shorter than 12 REs, 10 then 6
    for number in range(6):
        stream.rb(links[2], 2, 70 + number, 10, last_rb=number == 5)
        stream.rb(links[0], 0, 80 + number, 6, last_rb=number == 5)
    return stream


def case_mixed():
    """Two resources at a time alternate long and short RBs, so every
    second RB falls in length. The bench measures the throughput over it."""
    stream = Stream(111)
    links = setup_links(stream, WORKLOAD_LINKS)

    # 96 and 12, occasions of 2 RBs
    for number in range(8):
        stream.rb(links[0], 0, number % 4, 96, last_rb=number % 2 == 1)
        stream.rb(links[2], 2, 10 + number % 4, 12, last_rb=number % 2 == 1)

    # 24 and 12, occasions of 4 RBs
    for number in range(16):
        stream.rb(links[5], 5, 20 + number % 4, 24, last_rb=number % 4 == 3)
        stream.rb(links[7], 7, 30 + number % 4, 12, last_rb=number % 4 == 3)
    return stream


def overlong(gap):
    """gap: idle cycles before the first RE after every forced close."""
    stream = Stream(104)
    links = setup_links(stream, WORKLOAD_LINKS)
    gaps = {96: gap}

    # 97 REs, one RB occasion, twice on one slot
    stream.rb(links[2], 2, 7, 97, last_rb=True, gaps=gaps)
    stream.rb(links[2], 2, 7, 12, last_rb=True)
    stream.rb(links[2], 2, 7, 97, last_rb=True, gaps={96: min(254, gap * 2)})

    # 100 REs, occasion flag on RE 96 without the last RE flag
    stream.rb(links[5], 5, 63, 100, last_rb=True, gaps=gaps,
              flags={95: {"last_rb": True}})

    # configuration between the forced close and the remainder
    res = links[7].rb(99)
    stream.res(7, 63, res[:96], close=False)
    stream.config(7, 0, 300, links[7].beta_inv // 2)
    stream.res(7, 63, res[96:], last_rb=True, idle=gap)

    # 192 REs closed by the flag on its last RE
    stream.rb(links[0], 0, 0, 192, last_rb=True, gaps=gaps)

    # exactly 96 REs, then a one RE RB
    stream.rb(links[7], 7, 33, 96)
    stream.rb(links[7], 7, 33, 1, last_rb=True)

    # 97 REs in the middle of an occasion of another resource
    stream.rb(links[0], 0, 3, 24)
    stream.rb(links[5], 5, 9, 97, last_rb=True, gaps=gaps)
    stream.rb(links[0], 0, 4, 24, last_rb=True)
    return stream


def case_overlong():
    return overlong(0)


def case_overlong_gap():
    return overlong(120)


# (resource, noise RMS, INR dB or None, SINR range dB, k, loading)
OVERLONG_LINKS = [(resource, 4.0 + 7 * resource, None if resource & 1 else 9.0,
                   (0.0, 15.0), 1 + resource % 3, 4) for resource in range(8)]


def overlong_random(seed, lengths):
    """RBs of the given lengths on random resources and slots, each ending
    an occasion at random, with no idle cycles."""
    stream = Stream(seed)
    links = setup_links(stream, OVERLONG_LINKS)
    rng = stream.rng
    for count in lengths(rng):
        resource = rng.randrange(8)
        stream.rb(links[resource], resource, rng.randrange(64), count,
                  last_rb=rng.random() < 0.5)
    return stream


def case_overlong_rate():
    return overlong_random(114, lambda rng: [rng.randint(97, 107) for _ in range(90)])


def case_overlong_short():
    return overlong_random(115, lambda rng: ([97] + [12] * 12) * 10)


# (resource, noise RMS, INR dB or None, SINR range dB, k, loading). The
# loading is the noise power, so that the 1-RE RBs give exp terms above 0.
PAIR_LINKS = [(resource, noise, 9.0 if resource & 1 else None, (0.0, 12.0), 2, 2 * noise * noise)
              for resource, noise in enumerate(range(6, 38, 4))]


def case_occasion_pairs():
    """Behind the 96-RE RB the factors of the short RBs fill the bank. Once
    it is dispatched at C = 4, a 10-RE RB and its 1-RE RB end their
    occasions 4 cycles apart, one pair every 44 cycles, so the second end
    of every pair waits in the single waiting register of the EESM."""
    stream = Stream(116)
    links = setup_links(stream, PAIR_LINKS)
    number = 0
    for _ in range(3):
        for count in [96] + [10, 1] * 10:
            resource = number % 8
            stream.rb(links[resource], resource, {96: 0, 10: 1, 1: 2}[count], count,
                      last_rb=True)
            number += 1
    return stream


def case_bank():
    stream = Stream(105)
    table = [(resource, 4.0 + 5 * resource, 6.0, (0.0, 15.0), 1 + resource % 3, 4)
             for resource in range(8)]
    links = setup_links(stream, table)

    # queued RBs of resources r and r^1 behind a long RB
    for pair in ((0, 1), (4, 5), (2, 3)):
        stream.rb(links[pair[0] ^ 2], pair[0] ^ 2, 5, 96, last_rb=True)
        for number in range(6):
            resource = pair[number & 1]
            stream.rb(links[resource], resource, 5, 12, last_rb=True)

    # single RB occasion repeated on one slot
    for _ in range(10):
        stream.rb(links[1], 1, 5, 12, last_rb=True)
    for _ in range(6):
        stream.rb(links[6], 6, 44, 24, last_rb=True)

    # same address in both pairs
    for number in range(8):
        resource = 3 if number & 1 else 7
        stream.rb(links[resource], resource, 17, 12, last_rb=True)
    return stream


def case_buffer_fill():
    """After the RBs of 5 and 8 REs the engine waits out the 38-cycle
    spacing of factor copies. Each round of 120 REs then takes longer to
    dispatch than to accept, and the RE buffer fills. Every resource keeps
    its reset configuration."""
    stream = Stream(113)
    links = [Link(stream.rng, 6.0 + 5 * resource, 6.0 if resource & 1 else None, (-10.0, 2.0))
             for resource in range(8)]
    for number in range(80):
        resource = number % 8
        stream.rb(links[resource], resource, 1, (5, 8, 51, 56)[number % 4], last_rb=True)
    return stream


# (resource, noise RMS, INR dB or None, SINR range dB, k, loading)
BEHIND_LINKS = [
    (0, 4.0, None, (-10.0, 5.0), 2, 2),
    (1, 10.0, 9.0, (0.0, 15.0), 1, 8),
    (2, 20.0, 6.0, (5.0, 20.0), 2, 32),
    (3, 8.0, None, (-5.0, 10.0), 1, 4),
]

# (k, loading, new k, new loading, beats between the close and the change,
# resource of the RB that follows)
BEHIND_VARIANTS = [
    (1, 8, 4, 200, 0, 1),
    (3, 300, 0, 2, 1, 1),
    (2, 40, 15, 4000, 2, 2),
    (4, 1000, 1, 16, 0, 3),
    (0, 64, 9, 600, 2, 1),
]


def case_config_behind():
    """RB X of resource 1 closes while the unit still works on the
    remainder of a 97-RE RB, so its fields wait in the hold register while
    a configuration beat of resource 1 behind it changes the table. X keeps
    the k and loading of its close, and the later RBs of resource 1 take
    the new ones."""
    stream = Stream(117)
    links = setup_links(stream, BEHIND_LINKS)
    link = links[1]
    for number, variant in enumerate(BEHIND_VARIANTS):
        shift, loading, new_shift, new_loading, between, follower = variant
        index = 10 + number

        # old values and history on X's slot
        stream.config(1, shift, loading, link.beta_inv)
        stream.rb(link, 1, index, 24, last_rb=True)

        # overlong RB, then X
        stream.rb(links[0], 0, number, 97, last_rb=True)
        stream.rb(link, 1, index, 12, last_rb=True)

        # change of resource 1 behind the close
        res = links[follower].rb(12)
        stream.res(follower, index, res[:between], close=False)
        stream.config(1, new_shift, new_loading, link.beta_inv)
        stream.res(follower, index, res[between:], last_rb=True)

        # later RBs of resource 1 and others
        stream.rb(link, 1, index, 12, last_rb=True)
        stream.rb(links[2], 2, 40 + number, 12, last_rb=True)
        stream.rb(link, 1, 20 + number, 24)
        stream.rb(links[3], 3, 50 + number, 12, last_rb=True)
        stream.rb(link, 1, 20 + number, 12, last_rb=True)
    return stream


def case_config():
    stream = Stream(106)
    links = setup_links(stream, WORKLOAD_LINKS)
    link = links[2]

    # k, loading and 1/beta change inside an RB
    res = link.rb(24)
    stream.res(2, 11, res[:8], close=False)
    stream.config(2, 6, 200, link.beta_inv * 2)
    stream.res(2, 11, res[8:23], close=False)
    stream.config(2, 0, 3, link.beta_inv // 3, spare=True)
    stream.res(2, 11, res[23:], last_rb=False)
    stream.config(2, 9, 1000, link.beta_inv)
    stream.rb(link, 2, 12, 12, last_rb=True)

    # another resource changes inside an RB
    res = links[5].rb(36)
    stream.res(5, 3, res[:20], close=False)
    stream.config(7, 15, 0, 0xFFFF)
    stream.config(1, 5, 300, 0x0300)
    stream.config(5, 2, 16, links[5].beta_inv // 2, idle=3)
    stream.res(5, 3, res[20:], last_rb=True)

    # 1/beta changes between the RBs of an occasion
    for number in range(4):
        stream.config(0, 2, 2, 0x1000 >> number)
        stream.rb(links[0], 0, 20 + number, 12, last_rb=number == 3)

    # interleaved occasions with changes
    for number in range(12):
        resource = (0, 5, 7)[number % 3]
        if number in (4, 8):
            beta_inv = links[resource].beta_inv * (number + 4) // 8
            stream.config(resource, number // 2, 8 * number, beta_inv, idle=number)
        stream.rb(links[resource], resource, 30 + number % 4, 12 + 12 * (number % 2),
                  last_rb=number >= 9, idle=number % 4)

    # configuration beat on the closing cycle boundary
    res = links[7].rb(12)
    stream.res(7, 40, res[:11], close=False)
    stream.config(7, 1, 4, links[7].beta_inv)
    stream.res(7, 40, res[11:], last_rb=True)
    stream.config(7, 12, 9000, links[7].beta_inv * 3)
    stream.rb(links[7], 7, 40, 12, last_rb=True)
    return stream


def case_unconfigured():
    stream = Stream(107)
    links = {resource: Link(stream.rng, 6.0 + 5 * resource, 12.0 if resource & 1 else None,
                            (-8.0, 6.0)) for resource in range(8)}

    # reset values, zero residuals meet loading 1 at the pivot clamp
    for resource in range(8):
        stream.rb(links[resource], resource, resource * 8, 12, last_rb=resource & 1 == 0)
    zero = [([(40, -20), (10, 5), (-7, 30), (0, 0)], [(0, 0)] * 4)] * 12
    stream.res(4, 9, zero, last_rb=True)
    for resource in range(1, 8, 2):
        stream.rb(links[resource], resource, resource * 8, 12, last_rb=True)

    # one resource configured, the others keep reset values
    stream.config(3, 4, 40, 0x0800)
    for number in range(3):
        for resource in (3, 4):
            stream.rb(links[resource], resource, 24 + number, 12, last_rb=number == 2)
    return stream


def case_extremes():
    stream = Stream(108)
    rng = stream.rng
    quiet = Link(rng, 4.0, None, (-5.0, 5.0))

    def fixed(estimate, residual, count):
        return [(estimate, residual)] * count

    full_estimate = [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]
    small_estimate = [(3, -1), (0, 2), (-1, -1), (1, 0)]

    # zero residuals, zero loading, k = 0: every pivot at the clamp
    stream.config(0, 0, 0, 0x1000)
    stream.res(0, 0, fixed(small_estimate, [(0, 0)] * 4, 12), last_rb=True)
    stream.res(0, 1, fixed([(0, 0)] * 4, [(0, 0)] * 4, 12), last_rb=True)
    stream.res(0, 2, fixed(full_estimate, [(0, 0)] * 4, 12), last_rb=True)

    # full-scale residuals saturate the stored covariance
    stream.config(1, 0, 0xFFFF, 0xFFFF)
    stream.res(1, 63, fixed(full_estimate, [(-512, -512)] * 4, 96), last_rb=True)
    stream.config(1, 15, 0, 0x1000)
    rotated = [(-512, -512), (-512, 511), (511, 511), (511, -512)]
    stream.res(1, 63, fixed(full_estimate, rotated, 48), last_rb=True)
    stream.res(1, 62, fixed(full_estimate, rotated, 1), last_rb=True)

    # rank one residuals with zero loading
    stream.config(2, 0, 0, 0x1000)
    stream.res(2, 5, fixed(small_estimate, [(200, -100)] * 4, 12), last_rb=True)
    stream.res(2, 6, fixed(full_estimate, [(1, 0), (1, 0), (0, 1), (0, 1)], 12), last_rb=True)

    # k = 15 keeps the slot near its old value, k = 0 replaces it
    stream.config(3, 15, 1, 0x1000)
    for count in (12, 96, 1):
        stream.rb(quiet, 3, 17, count, last_rb=True)
    stream.config(3, 0, 1, 0x1000)
    stream.rb(quiet, 3, 17, 12, last_rb=True)

    # 1/beta of 0 and full scale, and an occasion whose exp terms all vanish
    stream.config(4, 2, 4, 0)
    stream.rb(quiet, 4, 33, 12, last_rb=True)
    stream.config(4, 2, 4, 0xFFFF)
    stream.res(4, 33, fixed(full_estimate, [(1, -1)] * 4, 12), last_rb=True)
    stream.rb(quiet, 4, 34, 12, last_rb=True)
    stream.config(4, 2, 4, 0x1000)
    stream.rb(quiet, 4, 34, 12)
    stream.config(4, 2, 4, 0)
    stream.rb(quiet, 4, 35, 12, last_rb=True)

    # one RE RBs and occasions
    stream.config(5, 1, 8, 0x1000)
    stream.rb(quiet, 5, 0, 1, last_rb=True)
    for number in range(4):
        stream.rb(quiet, 5, number, 1, last_rb=number == 3)

    # flags and ignored bits: the occasion flag without the last RE flag,
    # another resource and index inside an RB, reserved TUSER and index bits
    flags = {3: {"last_rb": True}, 5: {"resource": 6, "index": 40},
             7: {"spare_user": 3, "spare_index": 0x3FF}, 11: {"spare_index": 0x155}}
    stream.rb(quiet, 5, 7, 12, flags=flags)
    stream.rb(quiet, 5, 8, 12, last_rb=True, flags={0: {"spare_user": 2}})
    stream.rb(quiet, 6, 40, 12, last_rb=True)

    # first and last history slot
    stream.config(7, 3, 2, 0x1000)
    for _ in range(2):
        stream.rb(quiet, 0, 0, 12, last_rb=True)
        stream.rb(quiet, 7, 63, 12, last_rb=True)

    # An occasion 9 REs over the 8191-RE cap. Its last 5 REs have SINR 0,
    # so a term added past the cap raises the result. The next occasion of
    # the same resource starts from a cleared count.
    stream.config(6, 2, 4, 0xC000)
    for number in range(85):
        stream.rb(quiet, 6, number % 64, 96)
    res = quiet.rb(40)
    res[35:] = [([(0, 0)] * 4, residual) for _, residual in res[35:]]
    stream.res(6, 21, res, last_rb=True)
    stream.config(6, 2, 4, 0x1000)
    stream.rb(quiet, 6, 22, 12, last_rb=True)

    # occasion ends crowded behind a long RB
    for resource in range(8):
        stream.config(resource, 1 + resource % 3, 8 + 4 * resource, quiet.beta_inv)

    # Each group starts after 254 idle cycles, so the engine is empty and
    # the short RBs pile up in the factor bank while the long RB is
    # dispatched. Their factors then leave the bank 4 to 12 cycles apart.
    for count in (16, 20, 24):
        stream.rb(quiet, 0, 50, count, last_rb=True, idle=254)
        for resource in (2, 5, 7):
            stream.rb(quiet, resource, 50, 1, last_rb=True)
        stream.rb(quiet, 0, 51, 12, last_rb=True)
    for count in (1, 2, 3):
        stream.rb(quiet, 0, 52, 96, last_rb=True, idle=254)
        for resource in range(1, 8):
            stream.rb(quiet, resource, 52, count, last_rb=True)
        stream.rb(quiet, 0, 53, 12, last_rb=True)
    return stream


def case_reset_pre():
    """Traffic ahead of a reset. Resource 3 is configured, ends one
    occasion and sums half of the next, then the beats of config follow.
    Its run resets after beat 138 (beat 65 of config), when a
    configuration beat of resource 1 waits in the input register and the
    terms of resource 3 have long been summed."""
    stream = Stream(112)
    link = Link(stream.rng, 10.0, 9.0, (0.0, 12.0))
    stream.config(3, 3, 40, link.beta_inv)
    for number in range(4):
        stream.rb(link, 3, 8 + number, 12, last_rb=number == 3)
    for number in range(2):
        stream.rb(link, 3, 8 + number, 12)
    stream.beats.extend(case_config().beats)
    return stream


def case_reset_post():
    stream = Stream(109)
    links = {resource: Link(stream.rng, noise, inr, sinr)
             for resource, noise, inr, sinr, _, _ in WORKLOAD_LINKS}
    fresh = Link(stream.rng, 8.0, 9.0, (-8.0, 2.0))

    # A fresh occasion of resource 3 at reset values. The traffic ahead
    # of the reset can leave resource 3 configured and half an occasion
    # summed, so any term, count or setting kept across the reset changes
    # the result.
    for number in range(4):
        stream.rb(fresh, 3, 8 + number % 2, 12, last_rb=number == 3)

    # slots and resources of the workload, before any configuration
    for number in range(3):
        for resource, link in links.items():
            stream.rb(link, resource, (resource * 7 + number) & 0x3F, 48,
                      last_rb=number == 2)

    # resource 1 at reset values, which a configuration beat of resource 1
    # left in the input register across the reset must not change
    stream.rb(links[0], 1, 9, 24)
    stream.rb(links[0], 1, 10, 24, last_rb=True)

    # configured afterwards
    for resource, _, _, _, shift, loading in WORKLOAD_LINKS:
        stream.config(resource, shift, loading, links[resource].beta_inv)
    for resource, link in links.items():
        stream.rb(link, resource, resource * 7, 24, last_rb=True)
    return stream


# ------------------------------------------------------------------
# Table entries and rounding ties
# ------------------------------------------------------------------


def flat_factor(residual, loading, count=12):
    """Inverse factor of an RB of count equal residuals at k = 0."""
    sums = numerics.accumulate([residual] * count)
    stored = numerics.smooth(numerics.mean(sums, count), [0] * numerics.ELEMENTS, 0)
    w, trace = numerics.factor(numerics.load(stored, loading))
    return w, trace


def flat_result(w, estimate, count, beta_inv):
    """dB result of an occasion of count equal REs whitened by w."""
    _, sinr = numerics.whiten(w, estimate)
    term = numerics.exp_term(sinr, beta_inv)
    return numerics.occasion_db(term * count, count, beta_inv)


def flat_sinr(w, estimate):
    return numerics.whiten(w, estimate)[1]


def shows(table, entry, evaluate):
    """True when a change of the entry's LSB changes evaluate()."""
    normal = evaluate()
    kept = table[entry]
    table[entry] = kept ^ 1
    try:
        return evaluate() != normal
    finally:
        table[entry] = kept


def random_estimate(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(4)]


def beta_for(sinr, x_q12):
    """1/beta that puts SINR/beta near x_q12 (Q8.12)."""
    return max(1, min(0xFFFF, (x_q12 << 14) // max(sinr, 1)))


def rsqrt_pivots(entry):
    """Even pivots of an rsqrt entry whose root moves with the slope LSB."""
    for position in range(17, 5, -1):
        if position & 1 == entry >> 5:
            continue
        for low in range(0, 1 << (position - 5), 2):
            pivot = (1 << position) | ((entry & 31) << (position - 5)) | low
            if shows(numerics.RSQRT_SLOPE, entry, lambda: numerics.rsqrt(pivot)):
                yield pivot


def table_rsqrt(stream, resource):
    """Rank one residuals on antennas 0 and 1, with the first pivot set by
    the loading, so that the root reaches the result through L10 too."""
    rng = stream.rng
    for entry in range(numerics.TABLE_SIZE):
        pivots = list(rsqrt_pivots(entry))
        rng.shuffle(pivots)
        for pivot in pivots:
            top = min(181, math.isqrt(pivot // 2))
            found = False
            for _ in range(40 if top >= 23 else 0):
                level = rng.randint(23, top)
                loading = pivot // 2 - level * level
                if loading > 0xFFFF:
                    continue
                residual = [(level, 0), (level, 0), (0, 0), (0, 0)]
                w, _ = flat_factor(residual, loading)
                estimate = random_estimate(rng, rng.choice((200, 600, 2047)))
                beta_inv = beta_for(flat_sinr(w, estimate), 2048)
                if shows(numerics.RSQRT_SLOPE, entry,
                         lambda: flat_result(flat_factor(residual, loading)[0], estimate, 12, beta_inv)):
                    stream.config(resource, 0, loading, beta_inv, idle=rng.randint(0, 40))
                    stream.res(resource, entry, [(estimate, residual)] * 12, last_rb=True)
                    found = True
                    break
            if found:
                break


def table_log(stream, resource):
    """Occasions of 65 to 128 REs with exp terms just below one. The count
    is exact in log entry e + 1 and the sum falls high in entry e, and a
    small -log of the mean term magnifies any error of the sum's log."""
    rng = stream.rng
    zero = [(0, 0)] * 4
    for entry in range(numerics.TABLE_SIZE):
        count = 65 + entry
        for _ in range(300):
            loading = rng.randint(64, 4096)
            w, _ = flat_factor(zero, loading)
            estimate = random_estimate(rng, rng.choice((100, 300, 1000)))
            beta_inv = beta_for(flat_sinr(w, estimate), rng.randint(2, 16))
            if shows(numerics.LOG2_SLOPE, entry, lambda: flat_result(w, estimate, count, beta_inv)):
                stream.config(resource, 0, loading, beta_inv, idle=rng.randint(0, 40))
                first = min(count, 64)
                stream.res(resource, entry, [(estimate, zero)] * first, last_rb=count == first)
                if count > first:
                    stream.res(resource, entry, [(estimate, zero)] * (count - first), last_rb=True)
                break


def table_ties(stream, resource):
    """L10 and L30 exactly half way between two values, which round half up
    must take upwards. The numerator times the root is an odd multiple of
    256, split between the two in several ways so that neither is a
    multiple of 256 alone."""
    rng = stream.rng
    made = 0
    while made < 12:
        root_zeros = made % 5
        first_zeros = rng.randint(0, 8 - root_zeros)
        other_zeros = 8 - root_zeros - first_zeros
        if max(first_zeros, other_zeros) > 5:
            continue
        levels = [rng.randrange(1, 120 >> zeros, 2) << zeros
                  for zeros in (first_zeros, other_zeros, 0, other_zeros)]
        levels[2] = 0
        residual = [(level, 0) for level in levels]
        loading = rng.randint(0, 20000)
        w, trace = flat_factor(residual, loading)
        root = trace["roots"][0]
        numerators = [level * levels[0] for level in (levels[1], levels[3])]
        if any((numerator * root) & 511 != 256 for numerator in numerators):
            continue
        estimate = [(2047, 0)] + random_estimate(rng, 400)[1:]
        beta_inv = beta_for(flat_sinr(w, estimate), 2048)
        stream.config(resource, 0, loading, beta_inv, idle=rng.randint(0, 40))
        stream.res(resource, 20 + made, [(estimate, residual)] * 12, last_rb=True)
        made += 1


def case_tables():
    stream = Stream(110)
    table_rsqrt(stream, 4)
    table_ties(stream, 6)
    table_log(stream, 2)

    # loaded diagonal above 2**16
    residual = [(2, 1), (1, -2), (2, 2), (-1, 1)]
    for number, beta_inv in enumerate((0x0100, 0x0040)):
        stream.config(5, 0, 0xFFFF, beta_inv)
        stream.res(5, number, [(random_estimate(stream.rng, 2047), residual)] * 12, last_rb=True)
    return stream


CASES = {
    "workload":       case_workload,
    "workload12":     case_workload12,
    "falling":        case_falling,
    "overlong":       case_overlong,
    "overlong_gap":   case_overlong_gap,
    "overlong_rate":  case_overlong_rate,
    "overlong_short": case_overlong_short,
    "bank":           case_bank,
    "buffer_fill":    case_buffer_fill,
    "occasion_pairs": case_occasion_pairs,
    "config":         case_config,
    "config_behind":  case_config_behind,
    "unconfigured":   case_unconfigured,
    "extremes":       case_extremes,
    "reset_pre":      case_reset_pre,
    "reset_post":     case_reset_post,
    "mixed":          case_mixed,
    "tables":         case_tables,
}

# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

# overlong_gap repeats overlong exactly. The flow-control cases test
# buffering, rate and the timing of fields only, and are left out to keep
# the unit files short.
UNIT_EXCLUDED = {"overlong_gap", "buffer_fill", "overlong_rate", "overlong_short",
                 "occasion_pairs", "config_behind"}


def build(name):
    stream = CASES[name]()
    model = rlm_model.Model()
    results = model.run([(tuser, tdata) for _, tuser, tdata in stream.beats])
    return stream.beats, results, model


def main():
    parser = argparse.ArgumentParser(description="Write the testbench stimulus and expected results.")
    parser.add_argument("--output-dir", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    traces = []
    events = []
    for name in arguments.names or CASES:
        beats, results, model = build(name)
        rlm_model.write_stim(os.path.join(arguments.output_dir, name + ".stim"), beats)
        rlm_model.write_exp(os.path.join(arguments.output_dir, name + ".exp"), results)
        res = sum(1 for _, tuser, _ in beats if not tuser & 1)
        idle = sum(wait for wait, _, _ in beats)
        print("%-14s %5d beats %5d REs %4d RBs %4d results %6d idle"
              % (name, len(beats), res, len(model.traces), len(results), idle))

        if name not in UNIT_EXCLUDED:
            traces.extend(model.traces)
            events.extend(model.eesm_events)

    if not arguments.names:
        counts = rlm_model.write_units(arguments.output_dir, traces, events)
        print("unit vectors: factor %d, slice %d, eesm %d inputs %d results" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
