# Word formats

from dataclasses import dataclass

import numpy as np

TAU_BITS = 16
FREQ_BITS = 16
PHASE_BITS = 16
JONES_BITS = 10
JONES_NAMES = ("j00_re", "j00_im", "j01_re", "j01_im", "j10_re", "j10_im", "j11_re", "j11_im")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


@dataclass(frozen=True)
class Estimate:
    tau: int = 0
    freq: int = 0
    phase: int = 0
    jones: tuple = (128, 0, 0, 0, 0, 0, 128, 0)

    def pack(self):
        word = to_unsigned(self.tau, TAU_BITS)
        word |= to_unsigned(self.freq, FREQ_BITS) << 16
        word |= to_unsigned(self.phase, PHASE_BITS) << 32
        for index, part in enumerate(self.jones):
            word |= to_unsigned(part, JONES_BITS) << (48 + JONES_BITS * index)
        return word

    @classmethod
    def unpack(cls, word):
        jones = tuple(to_signed(word >> (48 + JONES_BITS * index), JONES_BITS) for index in range(8))
        return cls(tau=to_signed(word, TAU_BITS),
                   freq=to_signed(word >> 16, FREQ_BITS),
                   phase=to_unsigned(word >> 32, PHASE_BITS),
                   jones=jones)

    def matrix(self):
        parts = self.jones
        return [[complex(parts[0], parts[1]), complex(parts[2], parts[3])],
                [complex(parts[4], parts[5]), complex(parts[6], parts[7])]]


DEFAULT_ESTIMATE = Estimate()


def as_estimate(value):
    if isinstance(value, Estimate):
        return value
    return Estimate.unpack(int(value))


@dataclass(frozen=True)
class ScheduleWord:
    onu: int
    slot: int
    tag: int

    def pack(self):
        return (self.onu & 0x3F) | (self.slot & 0x3) << 6 | (self.tag & 0xFFFF) << 8

    @classmethod
    def unpack(cls, word):
        return cls(onu=word & 0x3F, slot=(word >> 6) & 0x3, tag=(word >> 8) & 0xFFFF)


@dataclass(frozen=True)
class Record:
    estimate: Estimate
    onu: int
    slot: int
    sequence: int
    tag: int

    def pack(self):
        word = self.estimate.pack()
        word |= (self.onu & 0x3F) << 128
        word |= (self.slot & 0x3) << 134
        word |= (self.sequence & 0xFF) << 136
        word |= (self.tag & 0xFFFF) << 144
        return word

    @classmethod
    def unpack(cls, word):
        return cls(estimate=Estimate.unpack(word & ((1 << 128) - 1)),
                   onu=(word >> 128) & 0x3F,
                   slot=(word >> 134) & 0x3,
                   sequence=(word >> 136) & 0xFF,
                   tag=(word >> 144) & 0xFFFF)


# Sign words: symbol k in bits 4k+3..4k as Y.Q, Y.I, X.Q, X.I (X.I lowest)
def signs_from_samples(samples):
    samples = np.asarray(samples)
    return (samples < 0).astype(np.int64)


def pack_sign_words(signs):
    rows = np.asarray(signs, dtype=np.int64).reshape(-1, 64)
    return [sum(int(bit) << index for index, bit in enumerate(row)) for row in rows]


def unpack_sign_words(words):
    rows = [[(int(word) >> index) & 1 for index in range(64)] for word in words]
    return np.asarray(rows, dtype=np.int64).reshape(-1, 4)


# Sample words: symbol k of a cycle in bits 32k+31..32k, bytes X.I, X.Q, Y.I, Y.Q from the low end
def pack_sample_words(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 16, 4)
    words = []
    for block in samples:
        word = 0
        for k in range(16):
            for component in range(4):
                word |= (int(block[k, component]) & 0xFF) << (32 * k + 8 * component)
        words.append(word)
    return words


def unpack_sample_words(words):
    samples = np.zeros((len(words) * 16, 4), dtype=np.int64)
    for index, word in enumerate(words):
        for k in range(16):
            for component in range(4):
                samples[index * 16 + k, component] = to_signed(int(word) >> (32 * k + 8 * component), 8)
    return samples
