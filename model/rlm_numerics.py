# ------------------------------------------------------------------
# rlm_numerics.py  Bit-exact arithmetic of the SINR estimator
# ------------------------------------------------------------------

import math

# ------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------


def round_shift(value, shift):
    """Round half up (towards +inf at a tie) while dividing by 2**shift."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def msb_index(value):
    return value.bit_length() - 1


# ------------------------------------------------------------------
# Widths and constants
# ------------------------------------------------------------------

ANTENNAS        = 4
ELEMENTS        = 16          # 4 diagonal, 6 complex off-diagonal
MAX_RB_RES      = 96
ACC_BITS        = 28
STORED_BITS     = 16
FIXED_BITS      = 18
RECIP_FRAC      = 17
MEAN_FRAC       = 4           # mean keeps 4 bits below the stored LSB (residual**2)
PIVOT_MIN       = 2           # 1.0 in the pivot's Q17.1 format
RSQRT_FRAC      = 17          # r is Q1.17 unsigned
FACTOR_L_FRAC   = 8           # Cholesky factor L is Q9.8 signed
FACTOR_W_FRAC   = 15          # inverse factor W is Q2.15 signed
WHITE_BITS      = 12          # whitened component, 2**-7 units
WHITE_SHIFT     = 8           # 2**-15 products to 2**-7 units
SINR_BITS       = 26          # sum of 8 squares, SINR in 2**-14 units
SINR_FRAC       = 14
BETA_FRAC       = 12          # 1/beta is Q4.12 unsigned
X_BITS          = 20          # x = SINR/beta, Q8.12, clamped
LOG2E_Q16       = round(math.log2(math.e) * 65536)        # 94548
LN2_Q16         = round(math.log(2.0) * 65536)            # 45426
TEN_LOG2_Q16    = round(10.0 * math.log10(2.0) * 65536)   # 197283
EXP_BITS        = 17          # exp term, Q1.16 unsigned (1.0 = 65536)
COUNT_BITS      = 13
SUM_BITS        = 30
DB_BITS         = 16          # Q11.4 signed
TABLE_SIZE      = 64

# Off-diagonal pairs (row, column) in element order; elements 4..15 are
# (real, imaginary) of each pair in turn.
PAIRS = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------


def recip_table():
    """RECIP[n] = round(2**17 / n) for n = 1..96 (index 0 unused, 0)."""
    table = [0]
    for count in range(1, MAX_RB_RES + 1):
        table.append(((1 << (RECIP_FRAC + 1)) + count) // (2 * count))
    return table


def _interpolated(function, start, step):
    """64 (base, slope) pairs at 2**-17 or 2**-16 scale, set by the caller."""
    bases = []
    slopes = []
    for index in range(TABLE_SIZE):
        here = function(start + index * step)
        there = function(start + (index + 1) * step)
        bases.append(here)
        slopes.append(there - here)
    return bases, slopes


def rsqrt_table():
    """Index {odd, m[4:0]}: even half g(x) = 1/sqrt(x), odd half sqrt(2/x),
    for mantissa x = 1 + i/32 in [1, 2).  Values are Q1.17."""
    def even(x):
        return int(math.floor(65536.0 * 2.0 / math.sqrt(x) + 0.5))

    def odd(x):
        return int(math.floor(65536.0 * 2.0 * math.sqrt(2.0 / x) + 0.5))

    bases = []
    slopes = []
    for half in (even, odd):
        for index in range(32):
            here = half(1.0 + index / 32.0)
            there = half(1.0 + (index + 1) / 32.0)
            bases.append(here)
            slopes.append(there - here)
    return bases, slopes


def exp2_table():
    """2**-f for f = i/64, Q1.16; slope to the next point."""
    def point(f):
        return int(math.floor(65536.0 * 2.0 ** (-f) + 0.5))
    return _interpolated(point, 0.0, 1.0 / 64.0)


def log2_table():
    """log2(1 + f) for f = i/64, Q0.16; slope to the next point."""
    def point(f):
        return int(math.floor(65536.0 * math.log2(1.0 + f) + 0.5))
    return _interpolated(point, 0.0, 1.0 / 64.0)


RECIP = recip_table()
RSQRT_BASE, RSQRT_SLOPE = rsqrt_table()
EXP2_BASE, EXP2_SLOPE = exp2_table()
LOG2_BASE, LOG2_SLOPE = log2_table()

# ------------------------------------------------------------------
# Table functions
# ------------------------------------------------------------------


def rsqrt(pivot):
    """pivot: Q17.1 unsigned, 2 <= pivot < 2**18.  Returns Q1.17 unsigned."""
    assert PIVOT_MIN <= pivot < (1 << FIXED_BITS)
    position = msb_index(pivot)                    # 1..17
    fraction = ((pivot << 12) >> position) & 0xFFF
    odd = 0 if position & 1 else 1
    index = (odd << 5) | (fraction >> 7)
    weight = fraction & 0x7F
    value = RSQRT_BASE[index] + round_shift(RSQRT_SLOPE[index] * weight, 7)
    shift = (position - 1) >> 1 if position & 1 else position >> 1
    return round_shift(value, shift)


def exp2_negative(u_q12):
    """2**-(u_q12 / 4096) as Q1.16 unsigned, 0 when the integer part >= 17."""
    whole = u_q12 >> 12
    fraction = u_q12 & 0xFFF
    if whole >= 17:
        return 0
    index = fraction >> 6
    weight = fraction & 0x3F
    value = EXP2_BASE[index] + round_shift(EXP2_SLOPE[index] * weight, 6)
    return round_shift(value, whole)


def log2_q16(value):
    """log2(value) as Q.16 for an unsigned integer value >= 1."""
    assert value >= 1
    position = msb_index(value)
    fraction = ((value << 12) >> position) & 0xFFF
    index = fraction >> 6
    weight = fraction & 0x3F
    mantissa = LOG2_BASE[index] + round_shift(LOG2_SLOPE[index] * weight, 6)
    return (position << 16) + mantissa


# ------------------------------------------------------------------
# Covariance
# ------------------------------------------------------------------


def re_products(residual):
    """residual: 4 complex (I, Q) pairs of 10-bit signed.  16 exact terms."""
    terms = []
    for antenna in range(ANTENNAS):
        real, imag = residual[antenna]
        terms.append(real * real + imag * imag)
    for row, column in PAIRS:
        real_r, imag_r = residual[row]
        real_c, imag_c = residual[column]
        terms.append(real_r * real_c + imag_r * imag_c)
        terms.append(imag_r * real_c - real_r * imag_c)
    return terms


def accumulate(residuals):
    sums = [0] * ELEMENTS
    for residual in residuals:
        for element, term in enumerate(re_products(residual)):
            sums[element] += term
    for value in sums:
        assert -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1))
    return sums


# ------------------------------------------------------------------
# Mean, smoothing, loading
# ------------------------------------------------------------------


def mean(sums, count):
    """Mean with 4 bits below the stored LSB: round(sum * RECIP[N] / 2**13)."""
    return [round_shift(value * RECIP[count], RECIP_FRAC - MEAN_FRAC) for value in sums]


def smooth(means, history, shift):
    """New stored covariance: h + (m - h) * 2**-k, rounded to 16 bits."""
    result = []
    for mean_value, old in zip(means, history):
        old_fine = old << MEAN_FRAC
        updated = old_fine + round_shift(mean_value - old_fine, shift)
        result.append(sat_signed(round_shift(updated, MEAN_FRAC), STORED_BITS))
    return result


def load(stored, loading):
    """18-bit signed matrix elements, loading added to the diagonal."""
    result = list(stored)
    for antenna in range(ANTENNAS):
        result[antenna] = sat_signed(result[antenna] + loading, FIXED_BITS)
    return result


# ------------------------------------------------------------------
# Cholesky and triangular inverse
# ------------------------------------------------------------------


def _matrix(elements):
    """Lower triangle as complex pairs: a[(i, j)] = (re, im); diagonal im = 0."""
    matrix = {}
    for antenna in range(ANTENNAS):
        matrix[(antenna, antenna)] = (elements[antenna], 0)
    for number, pair in enumerate(PAIRS):
        matrix[pair] = (elements[4 + 2 * number], elements[5 + 2 * number])
    return matrix


def factor(elements):
    """Inverse Cholesky factor W = L**-1 of the loaded matrix.

    Returns (w, trace): w is a dict (i, j) -> (re, im) of Q2.15 18-bit
    signed values for i >= j (diagonal im = 0), trace holds the
    intermediate pivots, reciprocal roots and L for unit tests."""
    a = _matrix(elements)
    l_factor = {}
    pivots = []
    roots = []

    # Cholesky by columns
    for column in range(ANTENNAS):
        total = a[(column, column)][0] << (2 * FACTOR_L_FRAC)
        for k in range(column):
            real, imag = l_factor[(column, k)]
            total -= real * real + imag * imag
        pivot = round_shift(total, 2 * FACTOR_L_FRAC - 1)
        pivot = sat_unsigned(max(pivot, PIVOT_MIN), FIXED_BITS)
        root = rsqrt(pivot)
        pivots.append(pivot)
        roots.append(root)
        for row in range(column + 1, ANTENNAS):
            real = a[(row, column)][0] << (2 * FACTOR_L_FRAC)
            imag = a[(row, column)][1] << (2 * FACTOR_L_FRAC)
            for k in range(column):
                real_r, imag_r = l_factor[(row, k)]
                real_c, imag_c = l_factor[(column, k)]
                real -= real_r * real_c + imag_r * imag_c
                imag -= imag_r * real_c - real_r * imag_c
            numerator = (sat_signed(round_shift(real, 2 * FACTOR_L_FRAC), FIXED_BITS),
                         sat_signed(round_shift(imag, 2 * FACTOR_L_FRAC), FIXED_BITS))
            shift = RSQRT_FRAC - FACTOR_L_FRAC
            l_factor[(row, column)] = (
                sat_signed(round_shift(numerator[0] * root, shift), FIXED_BITS),
                sat_signed(round_shift(numerator[1] * root, shift), FIXED_BITS))

    # Triangular inverse
    w = {}
    for column in range(ANTENNAS):
        w[(column, column)] = (round_shift(roots[column], RSQRT_FRAC - FACTOR_W_FRAC), 0)
    for column in range(ANTENNAS):
        for row in range(column + 1, ANTENNAS):
            real = 0
            imag = 0
            for k in range(column, row):
                real_l, imag_l = l_factor[(row, k)]
                real_w, imag_w = w[(k, column)]
                real += real_l * real_w - imag_l * imag_w
                imag += real_l * imag_w + imag_l * real_w
            shift = FACTOR_L_FRAC
            partial = (sat_signed(round_shift(real, shift), FIXED_BITS),
                       sat_signed(round_shift(imag, shift), FIXED_BITS))
            w[(row, column)] = (
                sat_signed(round_shift(-(partial[0] * roots[row]), RSQRT_FRAC), FIXED_BITS),
                sat_signed(round_shift(-(partial[1] * roots[row]), RSQRT_FRAC), FIXED_BITS))
    return w, {"pivots": pivots, "roots": roots, "l": l_factor}


def pack_factor(w):
    """288-bit broadcast word: 16 fields of 18 bits, field f at [18f +: 18].
    Fields 0..3: W00, W11, W22, W33 (real).  Fields 4..15: (re, im) of
    W10, W20, W21, W30, W31, W32."""
    fields = [w[(antenna, antenna)][0] for antenna in range(ANTENNAS)]
    for pair in PAIRS:
        fields.extend(w[pair])
    word = 0
    for number, value in enumerate(fields):
        word |= (value & ((1 << FIXED_BITS) - 1)) << (FIXED_BITS * number)
    return word


# ------------------------------------------------------------------
# SINR slice
# ------------------------------------------------------------------


def whiten(w, estimate):
    """estimate: 4 complex (I, Q) pairs of 12-bit signed.  Returns the
    8 whitened components (I then Q of antennas 0..3) in 2**-7 units,
    12-bit signed, and the 26-bit sum of their squares (SINR in 2**-14)."""
    components = []
    for row in range(ANTENNAS):
        real = 0
        imag = 0
        for column in range(row + 1):
            real_w, imag_w = w[(row, column)]
            real_h, imag_h = estimate[column]
            real += real_w * real_h - imag_w * imag_h
            imag += real_w * imag_h + imag_w * real_h
        components.append(sat_signed(round_shift(real, WHITE_SHIFT), WHITE_BITS))
        components.append(sat_signed(round_shift(imag, WHITE_SHIFT), WHITE_BITS))
    total = sum(value * value for value in components)
    return components, total


# ------------------------------------------------------------------
# EESM
# ------------------------------------------------------------------


def exp_term(sinr, beta_inv):
    """exp(-SINR/beta) as Q1.16 for one RE."""
    x_value = min(round_shift(sinr * beta_inv, SINR_FRAC), (1 << X_BITS) - 1)
    u_value = round_shift(x_value * LOG2E_Q16, 16)
    return exp2_negative(u_value)


def occasion_db(total, count, beta_inv):
    """Effective SINR in dB, Q11.4 signed, from the occasion's sum of
    exp terms (Q1.16 units), its RE count and the last RE's 1/beta."""
    high = (1 << (DB_BITS - 1)) - 1
    low = -(1 << (DB_BITS - 1))
    if total == 0:
        return high
    if beta_inv == 0 or count == 0:
        return low
    neg_log_mean = log2_q16(count) + (16 << 16) - log2_q16(total)
    if neg_log_mean <= 0:
        return low
    y_value = round_shift(neg_log_mean * LN2_Q16, 16)
    if y_value == 0:
        return low
    level = log2_q16(y_value) - (16 << 16) + (BETA_FRAC << 16) - log2_q16(beta_inv)
    return sat_signed(round_shift(level * TEN_LOG2_Q16, 28), DB_BITS)
