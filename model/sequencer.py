# Sequencer at transaction level

from dataclasses import dataclass, replace

from model.microcode import (DEFAULT_PROGRAM, FLOW_HALT, FLOW_JUMP, FLOW_LOOP, WAIT_OUTPUT,
                             WAIT_PASS, WAIT_READY, WAIT_SEED, WAIT_SOLVE, decode)

STORE_SIZE = 32

# Words that the sequencer may run without a burst to wait for before a program counts as stuck
STEP_LIMIT = 4096

# Bench steps
(STEP_STORE, STEP_SEQ_PC, STEP_RUN, STEP_HALT, STEP_STOP, STEP_STOP_SOLVE, STEP_STOP_IDLE,
 STEP_RESUME) = range(1, 9)
STEP_NAMES = {STEP_STORE: "store", STEP_SEQ_PC: "seq_pc", STEP_RUN: "run", STEP_HALT: "halt",
              STEP_STOP: "stop", STEP_STOP_SOLVE: "stop in a solve", STEP_STOP_IDLE: "idle stop",
              STEP_RESUME: "resume"}

# Steps after which the sequencer is halted, with what the model expects to see
HALTS = (STEP_HALT, STEP_STOP, STEP_STOP_SOLVE, STEP_STOP_IDLE)

UNIT_OF = {"seed_read": "seed", "seed_write": "seed", "pass": "pass", "solve": "solve"}
WAIT_UNIT = {WAIT_SEED: "seed", WAIT_PASS: "pass", WAIT_SOLVE: "solve"}


class ProgramError(ValueError):
    """A program or step list whose effect the specification leaves to timing or does not define."""


@dataclass(frozen=True)
class Step:
    """One bench action on the sequencer, and for halts what the model expects to see."""
    kind: int
    address: int = 0
    word: int = 0
    burst: int = 0
    pass_number: int = 0
    hold: int = 0
    pc: int = 0
    busy: int = 0
    records: int = 0

    def pack(self):
        value = self.kind << 60
        if self.kind == STEP_STORE:
            return value | self.address << 48 | self.word
        if self.kind == STEP_SEQ_PC:
            return value | self.address
        if self.kind == STEP_RESUME:
            return value | self.pc
        if self.kind in HALTS:
            value |= self.pc | self.busy << 8 | self.records << 16
            value |= self.burst << 32 | self.pass_number << 40 | self.hold << 48
        return value

    @classmethod
    def unpack(cls, value):
        kind = value >> 60
        if kind == STEP_STORE:
            return cls(kind, address=(value >> 48) & 0x1F, word=value & ((1 << 48) - 1))
        if kind == STEP_SEQ_PC:
            return cls(kind, address=value & 0x1F)
        if kind == STEP_RESUME:
            return cls(kind, pc=value & 0x1F)
        if kind in HALTS:
            return cls(kind, pc=value & 0x1F, busy=(value >> 8) & 1,
                       records=(value >> 16) & 0xFFFF, burst=(value >> 32) & 0xFF,
                       pass_number=(value >> 40) & 0xFF, hold=(value >> 48) & 0xFFF)
        return cls(kind)

    def check(self):
        limits = {"address": 32, "word": 1 << 48, "burst": 256, "pass_number": 256,
                  "hold": 1 << 12, "pc": 32, "busy": 2, "records": 1 << 16}
        for name, limit in limits.items():
            if not 0 <= getattr(self, name) < limit:
                raise ValueError(f"{STEP_NAMES.get(self.kind, self.kind)} step: {name} = "
                                 f"{getattr(self, name)} does not fit")


def store(address, word):
    return Step(STEP_STORE, address=address, word=word)


def seq_pc(address):
    return Step(STEP_SEQ_PC, address=address)


def run():
    return Step(STEP_RUN)


def halt():
    """Wait for the sequencer to halt by itself, at a halting word."""
    return Step(STEP_HALT)


def stop(burst, pass_number, hold=0):
    """Clear CTRL.RUN during the given pass of a burst, then hold the sequencer halted."""
    return Step(STEP_STOP, burst=burst, pass_number=pass_number, hold=hold)


def stop_solve(burst, pass_number, hold=0):
    """Clear CTRL.RUN during the solve after the given pass of a burst, then hold it halted."""
    return Step(STEP_STOP_SOLVE, burst=burst, pass_number=pass_number, hold=hold)


def stop_idle(hold=0):
    """Clear CTRL.RUN while the sequencer waits for a burst that has not come yet."""
    return Step(STEP_STOP_IDLE, hold=hold)


def resume():
    """Write SEQ_PC with STATUS.PC, the word at which the halted program goes on."""
    return Step(STEP_RESUME)


def load_steps(program, start=0):
    return [store(start + offset, word) for offset, word in enumerate(program)]


DEFAULT_STEPS = tuple(load_steps(DEFAULT_PROGRAM) + [seq_pc(0), run()])


@dataclass(frozen=True)
class Halt:
    pc: int
    busy: bool
    records: int


class Sequencer:
    """Runs the microcode store word by word against the units of a block.

    The units object gives pending() (bursts that are or will become ready), take() (the
    oldest, an object whose index is its event's), seed_read(), run_pass(), solve(mask),
    seed_write(), emit() and release(), each on the burst that is taken. A wait ends once what
    it waits for has happened, so only the order of actions is modelled, never their cycles.
    Where that order would depend on cycles, ProgramError is raised.
    """

    def __init__(self, units):
        self.units = units
        self.store = [0] * STORE_SIZE
        self.halted = True
        self.pc = 0
        self.seq_pc = 0
        self.loop = 0
        self.burst = None
        self.passes = 0
        self.records = 0
        self.ready_seen = False
        self.output_free = True
        self.emitted = False
        self.running = set()

    # Bench side
    def write_store(self, address, word):
        if not self.halted:
            raise ProgramError(f"store word {address} written while the sequencer runs")
        decode(word)
        self.store[address % STORE_SIZE] = word

    def write_seq_pc(self, address):
        if not self.halted:
            raise ProgramError("SEQ_PC written while the sequencer runs")
        self.seq_pc = address % STORE_SIZE

    def run(self, stop_at=None):
        """Start at SEQ_PC; return the Halt, or None once it waits for a burst that never comes.

        stop_at is (STEP_STOP, burst, pass) or (STEP_STOP_SOLVE, burst, pass) for CTRL.RUN
        cleared while that pass or the solve after it runs, or (STEP_STOP_IDLE,) for CTRL.RUN
        cleared at the first wait for a burst, before the burst is ready.
        """
        if not self.halted:
            raise ProgramError("CTRL.RUN set while the sequencer runs")
        self.halted = False
        self.pc = self.seq_pc
        steps = 0
        while True:
            fields = decode(self.store[self.pc])
            stopping = self._enter(fields, stop_at)

            # wait; a wait for a burst that RUN ends keeps its word and the loop count
            wait = fields["wait"]
            if wait == WAIT_READY:
                if stop_at is not None and stop_at[0] == STEP_STOP_IDLE:
                    self.halted = True
                    return Halt(self.pc, self.burst is not None, self.records)
                if not self.units.pending():
                    if stop_at is not None:
                        raise ProgramError(f"the sequencer waits for a burst at word {self.pc} "
                                           f"before pass {stop_at[2]} of burst {stop_at[1]}")
                    self._finish()
                    self.halted = True
                    return None
                self.ready_seen = True
                steps = 0
            elif wait in WAIT_UNIT:
                self.running.discard(WAIT_UNIT[wait])
            elif wait == WAIT_OUTPUT:
                self.output_free = True

            # next word, also where a halt at the end of this word leaves the PC
            flow = fields["flow"]
            if flow == FLOW_JUMP:
                self.pc = fields["next"]
            elif flow == FLOW_LOOP and self.loop:
                self.loop -= 1
                self.pc = fields["next"]
            else:
                self.pc = (self.pc + 1) % STORE_SIZE
            if stopping or flow == FLOW_HALT:
                self.halted = True
                return Halt(self.pc, self.burst is not None, self.records)
            steps += 1
            if steps > STEP_LIMIT:
                raise ProgramError(f"{STEP_LIMIT} words run without a wait for a burst")

    # One word's actions, in the order of their bits
    def _enter(self, fields, stop_at):
        pc = self.pc
        actions = [name for name in ("take", "seed_read", "pass", "solve", "seed_write", "emit",
                                     "release") if fields[name]]
        started = []

        if self.running and any(name != "take" for name in actions):
            raise ProgramError(f"word {pc} acts while {sorted(self.running)} started by an "
                               "earlier word may still run")

        # a TAKE with a burst taken, or with none left to come, is ignored
        taken_here = False
        if "take" in actions and self.burst is None:
            if self.ready_seen:
                self.burst = self.units.take()
                self.passes = 0
                self.emitted = False
                self.ready_seen = False
                taken_here = True
            elif self.units.pending():
                raise ProgramError(f"TAKE at word {pc} without a wait for a ready burst")

        for name in ("seed_read", "pass", "solve", "seed_write"):
            if name not in actions:
                continue
            if name in ("pass", "solve") and self.burst is None:
                continue
            if name == "seed_write" and "seed_read" in started:
                continue
            if self.burst is None:
                raise ProgramError(f"{name.upper()} at word {pc} with no burst taken")
            started.append(name)
        if len(started) > 1:
            raise ProgramError(f"word {pc} starts {' and '.join(started)}, whose order of "
                               "completion depends on timing")

        if fields["load"]:
            self.loop = fields["count"]

        for name in started:
            if name == "seed_read":
                self.units.seed_read()
            elif name == "pass":
                self.units.run_pass()
                self.passes += 1
            elif name == "solve":
                self.units.solve(fields["mask"])
            else:
                self.units.seed_write()
            if WAIT_UNIT.get(fields["wait"]) != UNIT_OF[name]:
                self.running.add(UNIT_OF[name])

        if "emit" in actions:
            if self.burst is None:
                raise ProgramError(f"EMIT at word {pc} with no burst taken")
            if set(started) & {"seed_read", "solve"}:
                raise ProgramError(f"EMIT at word {pc} in the word that changes the estimate")
            if not self.output_free:
                raise ProgramError(f"EMIT at word {pc} with no wait for a free record register "
                                   "since the last EMIT")
            if self.emitted:
                raise ProgramError(f"EMIT at word {pc}: a second record for one burst")
            self.units.emit()
            self.records += 1
            self.output_free = False
            self.emitted = True

        if "release" in actions and self.burst is not None and not taken_here:
            if "pass" in started:
                raise ProgramError(f"RELEASE at word {pc} frees the half that its PASS replays")
            if not self.emitted:
                raise ProgramError(f"RELEASE at word {pc} of a burst with no record")
            self.units.release()
            self.burst = None

        # a stop lands in the word that runs the given pass, or the solve after it
        if stop_at is None or stop_at[0] == STEP_STOP_IDLE:
            return False
        kind, burst, pass_number = stop_at
        operation, wait = ("pass", WAIT_PASS) if kind == STEP_STOP else ("solve", WAIT_SOLVE)
        if operation not in started:
            return False
        if self.burst.index != burst or self.passes != pass_number:
            return False
        if fields["wait"] != wait:
            raise ProgramError(f"the {operation} of pass {pass_number} of burst {burst} starts at "
                               f"word {pc}, which does not wait for it, so a stop there depends "
                               "on timing")
        return True

    def _finish(self):
        if self.burst is not None:
            raise ProgramError("the program waits for a burst with one still taken")
        self.running.clear()


def play(units, steps):
    """Apply the bench steps; return them with each halt's expected PC, BUSY and record count,
    and each resume's PC."""
    sequencer = Sequencer(units)
    played = []
    steps = list(steps)
    index = 0
    while index < len(steps):
        step = steps[index]
        step.check()
        if step.kind == STEP_STORE:
            sequencer.write_store(step.address, step.word)
        elif step.kind == STEP_SEQ_PC:
            sequencer.write_seq_pc(step.address)
        elif step.kind == STEP_RESUME:
            sequencer.write_seq_pc(sequencer.pc)
            step = replace(step, pc=sequencer.pc)
        elif step.kind == STEP_RUN:
            following = steps[index + 1] if index + 1 < len(steps) else None
            if following is None:
                if sequencer.run() is not None:
                    raise ProgramError("the sequencer halts after the last step")
            elif following.kind not in HALTS:
                raise ProgramError(f"step {index + 1} writes while the sequencer runs")
            else:
                stop_at = None
                if following.kind in (STEP_STOP, STEP_STOP_SOLVE):
                    stop_at = (following.kind, following.burst, following.pass_number)
                elif following.kind == STEP_STOP_IDLE:
                    stop_at = (STEP_STOP_IDLE,)
                result = sequencer.run(stop_at)
                if result is None:
                    raise ProgramError(f"step {index + 1} waits for a halt that never comes")
                played.append(step)
                step = replace(following, pc=result.pc, busy=int(result.busy),
                               records=result.records)
                step.check()
                index += 1
        else:
            raise ProgramError(f"step {index}: a halt with no run before it")
        played.append(step)
        index += 1
    return played, sequencer
