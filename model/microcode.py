# Sequencer microcode

FIELDS = {
    "next": (0, 5),
    "flow": (5, 2),
    "wait": (7, 3),
    "count": (10, 6),
    "take": (16, 1),
    "seed_read": (17, 1),
    "pass": (18, 1),
    "solve": (19, 1),
    "seed_write": (20, 1),
    "emit": (21, 1),
    "release": (22, 1),
    "load": (23, 1),
    "mask": (24, 4),
}

FLOW_STEP, FLOW_JUMP, FLOW_LOOP, FLOW_HALT = range(4)
WAIT_NONE, WAIT_READY, WAIT_SEED, WAIT_PASS, WAIT_SOLVE, WAIT_OUTPUT = range(6)


def encode(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def decode(word):
    if word >> 48:
        raise ValueError("microcode word wider than 48 bits")
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


DEFAULT_PROGRAM = (
    encode(wait=WAIT_READY),
    encode(take=1, seed_read=1, load=1, count=3, wait=WAIT_SEED),
    encode(**{"pass": 1}, wait=WAIT_PASS),
    encode(solve=1, mask=15, wait=WAIT_SOLVE, flow=FLOW_LOOP, next=2),
    encode(wait=WAIT_OUTPUT),
    encode(seed_write=1, emit=1, release=1, wait=WAIT_SEED, flow=FLOW_JUMP, next=0),
)
