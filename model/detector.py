# Power detector and strip history

from dataclasses import dataclass, field

import numpy as np

SATURATION = (1 << 32) - 1


def power(re, im):
    return (re.astype(np.int64) ** 2 + im.astype(np.int64) ** 2).astype(np.uint64)


def log_power(sums):
    # L = 8e + f, f the three bits after the leading one
    result = np.zeros(len(sums), dtype=np.int64)
    for bin_index, value in enumerate(int(v) for v in sums):
        if value == 0:
            continue
        exponent = value.bit_length() - 1
        fraction = ((value << 3) >> exponent) & 7
        result[bin_index] = 8 * exponent + fraction
    return result


@dataclass
class Close:
    link: int
    strip: int
    levels: np.ndarray

    @property
    def first(self):
        return self.strip == 0


@dataclass
class LinkState:
    strip: int = 0
    frames_in_strip: int = 0
    strip_count: int = 0
    accumulator: np.ndarray = field(default_factory=lambda: np.zeros(512, dtype=np.uint64))
    history: list = field(default_factory=lambda: [None] * 4)
    closes: int = 0


class Detector:
    def __init__(self, links, frames_per_strip):
        self.frames_per_strip = frames_per_strip
        self.links = [LinkState() for _ in range(links)]

    def frame(self, link, re, im, first, last):
        state = self.links[link]
        if first:
            state.strip = 0
            state.frames_in_strip = 0
            state.strip_count = 0
        frame_power = power(re, im)
        if state.frames_in_strip == 0:
            state.accumulator = frame_power
        else:
            total = state.accumulator + frame_power
            state.accumulator = np.minimum(total, SATURATION).astype(np.uint64)
        state.frames_in_strip += 1
        if state.frames_in_strip < self.frames_per_strip and not last:
            return None
        levels = log_power(state.accumulator)
        state.history[state.strip % 4] = levels
        close = Close(link, state.strip, levels)
        state.strip += 1
        state.strip_count += 1
        state.closes += 1
        state.frames_in_strip = 0
        return close
