# Solver step

import math
from collections.abc import Mapping

from model.formats import Estimate, as_estimate

MASK_TAU = 1
MASK_FREQ = 2
MASK_PHASE = 4
MASK_JONES = 8

# carrier fit constants
PHASE_GAIN = 1304
FREQ_GAIN = 1956

# Jones step scaling
MANTISSA_BITS = 16
DET_LIMIT = 1 << 11
DIVIDEND = (1 << 22) - 1
STEP_SHIFT = 14
GRADIENT_OFFSET = 10

SUM_NAMES = ("gp", "gf", "gt",
             "g_xx_re", "g_xx_im", "g_xy_re", "g_xy_im",
             "g_yx_re", "g_yx_im", "g_yy_re", "g_yy_im",
             "r_xx", "r_yy", "r_xy_re", "r_xy_im")


def _table():
    angles = [2.0 * math.pi * a / 256.0 for a in range(256)]
    cosine = tuple(math.floor(256.0 * math.cos(angle) + 0.5) for angle in angles)
    sine = tuple(math.floor(256.0 * math.sin(angle) + 0.5) for angle in angles)
    return cosine, sine


COSINE, SINE = _table()


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return min(max(value, -limit), limit - 1)


def signed_length(value):
    return (value if value >= 0 else ~value).bit_length()


def _sum(sums, name):
    value = sums[name] if isinstance(sums, Mapping) else getattr(sums, name)
    return int(value)


def timing_step(gt):
    return (gt + 512) >> 10


def carrier_step(gp, gf):
    centred = 2 * gf - 511 * gp
    phase_operand = saturate(gp >> 7, 16)
    freq_operand = saturate(centred >> 15, 16)
    centre = (phase_operand * PHASE_GAIN + 16) >> 5
    dfreq = (freq_operand * FREQ_GAIN + 4096) >> 13
    dphase = ((2 * centre - 511 * dfreq + 16) >> 5) & 0xFFFF
    return dfreq, dphase


def rotation_index(dfreq, dphase, mask):
    angle = 0
    if mask & MASK_PHASE:
        angle += 32 * dphase
    if mask & MASK_FREQ:
        angle += 511 * dfreq
    return ((angle + 4096) >> 13) & 0xFF


def jones_step(jones, sums, index):
    """Return (new Jones parts or None when skipped, intermediate values)."""
    r_xx, r_yy = _sum(sums, "r_xx"), _sum(sums, "r_yy")
    r_re, r_im = _sum(sums, "r_xy_re"), _sum(sums, "r_xy_im")
    trace = {}

    # normalize the covariance
    length = max(signed_length(v) for v in (r_xx, r_yy, r_re, r_im))
    r_exponent = max(0, length - (MANTISSA_BITS - 1))
    n_xx, n_yy, n_re, n_im = (v >> r_exponent for v in (r_xx, r_yy, r_re, r_im))
    det = n_xx * (n_yy >> 4) - n_re * (n_re >> 4) - n_im * (n_im >> 4)
    trace.update(r_exponent=r_exponent, det=det)
    if det < DET_LIMIT:
        return None, trace

    # reciprocal of the determinant
    det_shift = det.bit_length() - 12
    divisor = det >> det_shift
    quotient = DIVIDEND // divisor
    trace.update(det_shift=det_shift, divisor=divisor, quotient=quotient)

    # scaled inverse
    inverse = {name: (value * quotient + (1 << 14)) >> 15
               for name, value in (("xx", n_xx), ("yy", n_yy), ("re", n_re), ("im", n_im))}
    g_shift = max(0, r_exponent + det_shift - GRADIENT_OFFSET)
    trace.update(inverse=inverse, g_shift=g_shift)

    # step each row and rotate
    cosine, sine = COSINE[index], SINE[index]
    new_jones = []
    steps = []
    for row in ("x", "y"):
        g0r, g0i, g1r, g1i = (saturate(_sum(sums, f"g_{row}{column}_{part}") >> g_shift, 16)
                              for column in ("x", "y") for part in ("re", "im"))
        totals = (g0r * inverse["yy"] - g1r * inverse["re"] - g1i * inverse["im"],
                  g0i * inverse["yy"] - g1i * inverse["re"] + g1r * inverse["im"],
                  g1r * inverse["xx"] - g0r * inverse["re"] + g0i * inverse["im"],
                  g1i * inverse["xx"] - g0i * inverse["re"] - g0r * inverse["im"])
        step = [min(max((total + (1 << (STEP_SHIFT - 1))) >> STEP_SHIFT, -1024), 1023)
                for total in totals]
        steps.extend(step)
        offset = 0 if row == "x" else 4
        stepped = [saturate(jones[offset + k] - step[k], 10) for k in range(4)]
        for real, imag in (stepped[0:2], stepped[2:4]):
            new_jones.append(saturate((real * cosine - imag * sine + 128) >> 8, 10))
            new_jones.append(saturate((imag * cosine + real * sine + 128) >> 8, 10))
    trace["steps"] = tuple(steps)
    return tuple(new_jones), trace


def solve_trace(estimate, sums, mask=0xF):
    """One Newton step; returns (new Estimate, intermediate values)."""
    estimate = as_estimate(estimate)
    gp, gf, gt = _sum(sums, "gp"), _sum(sums, "gf"), _sum(sums, "gt")

    dtau = timing_step(gt)
    dfreq, dphase = carrier_step(gp, gf)
    index = rotation_index(dfreq, dphase, mask)
    trace = {"dtau": dtau, "dfreq": dfreq, "dphase": dphase, "index": index}

    tau = saturate(estimate.tau + dtau, 16) if mask & MASK_TAU else estimate.tau
    freq = saturate(estimate.freq + dfreq, 16) if mask & MASK_FREQ else estimate.freq
    phase = (estimate.phase + dphase) & 0xFFFF if mask & MASK_PHASE else estimate.phase

    jones = estimate.jones
    if mask & MASK_JONES:
        stepped, jones_trace = jones_step(estimate.jones, sums, index)
        trace.update(jones_trace)
        if stepped is not None:
            jones = stepped
    return Estimate(tau=tau, freq=freq, phase=phase, jones=tuple(jones)), trace


def solve(estimate, sums, mask=0xF):
    """One Newton step from a pass's sums under the solve mask; returns an Estimate."""
    return solve_trace(estimate, sums, mask)[0]
