# Block model checks

import numpy as np
import pytest

from model.formats import DEFAULT_ESTIMATE, ScheduleWord
from model.make_cases import SYNC_WORD, TRAINING, TRAINING_NEXT, replay_width
from model.ppe_model import (AmbiguousCase, Config, Event, Outcome, burst_bound, latency_range,
                             max_lead, run_case)
from model.stimulus import random_samples

RNG = np.random.default_rng(12)
NOISE = random_samples(RNG)

# spacings at the width the block is built with
WIDTH = replay_width()
SPACING = burst_bound(WIDTH)
LIMIT = max_lead(WIDTH)
FIRST = SPACING + 400


def word(onu, tag=0, slot=0):
    return ScheduleWord(onu=onu, slot=slot, tag=tag).pack()


def burst(spacing, lead, onu=1, valid_cycles=64, tag=0):
    return Event(spacing=spacing, word=word(onu, tag) if lead else 0, lead=lead, samples=NOISE,
                 valid_cycles=valid_cycles)


def run(events, **extra):
    return run_case(Config(sync_word=SYNC_WORD, threshold=0, training=TRAINING, width=WIDTH,
                           **extra), events)


def outcomes(result):
    return [burst.outcome for burst in result.bursts]


def test_lead_limit_table():
    print("checking S_min and L_max for each width")
    assert [burst_bound(w) for w in (1, 2, 3)] == [4648, 2600, 1920]
    assert [max_lead(w) for w in (1, 2, 3)] == [2048, 2048, 1792]
    assert [latency_range(w) for w in (1, 2)] == [(3950, 4648), (2210, 2600)]


def test_lead_window_edges():
    for lead, expected in ((16, Outcome.RECORD), (15, Outcome.NO_WORD), (LIMIT, Outcome.RECORD),
                           (LIMIT + 1, Outcome.NO_WORD), (0, Outcome.NO_WORD)):
        result = run([burst(FIRST, lead)])
        print(f"lead {lead}: {result.bursts[0].outcome.name}")
        assert result.bursts[0].outcome == expected
        assert result.counters["WORDS_LOST"] == (0 if expected == Outcome.RECORD or lead == 0 else 1)


def silent(spacing, lead, onu, tag=0):
    return Event(spacing=spacing, word=word(onu, tag), lead=lead)


def tags(result):
    return [record.tag for record in result.records]


def test_silent_slot_word_replaced_by_the_next():
    print("checking a silent slot between two bursts at the closest spacing")
    # the silent slot's word is 1,100 cycles ahead of the next burst, inside the lead window
    events = [burst(FIRST, 100, onu=30, tag=0x7000), burst(SPACING, 100, onu=31, tag=0x7001),
              silent(SPACING - 1000, 100, onu=40, tag=0x7EEE),
              burst(1000, 100, onu=32, tag=0x7002), burst(SPACING, 100, onu=33, tag=0x7003)]
    result = run(events)
    assert outcomes(result) == [Outcome.RECORD] * 4
    assert tags(result) == [0x7000, 0x7001, 0x7002, 0x7003]
    assert [record.onu for record in result.records] == [30, 31, 32, 33]
    assert result.counters["WORDS_LOST"] == 1


def test_burst_start_removes_unpaired_word():
    print("checking a late word before a burst 1,000 cycles later")
    events = [burst(FIRST, 8, onu=6, tag=6), burst(1000, 500, onu=7, tag=7)]
    result = run(events)
    assert outcomes(result) == [Outcome.NO_WORD, Outcome.RECORD]
    assert tags(result) == [7]
    assert result.counters["WORDS_LOST"] == 1


def test_word_in_start_cycle_waits():
    print("checking a word that arrives with a burst start")
    events = [burst(FIRST, 0), burst(1200, 1200, onu=9)]
    result = run(events)
    assert outcomes(result) == [Outcome.NO_WORD, Outcome.RECORD]
    assert result.records[0].onu == 9


def test_word_in_another_burst_start_cycle_kept():
    print("checking a word sent in the cycle of the previous burst's start")
    events = [burst(FIRST, 600, onu=4, tag=4), burst(1500, 1500, onu=5, tag=5)]
    result = run(events)
    assert outcomes(result) == [Outcome.RECORD, Outcome.RECORD]
    assert tags(result) == [4, 5]
    assert result.counters["WORDS_LOST"] == 0


def test_age_out_at_lead_limit():
    print("checking the age-out at lead L_max")
    # a silent slot's word reaches L_max in the cycle in which the next word arrives
    events = [silent(FIRST, 1000, onu=22, tag=22), burst(LIMIT - 1000 + 500, 500, onu=11, tag=11)]
    result = run(events)
    assert outcomes(result) == [Outcome.RECORD]
    assert tags(result) == [11]
    assert result.counters["WORDS_LOST"] == 1
    assert result.last_word_out == FIRST - 1000 + LIMIT + 2

    # a word one cycle earlier replaces it, with the same count
    events = [silent(FIRST, 1000, onu=22, tag=22), burst(LIMIT - 1000 + 499, 499, onu=11, tag=11)]
    result = run(events)
    assert tags(result) == [11] and result.counters["WORDS_LOST"] == 1


def test_silent_slot_words_age_out():
    print("checking silent slots whose words age out")
    events = [silent(FIRST, 1000 - 10 * n, onu=20 + n) for n in range(5)]
    events.append(burst(FIRST, 500))
    result = run(events)
    assert result.counters["WORDS_LOST"] == 5
    assert result.last_word_out > 0


def test_missing_word_after_silent_slot_takes_its_word():
    print("checking the limit: a missing word after a silent slot whose word is still held")
    events = [silent(FIRST, 100, onu=40, tag=0x7EEE), burst(1000, 0, onu=32)]
    result = run(events)
    assert tags(result) == [0x7EEE]


def test_word_ahead_of_the_previous_start_pairs_early():
    print("checking a word sent before the previous slot's start, which the MAC must not do")
    events = [burst(FIRST, 600, onu=5, tag=5), burst(300, 500, onu=6, tag=6)]
    result = run(events)
    assert outcomes(result) == [Outcome.RECORD, Outcome.NO_WORD]
    assert tags(result) == [6]
    assert result.counters["WORDS_LOST"] == 1


def test_drop_order_and_sequence_numbers():
    print("checking drop order, counters and sequence numbers")
    events = [burst(FIRST, 600, onu=1), burst(200, 150, onu=2), burst(200, 120, onu=3),
              burst(200, 0, onu=4), burst(SPACING, 600, onu=5, valid_cycles=10),
              burst(SPACING, 600, onu=6)]
    result = run(events)
    assert outcomes(result) == [Outcome.RECORD, Outcome.RECORD, Outcome.OVERRUN, Outcome.NO_WORD,
                                Outcome.SHORT, Outcome.RECORD]
    assert [record.sequence for record in result.records] == [0, 1, 5]
    assert result.counters == {"BURSTS_DONE": 3, "DROP_OVERRUN": 1, "DROP_NO_WORD": 1,
                               "DROP_NO_SYNC": 0, "DROP_SHORT": 1, "WORDS_LOST": 0, "SEQ_NUMBER": 6}


def test_no_sync_frees_half():
    events = [burst(FIRST, 600), burst(SPACING, 600), burst(SPACING, 600)]
    result = run_case(Config(sync_word=SYNC_WORD, threshold=129, training=TRAINING, width=WIDTH),
                      events)
    assert outcomes(result) == [Outcome.NO_SYNC] * 3
    assert result.counters["DROP_NO_SYNC"] == 3


def test_latency_dependent_case_is_refused():
    print("checking that an outcome that depends on latency is refused")
    # the third start falls inside the first burst's refinement window
    middle = 64 + sum(latency_range(WIDTH)) // 2 - 200
    events = [burst(FIRST, 600), burst(200, 150), burst(middle, 600)]
    with pytest.raises(AmbiguousCase):
        run(events)
    with pytest.raises(AmbiguousCase):
        run([burst(FIRST, 600, valid_cycles=20)])
    with pytest.raises(AmbiguousCase):
        run([burst(FIRST, 600), burst(150, 600)])


def test_seed_chain_and_swap():
    print("checking seeds and the training swap")
    events = [burst(FIRST, 600, onu=7), burst(SPACING, 600, onu=8), burst(SPACING, 600, onu=7),
              burst(SPACING, 600, onu=8)]
    plain = run(events)
    first, other, again, last = plain.bursts
    assert first.estimates[0] == DEFAULT_ESTIMATE and other.estimates[0] == DEFAULT_ESTIMATE
    assert again.estimates[0] == first.estimates[-1]
    assert last.estimates[0] == other.estimates[-1]

    swapped = run(events, swap_after=1, training_next=TRAINING_NEXT)
    assert swapped.records[:2] == plain.records[:2]
    assert swapped.records[2:] != plain.records[2:]
