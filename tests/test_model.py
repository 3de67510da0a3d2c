# ======================================================================
# test_model.py   Unit tests of the Mitchell-FEQ reference model
# ======================================================================

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from feq_model import (  # noqa: E402
    CORDIC_ANGLES, ERROR_BURST_DROPPED, ERROR_FRAMING, ERROR_TABLE_DISCARDED,
    ERROR_TABLE_MALFORMED, PILOT_LOAD, FeqModel, demap, demap_axis, equalize,
    estimate, gray, level, pack, pilot_constants, pilot_sums, rnd, rotate, sat,
    sincos, sincos_rom, start_phase, subcarrier_phase, swrap, vectoring, wrap)

K = np.arange(1024)
TURN = 65536


def angle_error(angle, reference):
    return (angle - reference + TURN / 2) % TURN - TURN / 2


# ----------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------

def test_rnd_ties_both_signs():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == -1
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -2
    assert rnd(512, 10) == 1
    assert rnd(-512, 10) == -1
    assert rnd(511, 10) == 0
    assert rnd(-511, 10) == 0
    assert rnd(1536, 10) == 2
    assert rnd(-1536, 10) == -2
    assert rnd(0, 4) == 0


def test_rnd_arrays_match_scalars():
    values = np.arange(-5000, 5001)
    for shift in (1, 4, 10, 11):
        expected = [rnd(int(v), shift) for v in values]
        assert rnd(values, shift).tolist() == expected


def test_sat_symmetric():
    assert sat(-2048, 12) == -2047
    assert sat(2048, 12) == 2047
    assert sat(-2047, 12) == -2047
    assert sat(-16, 5) == -15
    assert sat(16, 5) == 15
    assert sat(np.array([-9999, -2048, 0, 2047, 9999]), 12).tolist() == [-2047, -2047, 0, 2047, 2047]


def test_wrap_and_swrap():
    assert wrap(-1, 16) == 65535
    assert wrap(65536 + 5, 16) == 5
    assert swrap(32768, 16) == -32768
    assert swrap(32767, 16) == 32767
    assert swrap(-32769, 16) == 32767
    assert wrap(np.array([-1, 4096]), 12).tolist() == [4095, 0]


# ----------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------

def test_equalizer():
    i = np.array([100, -2048, 700, 300, 300, 300])
    q = np.array([-50, 0, 200, 400, 400, 400])
    coef_i = np.array([1024, 1024, 0, 1024, 1024, 1024])
    coef_q = np.array([0, 0, 1024, 0, 0, 0])
    load = np.array([10, 4, 15, 0, 12, 1])
    eq_i, eq_q = equalize(i, q, coef_i, coef_q, load)
    assert eq_i.tolist() == [100, -2047, -200, 0, 0, 300]
    assert eq_q.tolist() == [-50, 0, 700, 0, 0, 400]


def test_equalizer_rounding():
    i = np.array([1, -1, 3, -3])
    eq_i, eq_q = equalize(i, np.zeros(4, dtype=np.int64), np.full(4, 512), np.zeros(4, dtype=np.int64), np.full(4, 10))
    assert eq_i.tolist() == [1, -1, 2, -2]
    assert eq_q.tolist() == [0, 0, 0, 0]


# ----------------------------------------------------------------------
# Pilot estimator
# ----------------------------------------------------------------------

def test_cordic_angle_table():
    computed = [math.floor(2**20 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]
    assert list(CORDIC_ANGLES) == computed


def test_cordic_special_cases():
    assert vectoring(0, 0) == 0
    assert abs(angle_error(vectoring(5000, 0), 0)) <= 2
    assert abs(angle_error(vectoring(-5000, 0), 32768)) <= 2
    assert abs(angle_error(vectoring(0, 5000), 16384)) <= 2
    assert abs(angle_error(vectoring(0, -5000), 49152)) <= 2
    assert abs(angle_error(vectoring(-5000, -5000), 40960)) <= 4


@pytest.mark.parametrize("low, high", [(10, 13), (13, 22)])
def test_cordic_against_atan2(low, high):
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(5000):
        magnitude = 2.0 ** rng.uniform(low, high)
        theta = rng.uniform(0, 2 * math.pi)
        x = int(round(magnitude * math.cos(theta)))
        y = int(round(magnitude * math.sin(theta)))
        reference = math.atan2(y, x) / (2 * math.pi) * TURN
        worst = max(worst, abs(angle_error(vectoring(x, y), reference)))
    assert worst <= 2.0, f"worst CORDIC error {worst:.2f} LSB"


def pilot_table(pilots):
    load = np.full(1024, 10)
    load[np.asarray(pilots, dtype=np.int64)] = PILOT_LOAD
    return load


def pilot_symbol(load, phase_of):
    pilot = load == PILOT_LOAD
    value = 1400 * np.exp(1j * phase_of(K))
    eq_i = np.where(pilot, np.round(value.real), 0).astype(np.int64)
    eq_q = np.where(pilot, np.round(value.imag), 0).astype(np.int64)
    return eq_i, eq_q


def test_pilot_constants_symmetric():
    constants = pilot_constants(pilot_table(16 + 32 * np.arange(32)))
    assert (constants.n_lo, constants.n_hi) == (16, 16)
    assert constants.f == 2048
    assert constants.r == 2048
    assert constants.c == 16 * 512


def test_pilot_constants_one_half():
    constants = pilot_constants(pilot_table(528 + 32 * np.arange(16)))
    assert (constants.n_lo, constants.n_hi, constants.f, constants.r, constants.c) == (0, 16, 0, 0, 0)


def test_estimator_notched_pilots_with_slope():
    pilots = 16 + 32 * np.arange(32)
    pilots = pilots[(pilots < 209) | (pilots > 527)]
    load = pilot_table(pilots)
    slope = 0.002
    eq_i, eq_q = pilot_symbol(load, lambda k: slope * k)
    constants = pilot_constants(load)
    sum_lo, sum_hi = pilot_sums(eq_i, eq_q, load)
    phi, s = estimate(sum_lo, sum_hi, constants)

    centroid = pilots.mean()
    truth = slope * centroid / (2 * math.pi) * TURN
    total = vectoring(sum_lo[0] + sum_hi[0], sum_lo[1] + sum_hi[1])
    degrees = 360 / TURN
    assert abs(angle_error(phi, truth)) * degrees < 0.05
    assert abs(angle_error(total, truth)) * degrees > 1.3
    assert abs(s / 2 ** 20 * 2 * math.pi - slope) < 2e-6

    a0 = start_phase(phi, s, constants.c)
    p20 = (a0 + K * s) % 2 ** 20
    residual = (p20 / 2 ** 20 - slope * K / (2 * math.pi) + 0.5) % 1 - 0.5
    assert np.max(np.abs(residual)) * 360 < 0.05


def test_estimator_upper_half_only():
    load = pilot_table(528 + 32 * np.arange(16))
    eq_i, eq_q = pilot_symbol(load, lambda k: np.full(k.shape, math.radians(20)))
    constants = pilot_constants(load)
    phi, s = estimate(*pilot_sums(eq_i, eq_q, load), constants)
    assert s == 0
    assert abs(angle_error(phi, 20 / 360 * TURN)) < 8
    assert start_phase(phi, s, constants.c) == 16 * phi
    assert set(subcarrier_phase(16 * phi, 0).tolist()) == {((16 * phi + 128) >> 8) % 4096}


def test_estimator_lower_half_only_and_none():
    load = pilot_table([300])
    eq_i, eq_q = pilot_symbol(load, lambda k: np.full(k.shape, math.radians(-10)))
    phi, s = estimate(*pilot_sums(eq_i, eq_q, load), pilot_constants(load))
    assert s == 0
    assert abs(angle_error(phi, -10 / 360 * TURN)) < 40

    load = pilot_table([])
    assert estimate((0, 0), (0, 0), pilot_constants(load)) == (0, 0)


def sum_at(angle):
    for step in range(-64, 65):
        turn = 2 * math.pi * (angle + step / 64) / TURN
        x = int(round(2 ** 20 * math.cos(turn)))
        y = int(round(2 ** 20 * math.sin(turn)))
        if vectoring(x, y) == angle % TURN:
            return x, y
    raise AssertionError(f"no sum found at angle {angle}")


# With R = 2048, delta * R / 2^16 has a tie wherever delta is 16 modulo 32
@pytest.mark.parametrize("delta, slope", [(6000, 188), (-6000, -188), (5999, 187), (-5999, -187),
                                          (6001, 188), (-17006, -531)])
def test_estimator_slope_rounding(delta, slope):
    constants = pilot_constants(pilot_table(16 + 32 * np.arange(32)))
    theta_lo = 1000
    _, s = estimate(sum_at(theta_lo), sum_at(theta_lo + delta), constants)
    assert s == slope


# ----------------------------------------------------------------------
# Rotator
# ----------------------------------------------------------------------

@pytest.mark.parametrize("entries", [128, 256, 512, 1024])
def test_sincos_quarter_wave(entries):
    rom = sincos_rom(entries)
    bits = (4 * entries).bit_length() - 1
    p = np.arange(4 * entries)
    p12 = p << (12 - bits)
    sin, cos = sincos(p12, rom, np.zeros(p.size, dtype=bool))
    angle = 2 * np.pi * (p + 0.5) / (4 * entries)
    assert np.max(np.abs(sin - 2047 * np.sin(angle))) <= 0.5
    assert np.max(np.abs(cos - 2047 * np.cos(angle))) <= 0.5


def test_rotator_removes_phase():
    rom = sincos_rom(256)
    theta = np.linspace(0, 2 * np.pi, 64, endpoint=False)
    eq_i = np.round(1500 * np.cos(theta)).astype(np.int64)
    eq_q = np.round(1500 * np.sin(theta)).astype(np.int64)
    p12 = np.round(theta / (2 * np.pi) * 4096).astype(np.int64) % 4096
    rot_i, rot_q = rotate(eq_i, eq_q, p12, np.full(64, 10), rom)
    assert np.all(np.abs(rot_i - 1500) <= 3)
    assert np.all(np.abs(rot_q) <= 6)


def test_rotator_reduced_precision():
    rom = sincos_rom(256)
    rng = np.random.default_rng(3)
    eq_i = rng.integers(-2047, 2048, 4096)
    eq_q = rng.integers(-2047, 2048, 4096)
    p12 = rng.integers(0, 4096, 4096)
    for load in range(1, 11):
        rot_i, rot_q = rotate(eq_i, eq_q, p12, np.full(4096, load), rom)
        sin, cos = sincos(p12, rom, np.full(4096, load <= 4))
        if load <= 4:
            assert np.all(np.abs(sin) % 16 == 0) and np.all(np.abs(cos) % 16 == 0)
            i, q = eq_i & ~15, eq_q & ~15
        else:
            i, q = eq_i, eq_q
        assert rot_i.tolist() == sat(rnd(i * cos + q * sin, 11), 12).tolist()
        assert rot_q.tolist() == sat(rnd(q * cos - i * sin, 11), 12).tolist()


# ----------------------------------------------------------------------
# Demapper
# ----------------------------------------------------------------------

def brute_force_axis(y, m, scale):
    """Max-log LLRs by a search over every level of the axis."""
    t = np.arange(1 << m)
    distance = (y[:, None] - level(t, m)[None, :]) ** 2
    llr = np.zeros((y.size, m), dtype=np.int64)
    for j in range(m):
        bit = (gray(t) >> j) & 1
        raw = distance[:, bit == 1].min(axis=1) - distance[:, bit == 0].min(axis=1)
        value = np.minimum(15, (np.abs(raw) * (scale + 1) + (1 << (21 - 2 * m))) >> (22 - 2 * m))
        llr[:, j] = np.sign(raw) * value
    return llr


def test_demapper_exhaustive():
    y = np.arange(-2048, 2048)
    for load in range(1, 11):
        for m in {(load + 1) // 2, load // 2} - {0}:
            for scale in range(16):
                model = demap_axis(y, m, scale)[:, :m]
                assert np.array_equal(model, brute_force_axis(y, m, scale)), (load, m, scale)
                assert np.all(demap_axis(y, m, scale)[:, m:] == 0)


def test_demapper_two_dimensional_order():
    rng = np.random.default_rng(11)
    for load in range(1, 11):
        m_i, m_q = (load + 1) // 2, load // 2
        t_i, t_q = np.meshgrid(np.arange(1 << m_i), np.arange(1 << m_q), indexing="ij")
        t_i, t_q = t_i.ravel(), t_q.ravel()
        points_i = level(t_i, m_i)
        points_q = level(t_q, max(m_q, 1)) if m_q else np.zeros_like(t_i)
        labels = [[(gray(a) >> j) & 1 for j in range(m_i - 1, -1, -1)]
                  + [(gray(b) >> j) & 1 for j in range(m_q - 1, -1, -1)] for a, b in zip(t_i, t_q)]
        labels = np.array(labels)
        y_i = rng.integers(-2047, 2048, 200)
        y_q = rng.integers(-2047, 2048, 200) if m_q else np.zeros(200, dtype=np.int64)
        scale = rng.integers(0, 16, 200)
        llrs = demap(y_i, y_q, np.full(200, load), scale).reshape(200, load)
        for n in range(200):
            distance = (y_i[n] - points_i) ** 2 + (y_q[n] - points_q) ** 2
            for slot in range(load):
                m = m_i if slot < m_i else m_q
                raw = distance[labels[:, slot] == 1].min() - distance[labels[:, slot] == 0].min()
                value = min(15, (abs(int(raw)) * (int(scale[n]) + 1) + (1 << (21 - 2 * m))) >> (22 - 2 * m))
                assert llrs[n, slot] == np.sign(raw) * value


def test_demapper_level_gives_scale():
    for m in range(1, 6):
        t = np.arange(1 << m)
        for scale in (0, 5, 13, 14, 15):
            llr = demap_axis(level(t, m), m, scale)
            assert np.all(np.abs(llr[:, 0]) == min(15, scale + 1))


def test_demapper_skips_pilots_and_unused():
    load = np.array([0, 15, 1, 12, 10])
    llrs = demap(np.full(5, 1000), np.full(5, -1000), load, np.full(5, 7))
    assert llrs.size == 1 + 10


# ----------------------------------------------------------------------
# LLR packer
# ----------------------------------------------------------------------

@pytest.mark.parametrize("count, beats", [(0, 1), (1, 1), (20, 1), (21, 2), (9920, 496), (10230, 512), (10240, 512)])
def test_packing_counts(count, beats):
    llrs = (np.arange(count) % 31) - 15
    result = pack(llrs, 9, True)
    assert len(result) == beats
    assert [user >> 4 for _, _, user in result] == [0] * (beats - 1) + [1]
    assert [last for _, last, _ in result] == [0] * (beats - 1) + [1]
    assert all(user & 15 == 9 for _, _, user in result)
    values = [((data >> (5 * j)) & 31) for data, _, _ in result for j in range(20)]
    values = [v - 32 if v >= 16 else v for v in values]
    assert values[:count] == llrs.tolist()
    assert all(v == 0 for v in values[count:])


def test_packing_not_last():
    assert [last for _, last, _ in pack(np.ones(45, dtype=np.int64), 3, False)] == [0, 0, 0]


# ----------------------------------------------------------------------
# Table loader and burst control
# ----------------------------------------------------------------------

def table(terminal, table_id, words=512, tlast_at=511, seed=0):
    entry = (1024 | (2 << 24) | (3 << 28)) + (seed << 12)
    pilot = 1024 | (15 << 24)
    result = []
    for w in range(words):
        data = entry | (entry << 32)
        if w % 16 == 8:
            data = pilot | (entry << 32)
        user = terminal | (table_id << 4) | (int(w == 0) << 8)
        result.append((data, int(w == tlast_at), user))
    return result


def burst(terminal, table_id, symbols=1, tlast_at=None, missing=None, cut=None):
    user = terminal | (table_id << 6)
    beats = []
    for n in range(symbols):
        for w in range(512):
            if cut == (n, w):
                return beats
            tlast = (w == 511 and n != missing) or (n, w) == tlast_at
            flags = (int(n == 0 and w == 0) << 5) | (int(tlast and n == symbols - 1) << 4)
            beats.append((0x100064 | (w << 28), int(tlast), user | flags))
    return beats


def run(beats, words, late=()):
    return FeqModel().run(beats, words, late)


def rules(result):
    return [b.rule for b in result.bursts]


def test_rule1_flip_and_rule2_reuse():
    result = run(burst(1, 0) + burst(1, 0) + burst(2, 1), table(1, 0) + table(2, 1))
    assert rules(result) == ["flip", "reuse", "flip"]
    assert (result.error, result.drops, result.burst_count) == (0, 0, 3)
    assert [s.table for s in result.symbols] == [0, 0, 1]


def test_rule1_wrong_terminal():
    result = run(burst(1, 0) + burst(2, 1) + burst(3, 2), table(1, 0) + table(7, 1) + table(3, 2))
    assert rules(result) == ["flip", "terminal", "flip"]
    assert result.error == ERROR_BURST_DROPPED | ERROR_TABLE_DISCARDED
    assert result.drops == 1
    assert [s.burst for s in result.symbols] == [0, 2]


def test_rule3_newer_shadow_kept():
    result = run(burst(1, 0) + burst(2, 1) + burst(3, 2), table(1, 0) + table(3, 2))
    assert rules(result) == ["flip", "newer", "flip"]
    assert result.error == ERROR_BURST_DROPPED
    assert result.drops == 1


def test_rule4_older_discarded():
    result = run(burst(1, 14) + burst(2, 1), table(1, 14) + table(5, 13) + table(6, 15) + table(2, 1))
    assert rules(result) == ["flip", "flip"]
    assert result.error == ERROR_TABLE_DISCARDED
    assert result.drops == 0


def test_rule4_timeout():
    result = run(burst(1, 0) + burst(2, 1) + burst(2, 1), table(1, 0) + table(2, 1), late={1})
    assert rules(result) == ["flip", "timeout", "flip"]
    assert result.drops == 1
    result = run(burst(1, 0) + burst(2, 1), table(1, 0))
    assert rules(result) == ["flip", "timeout"]


def test_table_id_wraps():
    result = run(burst(1, 15) + burst(2, 15) + burst(3, 0), table(1, 15) + table(3, 0))
    assert rules(result) == ["flip", "newer", "flip"]


@pytest.mark.parametrize("words", [
    table(2, 1, tlast_at=300)[:301],
    table(2, 1, tlast_at=-1),
    table(2, 1)[:400],
])
def test_malformed_table(words):
    result = run(burst(1, 0) + burst(2, 1) + burst(3, 2), table(1, 0) + words + table(3, 2))
    assert rules(result)[1] == "newer"
    assert result.error == ERROR_BURST_DROPPED | ERROR_TABLE_MALFORMED
    assert [s.burst for s in result.symbols] == [0, 2]


def test_loader_resync():
    stray = [(5, 0, 0)] * 7 + [(5, 1, 0)]
    result = run(burst(1, 0), stray + table(1, 0))
    assert rules(result) == ["flip"]
    assert result.error == 0


def test_framing_first_inside_burst():
    result = run(burst(1, 0, 2, cut=(1, 100)) + burst(2, 1), table(1, 0) + table(2, 1))
    assert result.error == ERROR_FRAMING | ERROR_BURST_DROPPED
    assert (result.drops, result.burst_count) == (1, 1)
    assert [(s.burst, s.symbol, s.last) for s in result.symbols] == [(0, 0, False), (1, 0, True)]


def test_framing_tlast_early_and_missing():
    beats = burst(1, 0, tlast_at=(0, 300)) + burst(2, 1) + burst(3, 2, 2, missing=1) + burst(4, 3)
    result = run(beats, table(1, 0) + table(2, 1) + table(3, 2) + table(4, 3))
    assert result.error == ERROR_FRAMING | ERROR_BURST_DROPPED
    assert (result.drops, result.burst_count) == (2, 2)
    assert [(s.burst, s.symbol) for s in result.symbols] == [(1, 0), (2, 0), (3, 0)]
    assert not any(last for _, last, user in result.llr_beats if user & 15 == 3)


def test_stray_beats_before_first():
    result = run([(1, 0, 0)] * 9 + [(1, 1, 0)] + burst(1, 0), table(1, 0))
    assert result.error == 0
    assert len(result.symbols) == 1


def test_dropped_burst_not_in_bursts():
    result = run(burst(1, 0) + burst(2, 5, 2), table(1, 0))
    assert (result.drops, result.burst_count) == (1, 1)
    assert result.llr_beats[-1][1] == 1
