# Sequencer model checks

import re
from dataclasses import dataclass, replace

import pytest

from model import make_cases, sequencer
from model.datapath import pass_sums
from model.formats import DEFAULT_ESTIMATE
from model.microcode import (DEFAULT_PROGRAM, FLOW_HALT, FLOW_JUMP, FLOW_LOOP, WAIT_NONE,
                             WAIT_OUTPUT, WAIT_PASS, WAIT_READY, WAIT_SEED, WAIT_SOLVE, encode)
from model.ppe_model import run_case
from model.sequencer import (ProgramError, Step, halt, load_steps, play, resume, run, seq_pc, stop,
                             stop_idle, stop_solve, store)
from model.solver import solve

WIDTH = make_cases.replay_width()
HALTING_EMIT = make_cases.with_field(DEFAULT_PROGRAM[5], "flow", FLOW_HALT)
ONE_BURST = ["take", "seed_read"] + ["pass", "solve 15"] * 4 + ["seed_write", "emit", "release"]


@dataclass
class Burst:
    index: int


class Units:
    """Stand-in for the block that logs each action."""

    def __init__(self, bursts):
        self.waiting = list(range(bursts))
        self.log = []

    def pending(self):
        return bool(self.waiting)

    def take(self):
        self.log.append("take")
        return Burst(self.waiting.pop(0))

    def seed_read(self):
        self.log.append("seed_read")

    def run_pass(self):
        self.log.append("pass")

    def solve(self, mask):
        self.log.append(f"solve {mask}")

    def seed_write(self):
        self.log.append("seed_write")

    def emit(self):
        self.log.append("emit")

    def release(self):
        self.log.append("release")


def steps_for(program, *more):
    return load_steps(program) + [seq_pc(0), run()] + list(more)


def halting_program():
    program = list(DEFAULT_PROGRAM)
    program[5] = HALTING_EMIT
    return program


def test_default_program_order():
    units = Units(3)
    played, machine = play(units, sequencer.DEFAULT_STEPS)
    print(" ".join(units.log[:len(ONE_BURST)]))
    assert units.log == ONE_BURST * 3
    assert machine.records == 3 and machine.halted and machine.burst is None


def test_halting_word_and_restart():
    units = Units(2)
    played, _ = play(units, steps_for(halting_program(), halt(), run(), halt()))
    halts = [step for step in played if step.kind == sequencer.STEP_HALT]
    print(halts)
    assert [(step.pc, step.busy, step.records) for step in halts] == [(6, 0, 1), (6, 0, 2)]
    assert units.log == ONE_BURST * 2


@pytest.mark.parametrize("pass_number, resume, solves", [(2, 3, 4), (4, 4, 3), (2, 2, 4),
                                                         (1, 1, 4)])
def test_stop_and_resume(pass_number, resume, solves):
    units = Units(1)
    played, _ = play(units, steps_for(halting_program(), stop(0, pass_number, hold=10),
                                      seq_pc(resume), run(), halt()))
    stopped = next(step for step in played if step.kind == sequencer.STEP_STOP)
    print(f"stop in pass {pass_number}, resume at {resume}: {units.log}")
    assert (stopped.pc, stopped.busy, stopped.records) == (3, 1, 0)
    assert units.log.count("solve 15") == solves
    assert units.log.count("seed_read") == (2 if resume == 1 else 1)
    assert units.log[-3:] == ["seed_write", "emit", "release"]


@pytest.mark.parametrize("pass_number, pc", [(1, 2), (2, 2), (3, 2), (4, 4)])
def test_stop_in_solve_moves_pc(pass_number, pc):
    # the loop word has counted its pass, so only the word that FLOW picks resumes exactly
    units = Units(1)
    played, _ = play(units, steps_for(halting_program(), stop_solve(0, pass_number, hold=10),
                                      resume(), run(), halt()))
    stopped = next(step for step in played if step.kind == sequencer.STEP_STOP_SOLVE)
    resumed = next(step for step in played if step.kind == sequencer.STEP_RESUME)
    print(f"stop in the solve after pass {pass_number}: PC {stopped.pc}, {units.log}")
    assert (stopped.pc, stopped.busy, stopped.records) == (pc, 1, 0)
    assert resumed.pc == pc
    assert units.log == ONE_BURST

    # resuming at the loop word runs its solve again, after the loop counter has counted it
    units = Units(1)
    play(units, steps_for(halting_program(), stop_solve(0, pass_number, hold=10),
                          seq_pc(make_cases.SOLVE_WORD), run(), halt()))
    assert units.log.count("solve 15") == 5 - (pass_number < 4)
    assert units.log.count("pass") == 4 - (pass_number < 4)


def test_idle_stop_keeps_word():
    units = Units(1)
    played, machine = play(units, steps_for(halting_program(), stop_idle(hold=10), resume(), run(),
                                            halt()))
    stopped = next(step for step in played if step.kind == sequencer.STEP_STOP_IDLE)
    resumed = next(step for step in played if step.kind == sequencer.STEP_RESUME)
    print(f"idle stop: PC {stopped.pc}, resumed at {resumed.pc}: {units.log}")
    assert (stopped.pc, stopped.busy, stopped.records) == (0, 0, 0)
    assert resumed.pc == 0
    assert units.log == ONE_BURST
    assert machine.records == 1


def test_idle_stop_keeps_loop_count():
    # a word that loads the loop counter and waits for a burst loads it again on the resume
    program = halting_program()
    program[0] = encode(load=1, count=1, wait=WAIT_READY)
    program[1] = encode(take=1, seed_read=1, wait=WAIT_SEED)
    units = Units(1)
    played, _ = play(units, steps_for(program, stop_idle(), resume(), run(), halt()))
    assert next(step for step in played if step.kind == sequencer.STEP_STOP_IDLE).pc == 0
    assert units.log.count("pass") == 2


def test_loop_count_sets_passes():
    program = list(DEFAULT_PROGRAM)
    program[1] = encode(take=1, seed_read=1, load=1, count=1, wait=WAIT_SEED)
    units = Units(1)
    play(units, steps_for(program))
    assert units.log.count("pass") == 2 and units.log.count("solve 15") == 2


def test_ignored_actions():
    # PASS and SOLVE with no burst taken, RELEASE in the take word, SEED_WRITE with SEED_READ
    program = list(DEFAULT_PROGRAM)
    program[0] = encode(**{"pass": 1}, solve=1, wait=WAIT_READY)
    program[1] = encode(take=1, seed_read=1, seed_write=1, release=1, load=1, count=3,
                        wait=WAIT_SEED)
    units = Units(2)
    play(units, steps_for(program))
    assert units.log == ONE_BURST * 2

    # TAKE with a burst already taken
    program = list(DEFAULT_PROGRAM)
    program[2] = encode(take=1, **{"pass": 1}, wait=WAIT_PASS)
    units = Units(2)
    play(units, steps_for(program))
    assert units.log == ONE_BURST * 2


def faulty(word_changes):
    program = list(DEFAULT_PROGRAM) + [0] * 2
    for address, word in word_changes.items():
        program[address] = word
    return program


FAULTS = {
    "take without a wait": steps_for(faulty({0: encode(wait=WAIT_NONE)})),
    "two operations": steps_for(faulty({2: encode(**{"pass": 1}, solve=1, wait=WAIT_PASS)})),
    "operation still running": steps_for(faulty({2: encode(**{"pass": 1}, wait=WAIT_NONE)})),
    "emit with no wait for the register": steps_for(faulty({4: encode(wait=WAIT_NONE)})),
    "emit with a solve": steps_for(faulty({5: encode(solve=1, emit=1, release=1,
                                                     wait=WAIT_SEED, flow=FLOW_JUMP)})),
    "release with no record": steps_for(faulty({5: encode(seed_write=1, release=1,
                                                          wait=WAIT_SEED, flow=FLOW_JUMP)})),
    "endless loop": steps_for(faulty({2: encode(flow=FLOW_JUMP, next=2)})),
    "store while running": steps_for(DEFAULT_PROGRAM, store(0, 0)),
    "halt that never comes": steps_for(DEFAULT_PROGRAM, halt()),
    "stop on a word that does not wait": steps_for(
        faulty({2: encode(**{"pass": 1}, wait=WAIT_NONE), 3: encode(wait=WAIT_PASS),
                4: encode(solve=1, mask=15, wait=WAIT_SOLVE, flow=FLOW_LOOP, next=2),
                5: encode(wait=WAIT_OUTPUT),
                6: encode(seed_write=1, emit=1, release=1, wait=WAIT_SEED, flow=FLOW_JUMP)}),
        stop(0, 1)),
    "seed read with no burst": steps_for(faulty({0: encode(seed_read=1, wait=WAIT_READY)})),
}


@pytest.mark.parametrize("name", FAULTS)
def test_program_faults_refused(name):
    print(f"refusing: {name}")
    with pytest.raises(ProgramError):
        play(Units(2), FAULTS[name])


def test_step_words():
    steps = [store(31, (1 << 48) - 1), seq_pc(17), run(), halt(),
             Step(sequencer.STEP_STOP, burst=9, pass_number=4, hold=600, pc=2, busy=1,
                  records=9),
             Step(sequencer.STEP_STOP_SOLVE, burst=11, pass_number=3, hold=600, pc=2, busy=1,
                  records=11),
             Step(sequencer.STEP_STOP_IDLE, hold=300, records=13),
             Step(sequencer.STEP_RESUME, pc=4)]
    for step in steps:
        assert Step.unpack(step.pack()) == step
    assert steps[0].pack() == 0x101F_FFFF_FFFF_FFFF
    assert steps[4].pack() == 0x5258_0409_0009_0102
    assert steps[5].pack() == 0x6258_030B_000B_0102
    assert steps[6].pack() == 0x712C_0000_000D_0000
    assert steps[7].pack() == 0x8000_0000_0000_0004
    for bad in (store(32, 0), stop(256, 1), stop(1, 1, hold=4096)):
        with pytest.raises(ValueError):
            bad.check()


# Whole block
@pytest.fixture(scope="module")
def program_case():
    return make_cases.build_case("program", WIDTH)


def test_default_program_matches_direct_steps():
    builder, config, _, result = make_cases.build_case("onu_repeat", WIDTH)
    seeds = {}
    for burst in result.bursts:
        samples = builder.events[burst.index].samples
        training = config.training[32 * burst.word.slot:32 * burst.word.slot + 32]
        estimate = seeds.get(burst.word.onu, DEFAULT_ESTIMATE)
        for _ in range(4):
            estimate = solve(estimate, pass_sums(samples, burst.position, estimate, training), 15)
        seeds[burst.word.onu] = estimate
        assert burst.record.estimate == estimate


def test_program_case_halts(program_case):
    _, config, _, result = program_case
    halts = [step for step in result.steps if step.kind in sequencer.HALTS]
    print(f"{len(halts)} halts, {len(result.steps)} steps")
    assert [step.records for step in halts if step.kind == sequencer.STEP_HALT] == list(range(1, 17))
    assert all((step.pc, step.busy) == (6, 0) for step in halts if step.kind == sequencer.STEP_HALT)
    stops = [(step.kind, step.burst, step.pass_number, step.pc, step.busy) for step in halts
             if step.kind != sequencer.STEP_HALT]
    in_pass, in_solve = sequencer.STEP_STOP, sequencer.STEP_STOP_SOLVE
    idle = sequencer.STEP_STOP_IDLE
    assert stops == [(in_pass, 1, 2, 3, 1), (in_solve, 3, 1, 2, 1), (in_solve, 5, 2, 2, 1),
                     (in_solve, 7, 3, 2, 1), (in_pass, 9, 4, 3, 1), (in_solve, 11, 4, 4, 1),
                     (idle, 0, 0, 0, 0)]
    resumes = [step.pc for step in result.steps if step.kind == sequencer.STEP_RESUME]
    assert resumes == [3, 2, 2, 2, 4, 0]


def test_program_case_stops_keep_records(program_case, monkeypatch):
    # every stop resumed at STATUS.PC leaves the record and the seed of an uninterrupted run
    builder, config, _, result = program_case
    kept = {record: stop for record, stop in make_cases.PROGRAM_STOPS.items()
            if stop[2] is not None}
    monkeypatch.setattr(make_cases, "PROGRAM_STOPS", kept)
    plain = make_cases.program_steps(list(range(16)))
    assert len(plain) < len(config.steps)
    assert records_with(config, builder, plain) == result.records
    for burst in make_cases.PROGRAM_SEEDED:
        following = result.bursts[burst + 1]
        assert following.word.onu == result.bursts[burst].word.onu
        assert following.estimates[0] == result.bursts[burst].estimates[-1]


def test_program_case_masks(program_case):
    _, _, _, result = program_case
    for burst, mask in zip(result.bursts, make_cases.PROGRAM_MASKS):
        before, after = burst.estimates[0], burst.estimates[-1]
        kept = {"tau": 1, "freq": 2, "phase": 4, "jones": 8}
        for name, bit in kept.items():
            if not mask & bit:
                assert getattr(after, name) == getattr(before, name), (burst.index, name)
    assert len(result.bursts[9].estimates) == 4
    assert all(len(burst.estimates) == 5 for burst in result.bursts if burst.index != 9)


def records_with(config, builder, steps):
    return run_case(replace(config, steps=tuple(steps)), builder.events).records


def test_altered_program_changes_records(program_case):
    builder, config, _, result = program_case
    steps = list(config.steps)

    # resume burst 9 at the solve in place of after it: four solves
    resume = steps.index(seq_pc(make_cases.SOLVE_WORD + 1))
    altered = records_with(config, builder, steps[:resume] + [seq_pc(make_cases.SOLVE_WORD)]
                           + steps[resume + 1:])
    changed = [index for index, (a, b) in enumerate(zip(altered, result.records)) if a != b]
    print(f"resume at the solve: records {changed} change")
    assert 9 in changed

    # another solve mask for burst 4, whose ONU comes back in no later burst
    mask_steps = [index for index, step in enumerate(steps) if step.kind == sequencer.STEP_STORE
                  and step.address == make_cases.SOLVE_WORD]
    fifth = mask_steps[4]
    word = make_cases.with_field(steps[fifth].word, "mask", 15)
    altered = records_with(config, builder, steps[:fifth] + [store(make_cases.SOLVE_WORD, word)]
                           + steps[fifth + 1:])
    changed = [index for index, (a, b) in enumerate(zip(altered, result.records)) if a != b]
    print(f"mask 15 for burst 4: records {changed} change")
    assert changed == [4]

    # the same steps give the same records
    assert records_with(config, builder, steps) == result.records


# Programs that the bench's package types in
PACKAGE = make_cases.TOP.parent.parent / "tb" / "ppe_tb_pkg.sv"


def package_program(name):
    text = PACKAGE.read_text()
    body = text[text.index(f"{name} ["):]
    body = body[:body.index("};")]
    return [int(word.replace("_", ""), 16) for word in re.findall(r"48'h([0-9A-Fa-f_]+)", body)]


def test_bench_default_program():
    assert tuple(package_program("DEFAULT_PROGRAM")) == DEFAULT_PROGRAM


def test_short_program_emits_the_seed():
    # the bench predicts each record of its short program as the header and the default estimate
    program = package_program("SHORT_PROGRAM")
    print("short program:", " ".join(f"{word:012x}" for word in program))
    units = Units(3)
    play(units, steps_for(program))
    assert units.log == ["take", "seed_read", "emit", "release"] * 3

    builder, config, _, _ = make_cases.build_case("onu_repeat", WIDTH)
    result = run_case(replace(config, steps=tuple(steps_for(program)), passes=0), builder.events)
    assert [record.estimate for record in result.records] == [DEFAULT_ESTIMATE] * 5
    assert all(len(burst.sums) == 0 for burst in result.bursts)
