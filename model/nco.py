# Chirp NCO and sine table

import math

import numpy as np

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def quarter_table():
    return [round_half_away(32767 * math.sin(2 * math.pi * (m + 0.5) / 1024)) for m in range(256)]


QUARTER = quarter_table()


def full_sine_table():
    table = np.zeros(1024, dtype=np.int64)
    for k in range(1024):
        quadrant = k >> 8
        offset = k & 0xFF
        if quadrant == 0:
            table[k] = QUARTER[offset]
        elif quadrant == 1:
            table[k] = QUARTER[255 - offset]
        elif quadrant == 2:
            table[k] = -QUARTER[offset]
        else:
            table[k] = -QUARTER[255 - offset]
    return table


SINE = full_sine_table()
COSINE = np.roll(SINE, -256)


def sin10(phase):
    return SINE[(np.asarray(phase, dtype=np.uint64) >> np.uint64(22)).astype(np.int64)]


def cos10(phase):
    return COSINE[(np.asarray(phase, dtype=np.uint64) >> np.uint64(22)).astype(np.int64)]


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def frequency_words(freq_start, rate, count):
    # F(k) = FREQ_START << 32 + k RATE, modulo 2^64 by uint64 wrap
    start = np.uint64((freq_start & MASK32) << 32)
    step = np.uint64(signed32(rate) & MASK64)
    index = np.arange(count, dtype=np.uint64)
    with np.errstate(over="ignore"):
        return start + index * step


def phase_words(freq_start, rate, count):
    # P(k) is the sum of F(i)[63:32] over i < k
    high = frequency_words(freq_start, rate, count) >> np.uint64(32)
    phase = np.zeros(count, dtype=np.uint64)
    with np.errstate(over="ignore"):
        np.cumsum(high[:-1], out=phase[1:])
    return phase & np.uint64(MASK32)


def phase_words_stepwise(freq_start, rate, count):
    frequency = (freq_start & MASK32) << 32
    step = signed32(rate) & MASK64
    phase = 0
    result = []
    for _ in range(count):
        result.append(phase)
        phase = (phase + (frequency >> 32)) & MASK32
        frequency = (frequency + step) & MASK64
    return result


def frequency_at(freq_start, rate, index, fraction_bits=32):
    # closed form of the accumulator after index samples, exact integers
    width = 32 + fraction_bits
    return (((freq_start & MASK32) << fraction_bits) + index * signed32(rate)) % (1 << width)
