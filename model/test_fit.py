"""Unit tests of the fit model."""

import math
import random

import pytest

from model import fit
from model import reftable


@pytest.fixture(scope="module")
def table():
    return reftable.build_table()


def taps(table, paths, noise=0.0, seed=1):
    """Nine complex taps for (delay entry, amplitude, phase) paths."""
    rng = random.Random(seed)
    y_i = []
    y_q = []
    for k in range(fit.TAPS):
        acc_i = 0.0
        acc_q = 0.0
        for d, amplitude, phase in paths:
            value = table[d][0][k] / reftable.PEAK
            acc_i += amplitude * value * math.cos(phase)
            acc_q += amplitude * value * math.sin(phase)
        y_i.append(int(round(acc_i + rng.gauss(0.0, noise))))
        y_q.append(int(round(acc_q + rng.gauss(0.0, noise))))
    return y_i, y_q


def run(table, y, state=None, half_width=256, config=None, generation=1):
    config = config or fit.Config()
    fresh = state is None
    return fit.fit(table, y[0], y[1], state, fresh, half_width, config,
                   0x40000000, 0x00100000, generation)


def test_window_clipped_at_table_ends():
    config = fit.Config(table_lo=40, table_hi=990)
    assert fit.window(100, 256, config) == (40, 356)
    assert fit.window(900, 256, config) == (644, 990)
    assert fit.window(1020, 256, fit.Config()) == (764, 1023)
    assert fit.window(3, 256, fit.Config()) == (0, 259)


def test_path_near_table_end(table):
    lo, hi = reftable.valid_range(table, 1024)
    config = fit.Config(table_lo=lo, table_hi=hi)
    y = taps(table, [(hi - 20, 20000, 0.3)])
    state = fit.initial_state(1, 0x40000000, 0x00100000)
    state.delays = [hi - 30, 512, 448]
    state.pivots, state.factor = fit.factorize(fit.gram(table, state.delays), 16)
    result, _ = run(table, y, state, config=config)
    assert all(lo <= d <= hi for d in result.delays)
    assert abs(result.delays[0] - (hi - 20)) <= 2


def test_paths_stay_apart(table):
    y = taps(table, [(512, 20000, 0.0)], noise=300.0, seed=7)
    result, state = run(table, y)
    for _ in range(5):
        result, state = run(table, y, state)
        delays = result.delays
        for p in range(3):
            for q in range(p + 1, 3):
                assert abs(delays[p] - delays[q]) >= fit.SEPARATION


def test_scan_skips_candidates_near_other_paths(table):
    # the strongest candidate sits on another path, so the scan must step off
    y = taps(table, [(512, 20000, 0.0)])
    m_i, m_q, _ = fit.block_scale(*y)
    best = fit.scan(table, 560, 256, [515, 900], m_i, m_q, fit.Config())
    assert abs(best[0] - 515) >= fit.SEPARATION
    assert abs(best[0] - 515) <= fit.SEPARATION + 2


def test_equal_delays_do_not_divide_by_zero(table):
    g = fit.gram(table, [512, 600, 600])
    pivots, factor = fit.factorize(g, 16)
    assert pivots[2] == 0
    assert pivots[0] > 0 and pivots[1] > 0
    y = taps(table, [(512, 20000, 0.0)])
    a_i, a_q = fit.solve(table, [512, 600, 600], y[0], y[1], pivots, factor)
    assert a_i[2] == 0 and a_q[2] == 0


def test_pivot_floor_drops_path(table):
    # 30 entries apart the two shapes are nearly parallel
    g = fit.gram(table, [512, 542, 300])
    loose, _ = fit.factorize(g, 1)
    tight, _ = fit.factorize(g, 64)
    assert loose[1] > 0
    assert tight[1] == 0
    state = fit.initial_state(1, 0, 0)
    state.delays = [512, 542, 300]
    state.amp_i = [2000, 30000, 0]
    assert fit.direct_path(state, [1, 0, 1], fit.Config()) == 0


def test_single_path_in_noise(table):
    # a norm floor of 8192 keeps weak edge shapes out of the direct-path choice
    lo, hi = reftable.valid_range(table, 8192)
    config = fit.Config(table_lo=lo, table_hi=hi, norm_floor=8192)
    for seed in range(10):
        y = taps(table, [(530, 8000, 1.0)], noise=200.0, seed=seed)
        result, state = run(table, y, config=config)
        for _ in range(2):
            result, state = run(table, y, state, config=config)
        assert result.no_direct == 0
        assert abs(result.delays[result.direct] - 530) <= 10


def test_two_paths(table):
    # the coordinate search settles within 20 epochs, about 0.03 chip late
    y = taps(table, [(500, 16000, 0.5), (580, 8000, 2.0)], noise=50.0, seed=5)
    result, state = run(table, y)
    for _ in range(20):
        result, state = run(table, y, state)
    assert result.no_direct == 0
    assert abs(result.delays[result.direct] - 500) <= 10
    second = [d for p, d in enumerate(result.delays)
              if p != result.direct and result.valid_mask >> p & 1]
    assert any(abs(d - 580) <= 12 for d in second)


def test_data_bit_flip(table):
    paths = [(512, 16000, 0.2), (589, 8000, 0.2)]
    y = taps(table, paths)
    result, state = run(table, y)
    for _ in range(3):
        result, state = run(table, y, state)
    flipped = taps(table, [(d, -a, p) for d, a, p in paths])
    after, _ = run(table, flipped, state)
    assert abs(after.delays[after.direct] - result.delays[result.direct]) <= 2
    direct = after.direct
    assert after.amp_i[direct] * result.amp_i[result.direct] < 0


def test_block_scale_range():
    for values in ([0] * 18, [2047] + [0] * 17, [-2048] + [0] * 17,
                   [1 << 20] + [-(1 << 20)] * 17, [3, -5] + [0] * 16):
        m_i, m_q, s = fit.block_scale(values[:9], values[9:])
        assert all(-2048 <= m <= 2047 for m in m_i + m_q)


def test_state_round_trip(table):
    y = taps(table, [(512, 20000, 0.0)])
    _, state = run(table, y)
    assert fit.unpack_state(fit.pack_state(state)) == state
