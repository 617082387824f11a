"""Bit-exact model of the fit engine."""

from dataclasses import dataclass, field

from . import loop

PATHS = 3
TAPS = 9
SEPARATION = 26
INITIAL_DELAYS = (512, 448, 576)
MASK32 = 0xFFFFFFFF


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap32(value):
    return value & MASK32


def divide(numerator, divisor):
    """Sequential divider: truncated quotient, magnitude held to 16 bits."""
    assert divisor > 0
    magnitude = min(abs(numerator) // divisor, 0xFFFF)
    return -magnitude if numerator < 0 else magnitude


@dataclass
class Config:
    table_lo: int = 0
    table_hi: int = 1023
    norm_floor: int = 1024
    amp_threshold: int = 256
    pivot_floor: int = 16
    code_gain: int = 2048
    carrier_gain: int = 16384


@dataclass
class State:
    generation: int = 0
    delays: list = field(default_factory=lambda: list(INITIAL_DELAYS))
    amp_i: list = field(default_factory=lambda: [0, 0, 0])
    amp_q: list = field(default_factory=lambda: [0, 0, 0])
    pivots: list = field(default_factory=lambda: [0, 0, 0])
    factor: list = field(default_factory=lambda: [0, 0, 0])
    code_integrator: int = 0
    carrier_integrator: int = 0


def reference(table, d):
    return table[d][0]


def norm(table, d):
    return table[d][1]


# Gram matrix, factor and solve

# Sums of products are exact in the RTL's 48-bit accumulator, so their order
# does not matter; only the shifts and saturations below must match.

def gram(table, delays):
    refs = [reference(table, d) for d in delays]
    g = [[0] * PATHS for _ in range(PATHS)]
    for p in range(PATHS):
        for q in range(PATHS):
            total = sum(refs[p][k] * refs[q][k] for k in range(TAPS))
            g[p][q] = saturate(total >> 10, 24)
    return g


def right_hand_side(table, delays, y_i, y_q):
    b_i = []
    b_q = []
    for d in delays:
        r = reference(table, d)
        b_i.append(saturate(sum(r[k] * y_i[k] for k in range(TAPS)) >> 12, 24))
        b_q.append(saturate(sum(r[k] * y_q[k] for k in range(TAPS)) >> 12, 24))
    return b_i, b_q


def pivot_dropped(pivot, diagonal, pivot_floor):
    return pivot <= 0 or 256 * pivot < pivot_floor * diagonal


def factorize(g, pivot_floor):
    """LDL' factor. Returns pivots D (0 = dropped) and L21, L31, L32 (Q12)."""
    d1 = g[0][0]
    if pivot_dropped(d1, g[0][0], pivot_floor):
        d1 = 0
    if d1:
        l21 = divide(g[1][0] << 12, d1)
        l31 = divide(g[2][0] << 12, d1)
    else:
        l21 = 0
        l31 = 0

    d2 = saturate(((g[1][1] << 12) - l21 * g[1][0]) >> 12, 24)
    e32 = saturate(((g[2][1] << 12) - l31 * g[1][0]) >> 12, 24)
    if pivot_dropped(d2, g[1][1], pivot_floor):
        d2 = 0
    l32 = divide(e32 << 12, d2) if d2 else 0

    d3 = saturate(((g[2][2] << 12) - l31 * g[2][0] - l32 * e32) >> 12, 24)
    if pivot_dropped(d3, g[2][2], pivot_floor):
        d3 = 0
    return [d1, d2, d3], [l21, l31, l32]


def substitute(pivots, factor, b):
    """Forward, diagonal and back substitution for one of I and Q."""
    l21, l31, l32 = factor
    z1 = b[0]
    z2 = saturate(((b[1] << 12) - l21 * z1) >> 12, 24)
    z3 = saturate(((b[2] << 12) - l31 * z1 - l32 * z2) >> 12, 24)
    w = []
    for z, pivot in zip((z1, z2, z3), pivots):
        w.append(saturate(divide(z << 14, pivot), 16) if pivot else 0)
    a3 = w[2]
    a2 = saturate(((w[1] << 12) - l32 * a3) >> 12, 16)
    a1 = saturate(((w[0] << 12) - l21 * a2 - l31 * a3) >> 12, 16)
    return [a1, a2, a3]


def solve(table, delays, y_i, y_q, pivots, factor):
    b_i, b_q = right_hand_side(table, delays, y_i, y_q)
    return substitute(pivots, factor, b_i), substitute(pivots, factor, b_q)


# Residual and block scaling

def residual(table, delays, amp_i, amp_q, y_i, y_q, path):
    """e = y - sum a r / 4096, with the shift after the whole sum."""
    e_i = []
    e_q = []
    for k in range(TAPS):
        acc_i = y_i[k] << 12
        acc_q = y_q[k] << 12
        for q in range(PATHS):
            if q == path:
                continue
            r = reference(table, delays[q])[k]
            acc_i -= amp_i[q] * r
            acc_q -= amp_q[q] * r
        e_i.append(saturate(acc_i >> 12, 24))
        e_q.append(saturate(acc_q >> 12, 24))
    return e_i, e_q


def magnitude_bits(values):
    """Bit length of the OR of one's-complement magnitudes."""
    merged = 0
    for v in values:
        merged |= (~v if v < 0 else v) & 0xFFFFFF
    return merged.bit_length()


def block_scale(e_i, e_q):
    """12-bit mantissas with one shared exponent s (value = mantissa * 2^s)."""
    s = magnitude_bits(e_i + e_q) - 11
    if s >= 0:
        return [v >> s for v in e_i], [v >> s for v in e_q], s
    return [v << -s for v in e_i], [v << -s for v in e_q], s


# Candidate scan

def correlate(table, d, m_i, m_q):
    r = reference(table, d)
    top = [v >> 4 for v in r]
    c_i = sum(top[k] * m_i[k] for k in range(TAPS))
    c_q = sum(top[k] * m_q[k] for k in range(TAPS))
    return c_i, c_q


def score(c_i, c_q):
    mag_i = min(abs(c_i) >> 8, 0xFFFF)
    mag_q = min(abs(c_q) >> 8, 0xFFFF)
    return min((mag_i * mag_i + mag_q * mag_q) >> 16, 0xFFFF)


def window(centre, half_width, config):
    lo = max(centre - half_width, config.table_lo)
    hi = min(centre + half_width, config.table_hi, 1023)
    return lo, hi


def skipped(table, d, others, config):
    if norm(table, d) < max(config.norm_floor, 1):
        return True
    return any(abs(d - o) < SEPARATION for o in others)


def scan(table, centre, half_width, others, m_i, m_q, config):
    """First d of the window with the highest |c|^2 / n, or None."""
    lo, hi = window(centre, half_width, config)
    best = None
    for d in range(lo, hi + 1):
        if skipped(table, d, others, config):
            continue
        p = score(*correlate(table, d, m_i, m_q))
        n = norm(table, d)
        if best is None or p * best[2] > best[1] * n:
            best = (d, p, n)
    return best


def path_amplitude(c, s, n):
    if s >= 0:
        value = divide(c << s, n)
    else:
        value = divide(c, n << -s)
    return saturate(value, 16)


# Direct path and loops

def direct_path(state, valid, config):
    threshold = max(config.amp_threshold, 1)
    best = None
    for p in range(PATHS):
        if not valid[p]:
            continue
        if abs(state.amp_i[p]) + abs(state.amp_q[p]) < threshold:
            continue
        if best is None or state.delays[p] < state.delays[best]:
            best = p
    return best


def carrier_discriminator(a_i, a_q):
    signed_q = a_q if a_i >= 0 else -a_q
    return divide(signed_q << 14, abs(a_i) + abs(a_q))


def initial_state(generation, code_freq, carrier_freq):
    s = State(generation=generation)
    s.code_integrator = code_freq & MASK32
    s.carrier_integrator = carrier_freq & MASK32
    return s


@dataclass
class Result:
    delays: list
    amp_i: list
    amp_q: list
    valid_mask: int
    direct: int
    no_direct: int
    code_freq: int
    carrier_freq: int


def fit(table, y_i, y_q, state, fresh, half_width, config, code_freq, carrier_freq,
        generation):
    """One fit. Returns the result and the new state."""
    if fresh:
        state = initial_state(generation, code_freq, carrier_freq)
    else:
        state = State(**{k: (list(v) if isinstance(v, list) else v)
                         for k, v in vars(state).items()})

    # step 1: fresh amplitudes at the last delays (a new channel has none)
    if not fresh:
        state.amp_i, state.amp_q = solve(table, state.delays, y_i, y_q,
                                         state.pivots, state.factor)

    # step 2: two passes over the three paths
    for _ in range(2):
        for p in range(PATHS):
            e_i, e_q = residual(table, state.delays, state.amp_i,
                                      state.amp_q, y_i, y_q, p)
            m_i, m_q, s = block_scale(e_i, e_q)
            others = [state.delays[q] for q in range(PATHS) if q != p]
            best = scan(table, state.delays[p], half_width, others, m_i, m_q,
                        config)
            if best is None:
                continue
            d = best[0]
            c_i, c_q = correlate(table, d, m_i, m_q)
            state.delays[p] = d
            state.amp_i[p] = path_amplitude(c_i, s, best[2])
            state.amp_q[p] = path_amplitude(c_q, s, best[2])

    # step 3: final solve at the chosen delays
    state.pivots, state.factor = factorize(gram(table, state.delays),
                                           config.pivot_floor)
    state.amp_i, state.amp_q = solve(table, state.delays, y_i, y_q,
                                     state.pivots, state.factor)

    # step 4: direct path and loops
    valid = [1 if pv else 0 for pv in state.pivots]
    valid_mask = valid[0] | valid[1] << 1 | valid[2] << 2
    direct = direct_path(state, valid, config)
    if direct is None:
        code_cmd = state.code_integrator
        carrier_cmd = state.carrier_integrator
    else:
        code_error = 512 - state.delays[direct]
        phase = carrier_discriminator(state.amp_i[direct], state.amp_q[direct])
        state.code_integrator, code_cmd = loop.update(
            state.code_integrator, code_error, config.code_gain,
            loop.CODE_PROPORTIONAL_SHIFT, loop.CODE_INTEGRAL_SHIFT)
        state.carrier_integrator, carrier_cmd = loop.update(
            state.carrier_integrator, phase, config.carrier_gain,
            loop.CARRIER_PROPORTIONAL_SHIFT, loop.CARRIER_INTEGRAL_SHIFT)
    state.generation = generation
    result = Result(list(state.delays), list(state.amp_i), list(state.amp_q),
                    valid_mask, direct if direct is not None else 0,
                    1 if direct is None else 0, code_cmd, carrier_cmd)
    return result, state


# State memory image

def pack_state(state):
    words = [0] * 32
    words[0] = state.generation & 0xF
    words[1] = state.delays[0] | state.delays[1] << 10 | state.delays[2] << 20
    for p in range(PATHS):
        words[2 + p] = (state.amp_i[p] & 0xFFFF) | (state.amp_q[p] & 0xFFFF) << 16
        words[5 + p] = state.pivots[p] & MASK32
        words[8 + p] = state.factor[p] & MASK32
    words[11] = state.code_integrator & MASK32
    words[12] = state.carrier_integrator & MASK32
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_state(words):
    s = State()
    s.generation = words[0] & 0xF
    s.delays = [(words[1] >> (10 * p)) & 0x3FF for p in range(PATHS)]
    s.amp_i = [signed(words[2 + p], 16) for p in range(PATHS)]
    s.amp_q = [signed(words[2 + p] >> 16, 16) for p in range(PATHS)]
    s.pivots = [signed(words[5 + p], 32) for p in range(PATHS)]
    s.factor = [signed(words[8 + p], 32) for p in range(PATHS)]
    s.code_integrator = words[11]
    s.carrier_integrator = words[12]
    return s
