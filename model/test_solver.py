# Solver checks

import math

import numpy as np
import pytest

from model import solver
from model.datapath import COSINE, SINE, pass_trace
from model.formats import DEFAULT_ESTIMATE, Estimate, pack_sign_words
from model.stimulus import Impairment, impair, preamble_symbols, random_unitary

SUM_ZERO = dict.fromkeys(solver.SUM_NAMES, 0)
WINDOW = 512


def sums_with(**values):
    sums = dict(SUM_ZERO)
    sums.update(values)
    return sums


def jones_sums(rng, jones, count=WINDOW, amplitude=256.0, spread=None):
    """Exact G and R of a window of QPSK inputs u seen through jones (Q3.7 parts)."""
    u = amplitude * ((rng.integers(0, 2, (count, 2)) * 2 - 1) + 1j * (rng.integers(0, 2, (count, 2)) * 2 - 1))
    u = np.round(u * (1.0 + 0.05 * rng.normal(size=(count, 2))))
    matrix = np.array(jones[0::2], dtype=float) + 1j * np.array(jones[1::2], dtype=float)
    matrix = matrix.reshape(2, 2)
    target = rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))
    if spread is not None:
        target = matrix / 128.0 + spread * target
    d = u @ target.T
    y = np.round(u @ matrix.T / 128.0)
    e = y - d
    g = e.T @ u.conj()
    r = u.T @ u.conj()
    sums = dict(SUM_ZERO)
    for a, a_name in enumerate("xy"):
        for b, b_name in enumerate("xy"):
            sums[f"g_{a_name}{b_name}_re"] = int(g[a, b].real)
            sums[f"g_{a_name}{b_name}_im"] = int(g[a, b].imag)
    sums.update(r_xx=int(r[0, 0].real), r_yy=int(r[1, 1].real),
                r_xy_re=int(r[0, 1].real), r_xy_im=int(r[0, 1].imag))
    return sums, g, r


def test_table_matches_rotator():
    print("solver and rotator sine tables")
    assert list(solver.COSINE) == [int(c) for c in COSINE]
    assert list(solver.SINE) == [int(s) for s in SINE]


def test_carrier_constants():
    print("least-squares constants against the window sums")
    n = WINDOW
    index_sum = n * (n - 1) // 2
    square_sum = (n - 1) * n * (2 * n - 1) // 6
    determinant = n * square_sum - index_sum ** 2
    assert (index_sum, square_sum, determinant) == (130816, 44608256, 5726601216)
    centred = determinant // n
    assert centred * n == determinant
    phase_gain = 1.0 / math.pi
    freq_gain = 512.0 / (2.0 * math.pi * centred)
    assert abs(solver.PHASE_GAIN / 2 ** 12 / phase_gain - 1.0) < 2e-4
    assert abs(solver.FREQ_GAIN / 2 ** 28 / freq_gain - 1.0) < 2e-4


def test_zero_sums_keep_estimate():
    print("zero sums leave the estimate unchanged")
    estimate = Estimate(tau=300, freq=-40, phase=1234, jones=(100, 5, -3, 7, 2, -9, 110, 4))
    assert solver.solve(estimate, SUM_ZERO, 15) == estimate
    assert solver.solve(DEFAULT_ESTIMATE, SUM_ZERO, 15) == DEFAULT_ESTIMATE


@pytest.mark.parametrize("offset, slope", [(0.05, 2e-4), (-0.3, -6e-4), (0.5, 0.0), (0.0, 1e-3)])
def test_carrier_step_fits_phase_ramp(offset, slope):
    print(f"phase ramp {offset} rad + {slope} rad/symbol")
    index = np.arange(WINDOW)
    eps = np.round(1024.0 * np.sin(offset + slope * index)).astype(np.int64)
    sums = sums_with(gp=int(eps.sum()), gf=int((index * eps).sum()))
    dfreq, dphase = solver.carrier_step(sums["gp"], sums["gf"])
    fit_slope, fit_offset = np.polyfit(index, eps / 1024.0, 1)
    expected_freq = fit_slope * 2 ** 20 / (2 * math.pi)
    expected_centre = (fit_offset + 255.5 * fit_slope) * 2 ** 20 / (2 * math.pi)
    assert abs(dfreq - expected_freq) <= 0.001 * abs(expected_freq) + 1

    # the phase step keeps the window centre exact and absorbs the rounding of dfreq
    centre = 16 * dphase + 255.5 * dfreq
    centre_error = (centre - expected_centre + 2 ** 19) % 2 ** 20 - 2 ** 19
    assert abs(centre_error) <= 0.001 * abs(expected_centre) + 64


def test_timing_step_scale_and_sign():
    print("timing step follows the gradient at 1/1024")
    assert solver.timing_step(1024 * 100) == 100
    assert solver.timing_step(-1024 * 100) == -100
    assert solver.timing_step(511) == 0 and solver.timing_step(512) == 1
    late = solver.solve(Estimate(tau=500), sums_with(gt=-1024 * 200), solver.MASK_TAU)
    assert late.tau == 300


def test_saturation_and_wrap():
    print("tau and freq saturate, phase wraps")
    high = Estimate(tau=32700, freq=32700, phase=65530)
    result = solver.solve(high, sums_with(gt=1 << 30, gp=1 << 20, gf=(1 << 31) - 1), 7)
    assert result.tau == 32767 and result.freq == 32767
    assert 0 <= result.phase < 65536
    low = Estimate(tau=-32700, freq=-32700)
    result = solver.solve(low, sums_with(gt=-(1 << 31), gp=-(1 << 20), gf=-(1 << 31)), 7)
    assert result.tau == -32768 and result.freq == -32768


@pytest.mark.parametrize("mask", range(16))
def test_mask_selects_fields(mask):
    print(f"mask {mask:04b}")
    rng = np.random.default_rng(mask)
    estimate = Estimate(tau=10, freq=20, phase=30, jones=(128, 0, 0, 0, 0, 0, 128, 0))
    sums, _, _ = jones_sums(rng, estimate.jones)
    sums.update(gp=300000, gf=80000000, gt=500000)
    full = solver.solve(estimate, sums, 15)
    result = solver.solve(estimate, sums, mask)
    assert result.tau == (full.tau if mask & 1 else estimate.tau)
    assert result.freq == (full.freq if mask & 2 else estimate.freq)
    assert result.phase == (full.phase if mask & 4 else estimate.phase)
    if not mask & 8:
        assert result.jones == estimate.jones
    else:
        assert result.jones != estimate.jones


def test_jones_step_matches_least_squares():
    print("Jones step against 128 G inverse(R) in floating point")
    rng = np.random.default_rng(3)
    worst = 0.0
    worst_small = 0.0
    for trial in range(200):
        jones = tuple(int(v) for v in rng.integers(-300, 300, 8))
        amplitude = float(rng.choice([32.0, 128.0, 256.0, 512.0]))
        spread = 0.1 if trial % 2 else None
        sums, g, r = jones_sums(rng, jones, amplitude=amplitude, spread=spread)
        exact = 128.0 * g @ np.linalg.inv(r)
        _, trace = solver.solve_trace(Estimate(jones=jones), sums, solver.MASK_JONES)
        steps = np.array(trace["steps"]).reshape(4, 2)
        for k in range(4):
            value = exact.reshape(4)[k]
            for got, want in ((steps[k, 0], value.real), (steps[k, 1], value.imag)):
                if abs(want) < 1000:
                    worst = max(worst, abs(got - want) - 0.001 * abs(want))
                if spread is not None:
                    worst_small = max(worst_small, abs(got - want))
    print(f"worst error {worst_small:.3f} LSB near convergence, {worst:.3f} LSB + 0.1% on all")
    assert worst_small < 0.65
    assert worst < 1.0


def test_jones_skipped_without_signal():
    print("no covariance, no Jones step")
    estimate = Estimate(jones=(100, 1, 2, 3, 4, 5, 90, 7))
    sums = sums_with(g_xx_re=1 << 20, r_xx=1 << 20)
    assert solver.solve(estimate, sums, 15).jones == estimate.jones


def test_rotation_removes_applied_phase():
    print("Jones rotated by the phase applied at the window centre")
    estimate = Estimate(jones=(128, 0, 0, 0, 0, 0, 128, 0))
    rng = np.random.default_rng(5)
    sums, _, _ = jones_sums(rng, estimate.jones)
    eps = np.full(WINDOW, int(round(1024 * math.sin(0.4))))
    sums.update(gp=int(eps.sum()), gf=int((np.arange(WINDOW) * eps).sum()))
    without, _ = solver.solve_trace(estimate, sums, solver.MASK_JONES)
    with_phase, trace = solver.solve_trace(estimate, sums, solver.MASK_JONES | solver.MASK_PHASE)
    angle = 2 * math.pi * trace["index"] / 256
    assert abs(angle - 0.4) < 2 * math.pi / 256
    plain = np.array(without.jones[0::2]) + 1j * np.array(without.jones[1::2])
    turned = np.array(with_phase.jones[0::2]) + 1j * np.array(with_phase.jones[1::2])
    assert np.max(np.abs(turned - plain * np.exp(1j * angle))) < 2.0


def run_burst(seed, exchange=False, noise=0.02):
    rng = np.random.default_rng(seed)
    training = pack_sign_words(rng.integers(0, 2, (WINDOW, 4)))
    sync_word = pack_sign_words(rng.integers(0, 2, (16, 4)))[0]
    position = int(rng.integers(0, 400))
    symbols = preamble_symbols(rng, position, sync_word, training)
    impairment = Impairment(timing=0.3, frequency=1e-4, phase=rng.uniform(0, 2 * math.pi),
                            jones=random_unitary(rng, exchange), noise=noise)
    samples = impair(symbols, impairment, rng)
    estimate = DEFAULT_ESTIMATE
    energy = []
    for _ in range(4):
        trace = pass_trace(samples, position, estimate, training)
        energy.append(int((trace["error"] ** 2).sum()))
        estimate = solver.solve(estimate, trace["sums"], 15)
    energy.append(int((pass_trace(samples, position, estimate, training)["error"] ** 2).sum()))
    return energy, estimate


@pytest.mark.parametrize("seed, exchange", [(1, False), (2, False), (3, True), (4, False)])
def test_four_passes_converge(seed, exchange):
    energy, estimate = run_burst(seed, exchange)
    print(f"burst {seed}: error energy by pass {energy}, tau {estimate.tau}, freq {estimate.freq}")
    assert energy[-1] < 0.25 * energy[0]
    assert energy[-1] <= 1.2 * min(energy)
    assert abs(estimate.tau - 0.3 * 1024) < 128
    assert abs(estimate.freq - 1e-4 * 2 ** 20) < 8
