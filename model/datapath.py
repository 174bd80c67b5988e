# Refinement pass

from dataclasses import dataclass, fields

import numpy as np

from model.formats import as_estimate, unpack_sign_words

WINDOW = 512
SUM_WIDTHS = {"gp": 24}


def _table():
    angles = 2.0 * np.pi * np.arange(256) / 256.0
    cosine = np.floor(256.0 * np.cos(angles) + 0.5).astype(np.int64)
    sine = np.floor(256.0 * np.sin(angles) + 0.5).astype(np.int64)
    return cosine, sine


COSINE, SINE = _table()


@dataclass(frozen=True)
class PassSums:
    gp: int
    gf: int
    gt: int
    g_xx_re: int
    g_xx_im: int
    g_xy_re: int
    g_xy_im: int
    g_yx_re: int
    g_yx_im: int
    g_yy_re: int
    g_yy_im: int
    r_xx: int
    r_yy: int
    r_xy_re: int
    r_xy_im: int

    def as_dict(self):
        return {field.name: getattr(self, field.name) for field in fields(self)}


def window_start(position, tau):
    start = position + 16 + (tau >> 10)
    mu = (tau >> 2) & 0xFF
    if start < 0 or start > 510:
        return min(max(start, 0), 510), 0
    return start, mu


def interpolate(samples, start, mu):
    samples = np.asarray(samples, dtype=np.int64)
    current = samples[start:start + WINDOW]
    following = samples[start + 1:start + WINDOW + 1]
    return (256 * current + mu * (following - current) + 32) >> 6


def rotation_index(phase, freq):
    index = np.arange(WINDOW, dtype=np.int64)
    theta = (16 * phase + index * freq) & 0xFFFFF
    return theta >> 12


def rotate(x, phase, freq):
    angle = rotation_index(phase, freq)
    cosine = COSINE[angle][:, None]
    sine = SINE[angle][:, None]
    x_i = x[:, 0::2]
    x_q = x[:, 1::2]
    u = np.empty_like(x)
    u[:, 0::2] = (x_i * cosine + x_q * sine + 128) >> 8
    u[:, 1::2] = (x_q * cosine - x_i * sine + 128) >> 8
    return u


def _round_jones(total):
    return np.clip((total + 64) >> 7, -2048, 2047)


def jones_multiply(u, jones):
    j = np.asarray(jones, dtype=np.int64)
    u_xi, u_xq, u_yi, u_yq = (u[:, column] for column in range(4))
    y = np.empty_like(u)
    for row in range(2):
        a_re, a_im, b_re, b_im = j[4 * row:4 * row + 4]
        y[:, 2 * row] = _round_jones(a_re * u_xi - a_im * u_xq + b_re * u_yi - b_im * u_yq)
        y[:, 2 * row + 1] = _round_jones(a_re * u_xq + a_im * u_xi + b_re * u_yq + b_im * u_yi)
    return y


def reference(training):
    signs = unpack_sign_words(training)[:WINDOW]
    sigma = 1 - 2 * signs
    return sigma, 256 * sigma


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def accumulate(u, y, sigma, reference_symbols):
    e = y - reference_symbols
    index = np.arange(WINDOW, dtype=np.int64)

    # phase error and its ramp
    eps = (sigma[:, 0] * y[:, 1] - sigma[:, 1] * y[:, 0]
           + sigma[:, 2] * y[:, 3] - sigma[:, 3] * y[:, 2])
    gp = int(eps.sum())
    gf = int((index * eps).sum())

    # Mueller and Muller timing error
    gt = int((sigma[:-1] * y[1:]).sum() - (sigma[1:] * y[:-1]).sum())

    # Jones gradient and input covariance
    sums = {"gp": gp, "gf": gf, "gt": gt}
    for a, a_name in ((0, "x"), (2, "y")):
        for b, b_name in ((0, "x"), (2, "y")):
            e_i, e_q = e[:, a], e[:, a + 1]
            u_i, u_q = u[:, b], u[:, b + 1]
            sums[f"g_{a_name}{b_name}_re"] = int((e_i * u_i + e_q * u_q).sum())
            sums[f"g_{a_name}{b_name}_im"] = int((e_q * u_i - e_i * u_q).sum())
    sums["r_xx"] = int((u[:, 0] ** 2 + u[:, 1] ** 2).sum())
    sums["r_yy"] = int((u[:, 2] ** 2 + u[:, 3] ** 2).sum())
    sums["r_xy_re"] = int((u[:, 0] * u[:, 2] + u[:, 1] * u[:, 3]).sum())
    sums["r_xy_im"] = int((u[:, 1] * u[:, 2] - u[:, 0] * u[:, 3]).sum())

    # keep register widths
    for name, value in sums.items():
        sums[name] = _wrap(value, SUM_WIDTHS.get(name, 32))
    return PassSums(**sums)


def pass_trace(samples, position, estimate, training):
    estimate = as_estimate(estimate)
    start, mu = window_start(position, estimate.tau)
    x = interpolate(samples, start, mu)
    u = rotate(x, estimate.phase, estimate.freq)
    y = jones_multiply(u, estimate.jones)
    sigma, reference_symbols = reference(training)
    sums = accumulate(u, y, sigma, reference_symbols)
    return {"start": start, "mu": mu, "x": x, "u": u, "y": y,
            "error": y - reference_symbols, "sums": sums}


def pass_sums(samples, position, estimate, training):
    return pass_trace(samples, position, estimate, training)["sums"]
