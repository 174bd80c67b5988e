# Refinement pass checks

import numpy as np

from model.datapath import COSINE, SINE, pass_sums, window_start
from model.formats import DEFAULT_ESTIMATE, Estimate, to_signed, unpack_sign_words


def scalar_pass(samples, position, estimate, training):
    tau_int = estimate.tau >> 10
    mu = (estimate.tau >> 2) & 0xFF
    start = position + 16 + tau_int
    if not 0 <= start <= 510:
        start = min(max(start, 0), 510)
        mu = 0
    signs = unpack_sign_words(training)
    j = estimate.jones
    jones = [[(j[0], j[1]), (j[2], j[3])], [(j[4], j[5]), (j[6], j[7])]]
    sums = dict.fromkeys(["gp", "gf", "gt", "r_xx", "r_yy", "r_xy_re", "r_xy_im"], 0)
    for a in "xy":
        for b in "xy":
            sums[f"g_{a}{b}_re"] = 0
            sums[f"g_{a}{b}_im"] = 0
    previous = None
    for i in range(512):
        # interpolate and rotate
        theta = (16 * estimate.phase + i * estimate.freq) % (1 << 20)
        angle = theta >> 12
        cosine, sine = int(COSINE[angle]), int(SINE[angle])
        u = []
        for pol in range(2):
            x = []
            for part in range(2):
                column = 2 * pol + part
                s0 = int(samples[start + i][column])
                s1 = int(samples[start + i + 1][column])
                x.append((256 * s0 + mu * (s1 - s0) + 32) >> 6)
            u.append(((x[0] * cosine + x[1] * sine + 128) >> 8,
                      (x[1] * cosine - x[0] * sine + 128) >> 8))

        # Jones multiply
        y = []
        for row in range(2):
            total_i = total_q = 0
            for column in range(2):
                jr, ji = jones[row][column]
                total_i += jr * u[column][0] - ji * u[column][1]
                total_q += jr * u[column][1] + ji * u[column][0]
            y.append(tuple(min(max((t + 64) >> 7, -2048), 2047) for t in (total_i, total_q)))

        # compare
        sigma = [[1 - 2 * int(signs[i][2 * pol + part]) for part in range(2)] for pol in range(2)]
        e = [(y[pol][0] - 256 * sigma[pol][0], y[pol][1] - 256 * sigma[pol][1]) for pol in range(2)]
        eps = sum(sigma[pol][0] * y[pol][1] - sigma[pol][1] * y[pol][0] for pol in range(2))
        sums["gp"] += eps
        sums["gf"] += i * eps
        if previous is not None:
            old_sigma, old_y = previous
            for pol in range(2):
                sums["gt"] += (old_sigma[pol][0] * y[pol][0] + old_sigma[pol][1] * y[pol][1]
                               - sigma[pol][0] * old_y[pol][0] - sigma[pol][1] * old_y[pol][1])
        previous = (sigma, y)
        for a, a_name in enumerate("xy"):
            for b, b_name in enumerate("xy"):
                sums[f"g_{a_name}{b_name}_re"] += e[a][0] * u[b][0] + e[a][1] * u[b][1]
                sums[f"g_{a_name}{b_name}_im"] += e[a][1] * u[b][0] - e[a][0] * u[b][1]
        sums["r_xx"] += u[0][0] ** 2 + u[0][1] ** 2
        sums["r_yy"] += u[1][0] ** 2 + u[1][1] ** 2
        sums["r_xy_re"] += u[0][0] * u[1][0] + u[0][1] * u[1][1]
        sums["r_xy_im"] += u[0][1] * u[1][0] - u[0][0] * u[1][1]
    return sums


def random_training(rng):
    return [int(value) for value in rng.integers(0, 1 << 63, 32, dtype=np.uint64) * 2 + rng.integers(0, 2, 32)]


def random_estimate(rng):
    return Estimate(tau=int(rng.integers(-32768, 32768)) >> int(rng.integers(0, 6)),
                    freq=int(rng.integers(-32768, 32768)) >> int(rng.integers(0, 8)),
                    phase=int(rng.integers(0, 65536)),
                    jones=tuple(int(v) for v in rng.integers(-512, 512, 8)))


def test_table_values():
    print("checking rotator table")
    assert COSINE[0] == 256 and SINE[0] == 0
    assert COSINE[64] == 0 and SINE[64] == 256
    assert COSINE[128] == -256 and SINE[192] == -256
    angles = 2.0 * np.pi * np.arange(256) / 256.0
    for values in (256.0 * np.cos(angles), 256.0 * np.sin(angles)):
        distance = np.abs((values % 1.0) - 0.5)
        assert distance.min() > 1e-6


def test_window_clamp():
    print("checking window start and clamp")
    assert window_start(100, 0) == (116, 0)
    assert window_start(100, 0x3FF) == (116, 0xFF)
    assert window_start(100, -1) == (115, 0xFF)
    assert window_start(0, -17 * 1024 + 512) == (0, 0)
    assert window_start(447, 48 * 1024 + 4) == (510, 0)
    assert window_start(447, 47 * 1024 + 4) == (510, 1)


def test_against_scalar_reference():
    rng = np.random.default_rng(7)
    for trial in range(6):
        print(f"pass trial {trial}")
        samples = rng.integers(-128, 128, (1024, 4))
        position = int(rng.integers(0, 448))
        estimate = DEFAULT_ESTIMATE if trial == 0 else random_estimate(rng)
        training = random_training(rng)
        fast = pass_sums(samples, position, estimate, training).as_dict()
        slow = scalar_pass(samples, position, estimate, training)
        assert fast == slow


def test_extreme_sums_fit():
    print("checking sum widths at full scale")
    samples = np.full((1024, 4), -128)
    samples[1::2] = 127
    training = [0x5555555555555555 if w % 2 else 0xAAAAAAAAAAAAAAAA for w in range(32)]
    estimate = Estimate(tau=200, freq=0, phase=0x2000, jones=(511, -512, 511, -512, -512, 511, -512, 511))
    sums = scalar_pass(samples, 100, estimate, training)
    for name, value in sums.items():
        bits = 24 if name == "gp" else 32
        assert to_signed(value, bits) == value, name
