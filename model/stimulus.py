# Synthetic sweep stimulus

from dataclasses import dataclass

import numpy as np

import nco

FRAME_LENGTH = 512


@dataclass
class Transmitter:
    start: int
    freq_start: int
    rate: int


@dataclass
class Mode:
    link: int
    delay: int
    amplitude: int
    frame_low: int
    frame_high: int


def noise_period():
    # one period of the 16-bit LFSR, taken after each step
    state = 0xACE1
    values = np.zeros(65535, dtype=np.int64)
    for n in range(65535):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        values[n] = (state & 0xF) - 8
    if state != 0xACE1:
        raise RuntimeError("noise LFSR period is not 65535")
    return values


NOISE = noise_period()


def noise(count):
    repeats = -(-count // NOISE.size)
    return np.tile(NOISE, repeats)[:count]


def mode_signal(mode, transmitter, decim_log2, count):
    signal = np.zeros(count, dtype=np.int64)
    frame_samples = FRAME_LENGTH << decim_log2
    first = max(transmitter.start + mode.delay, transmitter.start + mode.frame_low * frame_samples)
    last = min(count, transmitter.start + (mode.frame_high + 1) * frame_samples)
    if last <= first:
        return signal
    phase = nco.phase_words(transmitter.freq_start, transmitter.rate, last - transmitter.start - mode.delay)
    k = np.arange(first, last) - transmitter.start - mode.delay
    signal[first:last] = (mode.amplitude * nco.sin10(phase[k])) >> 15
    return signal


def adc_stream(transmitters, modes, decim_log2, count):
    raw = noise(count)
    for mode in modes:
        raw = raw + mode_signal(mode, transmitters[mode.link], decim_log2, count)
    data = np.clip(raw, -8192, 8191)
    overrange = (data != raw).astype(np.int64)
    return data, overrange
