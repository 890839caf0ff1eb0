# Range FFT

import math

import numpy as np

import nco


def bitrev9(value):
    return int(f"{value:09b}"[::-1], 2)


BITREV = np.array([bitrev9(n) for n in range(512)])


def eighth_tables():
    cosine = [nco.round_half_away(32767 * math.cos(2 * math.pi * u / 512)) for u in range(65)]
    sine = [nco.round_half_away(32767 * math.sin(2 * math.pi * u / 512)) for u in range(65)]
    return cosine, sine


EIGHTH_COS, EIGHTH_SIN = eighth_tables()


def twiddle(t):
    if t <= 64:
        return EIGHTH_COS[t], EIGHTH_SIN[t]
    if t <= 128:
        return EIGHTH_SIN[128 - t], EIGHTH_COS[128 - t]
    if t <= 192:
        return -EIGHTH_SIN[t - 128], EIGHTH_COS[t - 128]
    return -EIGHTH_COS[256 - t], EIGHTH_SIN[256 - t]


TWIDDLE_COS = np.array([twiddle(t)[0] for t in range(256)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(t)[1] for t in range(256)], dtype=np.int64)


def saturate16(values):
    return np.clip(values, -32768, 32767)


def butterfly(a_re, a_im, b_re, b_im, c, s):
    t_re = (b_re * c + b_im * s + (1 << 14)) >> 15
    t_im = (b_im * c - b_re * s + (1 << 14)) >> 15
    return (saturate16((a_re + t_re + 1) >> 1), saturate16((a_im + t_im + 1) >> 1),
            saturate16((a_re - t_re + 1) >> 1), saturate16((a_im - t_im + 1) >> 1))


def load(in_phase, quadrature):
    # sample n goes to index bitrev9(n)
    re = np.zeros_like(in_phase)
    im = np.zeros_like(quadrature)
    re[..., BITREV] = in_phase
    im[..., BITREV] = quadrature
    return re, im


def passes(re, im, twiddle_cos=TWIDDLE_COS, twiddle_sin=TWIDDLE_SIN):
    re = re.copy()
    im = im.copy()
    index = np.arange(512)
    for stage in range(9):
        span = 1 << stage
        top = index[(index & span) == 0]
        bottom = top + span
        t = (top % span) << (8 - stage)
        c = twiddle_cos[t]
        s = twiddle_sin[t]
        re[..., top], im[..., top], re[..., bottom], im[..., bottom] = butterfly(
            re[..., top], im[..., top], re[..., bottom], im[..., bottom], c, s)
    return re, im


def transform(in_phase, quadrature):
    return passes(*load(np.asarray(in_phase, dtype=np.int64), np.asarray(quadrature, dtype=np.int64)))
