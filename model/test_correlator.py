# Correlator checks

import numpy as np

from model.correlator import correlate, metric
from model.formats import unpack_sign_words
from model.make_cases import SYNC_WORD, TRAINING
from model.stimulus import Impairment, impair, preamble_symbols, random_samples, random_unitary


def complex_metric(samples, sync_word, position):
    signs = (np.asarray(samples) < 0).astype(int)
    received = 1 - 2 * signs
    sync = 1 - 2 * unpack_sign_words([sync_word])
    total = 0
    for a in (0, 2):
        for b in (0, 2):
            r = received[position:position + 16, a] + 1j * received[position:position + 16, a + 1]
            c = sync[:, b] + 1j * sync[:, b + 1]
            value = np.sum(r * np.conj(c))
            total += abs(int(value.real)) + abs(int(value.imag))
    return total


def test_bit_form_matches_complex_form():
    print("checking the metric against complex arithmetic")
    rng = np.random.default_rng(3)
    samples = random_samples(rng)
    values = metric(samples, SYNC_WORD)
    for position in list(rng.integers(0, 448, 40)) + [0, 447]:
        assert values[position] == complex_metric(samples, SYNC_WORD, int(position))
    assert values.max() <= 128 and np.all(values % 2 == 0)


def test_first_of_equal_peaks():
    print("checking that the first of equal peaks wins")
    signs = unpack_sign_words([SYNC_WORD])
    samples = np.where(np.tile(signs, (64, 1)) == 1, -64, 64)
    decision = correlate(samples, SYNC_WORD, 0)
    assert decision.position == 0 and decision.peak == metric(samples, SYNC_WORD).max()
    assert metric(samples, SYNC_WORD)[16] == decision.peak


def test_threshold_is_inclusive():
    print("checking the threshold edge")
    rng = np.random.default_rng(4)
    samples = random_samples(rng)
    peak = int(metric(samples, SYNC_WORD).max())
    assert correlate(samples, SYNC_WORD, peak).found
    assert not correlate(samples, SYNC_WORD, peak + 1).found


def test_finds_rotated_bursts():
    rng = np.random.default_rng(5)
    for trial in range(24):
        position = int(rng.integers(0, 448))
        slot = trial % 4
        symbols = preamble_symbols(rng, position, SYNC_WORD, TRAINING[32 * slot:32 * slot + 32])
        impairment = Impairment(frequency=rng.uniform(-3e-4, 3e-4), phase=rng.uniform(0, 2 * np.pi),
                                jones=random_unitary(rng, exchange=trial % 2 == 0), noise=0.05)
        decision = correlate(impair(symbols, impairment, rng), SYNC_WORD, 64)
        print(f"burst {trial}: true {position}, found {decision.position}, peak {decision.peak}")
        assert decision.found and decision.position == position
