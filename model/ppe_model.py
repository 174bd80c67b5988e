# Block model at transaction level

from dataclasses import dataclass, field
from enum import IntEnum

import numpy as np

from model import solver
from model.correlator import correlate
from model.datapath import pass_sums
from model.formats import DEFAULT_ESTIMATE, Record, ScheduleWord
from model.sequencer import DEFAULT_STEPS, ProgramError, play

MIN_LEAD = 16

# Passes a burst gets from the default program
PASSES = 4

# Idle cycles a bench may add inside a preamble, and the guard kept around each uncertain time
IDLE_ALLOWANCE = 100
GUARD = 64


class Outcome(IntEnum):
    RECORD = 0
    NO_WORD = 1
    OVERRUN = 2
    SHORT = 3
    NO_SYNC = 4


def burst_bound(width, passes=PASSES):
    # each pass adds its replay, fill and drain (24) and its solve (80) to a fixed 136
    return passes * (-(-1024 // width) + 104) + 136


def max_lead(width):
    return min(2048, 128 * ((burst_bound(width) - 64) // 128))


def latency_range(width, hold=0, passes=PASSES):
    # Accept any refinement time from 85% of the bound up to the bound, counted from a burst's
    # last preamble cycle, so that no case depends on the exact pass and solver timing. A bench
    # that holds the sequencer halted adds up to its hold to each burst.
    bound = burst_bound(width, passes)
    return (bound * 85 // 100, bound + hold)


def newton_step(estimate, sums, mask):
    return solver.solve(estimate, sums, mask)


@dataclass
class Event:
    """One burst (samples given) or one silent slot (samples None, schedule word only)."""
    spacing: int
    word: int = 0
    lead: int = 0
    samples: np.ndarray = None
    valid_cycles: int = 64
    note: str = ""

    @property
    def silent(self):
        return self.samples is None


@dataclass
class Config:
    sync_word: int
    threshold: int
    training: list
    width: int
    swap_after: int = None
    training_next: list = None
    steps: tuple = DEFAULT_STEPS
    hold: int = 0
    passes: int = PASSES


@dataclass
class BurstResult:
    index: int
    start: int
    sequence: int
    outcome: Outcome = None
    word: ScheduleWord = None
    half: str = None
    position: int = None
    peak: int = None
    estimates: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    record: Record = None
    release: tuple = None


@dataclass
class CaseResult:
    bursts: list
    records: list
    counters: dict
    last_word_out: int
    steps: list = field(default_factory=list)


class AmbiguousCase(ValueError):
    pass


def _slot_words(training, slot):
    return list(training[32 * slot:32 * slot + 32])


def start_cycles(events):
    cycles = []
    now = 0
    for event in events:
        now += event.spacing
        cycles.append(now)
    return cycles


class ScheduleQueue:
    """The one held schedule word and the count of lost words.

    A burst start pairs the held word when its lead is 16 to L_max, and otherwise removes it as
    lost. A newer word replaces it, and it ages out after its lead of L_max. A word that arrives
    in a burst's start cycle is taken after that start. last_out is the latest cycle by which a
    loss has been counted.
    """

    def __init__(self, limit):
        self.limit = limit
        self.held = None
        self.lost = 0
        self.last_out = 0

    def _lose(self, cycle):
        self.lost += 1
        self.last_out = max(self.last_out, cycle)

    def age_out(self, cycle):
        if self.held is not None and cycle - self.held[0] > self.limit:
            self._lose(self.held[0] + self.limit + 2)
            self.held = None

    def arrive(self, cycle, word):
        self.age_out(cycle)
        if self.held is not None:
            self._lose(cycle + 2)
        self.held = (cycle, word)

    def pair(self, cycle):
        self.age_out(cycle)
        if self.held is None:
            return None
        arrival, word = self.held
        self.held = None
        if cycle - arrival >= MIN_LEAD:
            return word
        self._lose(cycle + 2)
        return None

    def finish(self):
        if self.held is not None:
            self._lose(self.held[0] + self.limit + 2)
            self.held = None


class Half:
    def __init__(self, name):
        self.name = name
        self.free_from = (0, 0)

    def free_at(self, cycle):
        """True or False when certain for every latency in range, None when it depends on it."""
        earliest, latest = self.free_from
        if cycle >= latest + GUARD:
            return True
        if cycle < earliest - GUARD:
            return False
        return None


def _allocate(halves, cycle):
    states = [half.free_at(cycle) for half in halves]
    free = [half for half, state in zip(halves, states) if state]
    uncertain = [half for half, state in zip(halves, states) if state is None]
    if not free:
        if uncertain:
            raise AmbiguousCase(f"burst start at {cycle}: whether a half is free depends on the "
                                f"refinement latency ({uncertain[0].free_from})")
        return None

    # either half may be the one taken, so the other keeps the wider window
    taken = free[0]
    for other in uncertain:
        other.free_from = (min(other.free_from[0], taken.free_from[0]), other.free_from[1])
    return taken


class Refinement:
    """Seed table, passes, solver and record register, as the sequencer drives them."""

    def __init__(self, config, events, ready):
        self.config = config
        self.events = events
        self.waiting = list(ready)
        self.training = config.training
        self.seeds = {}
        self.estimate = DEFAULT_ESTIMATE
        self.sums = None
        self.burst = None
        self.records = []

    def pending(self):
        return bool(self.waiting)

    def take(self):
        self.burst = self.waiting.pop(0)
        return self.burst

    def seed_read(self):
        self.estimate = self.seeds.get(self.burst.word.onu, DEFAULT_ESTIMATE)
        self.burst.estimates.append(self.estimate)

    def run_pass(self):
        slot_training = _slot_words(self.training, self.burst.word.slot)
        self.sums = pass_sums(self.events[self.burst.index].samples, self.burst.position,
                              self.estimate, slot_training)
        self.burst.sums.append(self.sums)

    def solve(self, mask):
        if self.sums is None:
            raise ProgramError("SOLVE before any pass since reset")
        self.estimate = newton_step(self.estimate, self.sums, mask)
        self.burst.estimates.append(self.estimate)

    def seed_write(self):
        self.seeds[self.burst.word.onu] = self.estimate

    def emit(self):
        burst = self.burst
        burst.record = Record(estimate=self.estimate, onu=burst.word.onu, slot=burst.word.slot,
                              sequence=burst.sequence, tag=burst.word.tag)
        self.records.append(burst.record)

    def release(self):
        # a swap waits for the first cycle with no burst taken
        if self.config.swap_after is not None and self.burst.index == self.config.swap_after:
            self.training = self.config.training_next
        self.burst = None


def run_case(config, events):
    """Play a case through the block; every outcome must hold for any latency in its range."""
    limit = max_lead(config.width)
    latency = latency_range(config.width, config.hold, config.passes)
    starts = start_cycles(events)
    queue = ScheduleQueue(limit)
    halves = [Half("A"), Half("B")]
    results = []
    sequence = 0
    counters = dict.fromkeys(["BURSTS_DONE", "DROP_OVERRUN", "DROP_NO_WORD", "DROP_NO_SYNC",
                              "DROP_SHORT", "WORDS_LOST", "SEQ_NUMBER"], 0)

    # leave room for every preamble and its idle cycles before the next start
    burst_starts = [(start, event) for start, event in zip(starts, events) if not event.silent]
    for (start, event), (following, _) in zip(burst_starts, burst_starts[1:]):
        if following - start < event.valid_cycles + IDLE_ALLOWANCE:
            raise AmbiguousCase(f"burst start at {following} leaves no room for the preamble "
                                f"that starts at {start}")

    # schedule word arrivals and burst starts in cycle order
    timeline = []
    for index, (event, start) in enumerate(zip(events, starts)):
        if event.lead:
            timeline.append((start - event.lead, 1, index))
        if not event.silent:
            timeline.append((start, 0, index))
    timeline.sort()

    # capture side: pairing, halves and drops
    ready = []
    refine_free = [0, 0]
    pending_short = None
    for cycle, kind, index in timeline:
        event = events[index]
        if kind == 1:
            queue.arrive(cycle, event.word)
            continue

        if pending_short is not None:
            pending_short.free_from = (cycle, cycle)
            pending_short = None

        result = BurstResult(index=index, start=cycle, sequence=sequence)
        sequence = (sequence + 1) % 256
        results.append(result)

        word = queue.pair(cycle)
        if word is None:
            result.outcome = Outcome.NO_WORD
            continue
        result.word = ScheduleWord.unpack(word)

        half = _allocate(halves, cycle)
        if half is None:
            result.outcome = Outcome.OVERRUN
            continue
        result.half = half.name

        if event.valid_cycles < 64:
            following = [s for s, e in zip(starts, events) if s > cycle and not e.silent]
            if not following:
                raise AmbiguousCase(f"short burst {index} is the last burst of the case")
            result.outcome = Outcome.SHORT
            half.free_from = (1 << 40, 1 << 40)
            pending_short = half
            continue

        capture_end = cycle + 64
        decision = correlate(event.samples, config.sync_word, config.threshold)
        result.position = decision.position
        result.peak = decision.peak
        if not decision.found:
            result.outcome = Outcome.NO_SYNC
            half.free_from = (capture_end, capture_end + IDLE_ALLOWANCE + 16)
            continue

        # refinement window for any latency in range, one burst at a time
        earliest = max(capture_end, refine_free[0]) + latency[0]
        latest = max(capture_end + IDLE_ALLOWANCE, refine_free[1]) + latency[1]
        refine_free = [earliest, latest]
        half.free_from = (earliest, latest)
        result.release = (earliest, latest)
        result.outcome = Outcome.RECORD
        ready.append(result)

    # refinement side: the program that the bench loads, over the bursts in start order
    refinement = Refinement(config, events, ready)
    steps, _ = play(refinement, config.steps)
    if refinement.waiting:
        raise ProgramError(f"{len(refinement.waiting)} bursts are never taken")
    for result in ready:
        if len(result.sums) != config.passes:
            raise ProgramError(f"burst {result.index} runs {len(result.sums)} passes, and the "
                               f"case's latency range is for {config.passes}")
    records = refinement.records

    queue.finish()
    for result in results:
        name = {Outcome.RECORD: "BURSTS_DONE", Outcome.NO_WORD: "DROP_NO_WORD",
                Outcome.OVERRUN: "DROP_OVERRUN", Outcome.SHORT: "DROP_SHORT",
                Outcome.NO_SYNC: "DROP_NO_SYNC"}[result.outcome]
        counters[name] += 1
    counters["WORDS_LOST"] = queue.lost
    counters["SEQ_NUMBER"] = sequence
    for name in counters:
        counters[name] &= 0xFFFF
    return CaseResult(bursts=results, records=records, counters=counters,
                      last_word_out=queue.last_out, steps=steps)
