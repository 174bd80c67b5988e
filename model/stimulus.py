# Burst stimulus

from dataclasses import dataclass

import numpy as np

from model.formats import unpack_sign_words

PREAMBLE = 1024
AMPLITUDE = 64
PULSE_SPAN = 24


@dataclass(frozen=True)
class Impairment:
    timing: float = 0.0
    frequency: float = 0.0
    phase: float = 0.0
    jones: tuple = ((1.0, 0.0), (0.0, 1.0))
    noise: float = 0.0
    rolloff: float = 0.25


def symbols_from_signs(signs):
    values = 1 - 2 * np.asarray(signs, dtype=np.int64)
    return np.stack([values[:, 0] + 1j * values[:, 1], values[:, 2] + 1j * values[:, 3]], axis=1)


def random_symbols(rng, count):
    return symbols_from_signs(rng.integers(0, 2, (count, 4)))


def preamble_symbols(rng, position, sync_word, training):
    symbols = random_symbols(rng, PREAMBLE)
    symbols[position:position + 16] = symbols_from_signs(unpack_sign_words([sync_word]))
    symbols[position + 16:position + 528] = symbols_from_signs(unpack_sign_words(training))[:512]
    return symbols


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shaped = pulse * np.cos(np.pi * rolloff * t) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, shaped)


def random_unitary(rng, exchange=False):
    if exchange:
        a = 0.0
        b = np.exp(1j * rng.uniform(0, 2 * np.pi))
    else:
        angle = rng.uniform(0, np.pi / 2)
        a = np.cos(angle) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        b = np.sin(angle) * np.exp(1j * rng.uniform(0, 2 * np.pi))
    common = np.exp(1j * rng.uniform(0, 2 * np.pi))
    return ((common * a, -common * np.conj(b)), (common * b, common * np.conj(a)))


def impair(symbols, impairment, rng):
    """Return 1024 x 4 saturated 8-bit samples of the impaired symbol stream.

    Transmitted symbol m reaches sample time m + timing, so a converged estimate has tau near
    timing (in symbols) relative to the sync word's true position.
    """
    # extend with random symbols on both sides
    lead = random_symbols(rng, PULSE_SPAN)
    tail = random_symbols(rng, PULSE_SPAN)
    stream = np.concatenate([lead, symbols, tail])
    origin = PULSE_SPAN

    # band-limited resampling
    shaped = np.zeros((len(symbols), 2), dtype=complex)
    for delay in range(-PULSE_SPAN, PULSE_SPAN + 1):
        tap = raised_cosine(delay - impairment.timing, impairment.rolloff)
        shaped += tap * stream[origin - delay:origin - delay + len(symbols)]

    # polarization, carrier and noise
    jones = np.asarray(impairment.jones, dtype=complex)
    mixed = shaped @ jones.T
    index = np.arange(len(symbols))
    carrier = np.exp(1j * (2 * np.pi * impairment.frequency * index + impairment.phase))
    mixed = mixed * carrier[:, None]
    noise = rng.normal(0.0, impairment.noise, (len(symbols), 2)) + 1j * rng.normal(0.0, impairment.noise, (len(symbols), 2))
    mixed = (mixed + noise) * AMPLITUDE

    # quantize and saturate
    samples = np.stack([mixed[:, 0].real, mixed[:, 0].imag, mixed[:, 1].real, mixed[:, 1].imag], axis=1)
    return np.clip(np.floor(samples + 0.5), -128, 127).astype(np.int64)


def random_samples(rng):
    return rng.integers(-128, 128, (PREAMBLE, 4)).astype(np.int64)
