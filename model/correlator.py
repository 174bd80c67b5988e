# Sync word correlator

from dataclasses import dataclass

import numpy as np

from model.formats import signs_from_samples, unpack_sign_words

POSITIONS = 448


@dataclass(frozen=True)
class SyncDecision:
    position: int
    peak: int
    found: bool


def metric(samples, sync_word):
    received = signs_from_samples(samples)[:POSITIONS + 15]
    sync = unpack_sign_words([sync_word])
    offsets = np.arange(POSITIONS)[:, None] + np.arange(16)[None, :]
    window = received[offsets]
    total = np.zeros(POSITIONS, dtype=np.int64)
    for a in (0, 2):
        r_i = window[:, :, a]
        r_q = window[:, :, a + 1]
        for b in (0, 2):
            c_i = sync[:, b]
            c_q = sync[:, b + 1]
            real = 32 - 2 * ((r_i ^ c_i) + (r_q ^ c_q)).sum(axis=1)
            imag = 2 * (r_i ^ c_q).sum(axis=1) - 2 * (r_q ^ c_i).sum(axis=1)
            total += np.abs(real) + np.abs(imag)
    return total


def correlate(samples, sync_word, threshold):
    values = metric(samples, sync_word)
    position = int(np.argmax(values))
    peak = int(values[position])
    return SyncDecision(position=position, peak=peak, found=peak >= threshold)
