# Format checks

import numpy as np

from model.formats import (DEFAULT_ESTIMATE, Estimate, Record, ScheduleWord, pack_sample_words,
                           pack_sign_words, unpack_sample_words, unpack_sign_words)


def test_default_estimate_packing():
    print("checking the default estimate")
    word = DEFAULT_ESTIMATE.pack()
    assert (word >> 48) & 0x3FF == 128
    assert (word >> 108) & 0x3FF == 128
    assert word == (128 << 48) | (128 << 108)


def test_record_round_trip():
    rng = np.random.default_rng(1)
    for trial in range(50):
        estimate = Estimate(tau=int(rng.integers(-32768, 32768)), freq=int(rng.integers(-32768, 32768)),
                            phase=int(rng.integers(0, 65536)),
                            jones=tuple(int(v) for v in rng.integers(-512, 512, 8)))
        record = Record(estimate=estimate, onu=int(rng.integers(0, 64)), slot=int(rng.integers(0, 4)),
                        sequence=int(rng.integers(0, 256)), tag=int(rng.integers(0, 65536)))
        word = record.pack()
        assert word >> 160 == 0
        assert Record.unpack(word) == record
        assert Estimate.unpack(estimate.pack()) == estimate
    print("record round trip ok")


def test_record_fields_at_spec_positions():
    print("checking record field positions")
    record = Record(estimate=Estimate(tau=-1, freq=0, phase=0, jones=(0,) * 8), onu=0x2A, slot=3,
                    sequence=0x81, tag=0xBEEF)
    word = record.pack()
    assert word & 0xFFFF == 0xFFFF
    assert (word >> 128) & 0x3F == 0x2A
    assert (word >> 134) & 0x3 == 3
    assert (word >> 136) & 0xFF == 0x81
    assert word >> 144 == 0xBEEF


def test_schedule_word():
    word = ScheduleWord(onu=63, slot=2, tag=0x1234)
    assert word.pack() == 0x1234BF
    assert ScheduleWord.unpack(word.pack()) == word


def test_sign_and_sample_words():
    print("checking sign and sample words")
    rng = np.random.default_rng(2)
    signs = rng.integers(0, 2, (64, 4))
    assert np.array_equal(unpack_sign_words(pack_sign_words(signs)), signs)
    assert pack_sign_words(np.eye(64, dtype=int)[[0, 5]].reshape(-1, 4)[:16])[0] == 1
    samples = rng.integers(-128, 128, (1024, 4))
    words = pack_sample_words(samples)
    assert len(words) == 64 and max(words) >> 512 == 0
    assert np.array_equal(unpack_sample_words(words), samples)

    # symbol 1 Y.Q sits in bits 63:56 of the cycle
    single = np.zeros((16, 4), dtype=int)
    single[1, 3] = -1
    assert pack_sample_words(single)[0] == 0xFF << 56
