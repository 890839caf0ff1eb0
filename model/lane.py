# Mixer, CIC decimator and frames

import numpy as np

import nco

MASK40 = (1 << 40) - 1


def wrap40(values):
    values = values & MASK40
    return np.where(values >= (1 << 39), values - (1 << 40), values)


def saturate16(values):
    return np.clip(values, -32768, 32767)


def mix(samples, freq_start, rate):
    phase = nco.phase_words(freq_start, rate, samples.size)
    in_phase = (samples * nco.cos10(phase)) >> 14
    quadrature = (-(samples * nco.sin10(phase))) >> 14
    return in_phase, quadrature


def cic(inputs, decim_log2):
    # exact integers stay below 2^63 for sweeps under 2^23 samples
    if inputs.size >= 1 << 23:
        raise ValueError("sweep too long for the exact CIC model")
    ratio = 1 << decim_log2
    outputs = inputs.size // ratio
    first = np.cumsum(inputs)
    second = np.zeros_like(first)
    np.cumsum(first[:-1], out=second[1:])
    sampled = second[ratio - 1::ratio][:outputs]
    previous = np.concatenate(([0], sampled[:-1]))
    comb1 = sampled - previous
    comb1_previous = np.concatenate(([0], comb1[:-1]))
    comb2 = wrap40(comb1 - comb1_previous)
    shift = 2 * decim_log2
    rounded = wrap40(comb2 + (1 << (shift - 1)))
    return saturate16(rounded >> shift)


def decimate(samples, sweep):
    # samples: ADC values of the sweep from its sample 0, possibly cut short
    usable = min(samples.size, sweep.length)
    in_phase, quadrature = mix(samples[:usable], sweep.freq_start, sweep.rate)
    return cic(in_phase, sweep.decim_log2), cic(quadrature, sweep.decim_log2)


def frames(samples, sweep):
    in_phase, quadrature = decimate(samples, sweep)
    count = in_phase.size // 512
    return in_phase[:count * 512].reshape(count, 512), quadrature[:count * 512].reshape(count, 512)


def output_sample(sweep, output_index):
    # ADC sample at which decimated output output_index is formed
    return sweep.start + ((output_index + 1) << sweep.decim_log2) - 1
