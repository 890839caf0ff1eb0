# Chip model from register writes to read values

from dataclasses import dataclass, field

import numpy as np

import detector
import fft
import lane
import registers
import sample_store
import stimulus
import timebase
import tracker

LANES = 4


@dataclass
class Run:
    config: registers.Configuration
    count: int
    adc: np.ndarray
    overrange: np.ndarray
    sweeps: list
    store: sample_store.StoreResult
    detector: detector.Detector
    tracker: tracker.Tracker
    spectra: dict = field(default_factory=dict)
    next_start: list = field(default_factory=list)

    @property
    def last_done(self):
        return max((entry.done for entry in self.store.processed), default=0)


def transmitters(config):
    return [stimulus.Transmitter(lanes["START_OFFSET"], lanes["FREQ_START"], lanes["RATE"])
            for lanes in config.lanes]


def simulate(writes, modes, count, timing=None, pps=(0,)):
    timing = timing or sample_store.Timing()
    config = registers.Configuration(LANES)
    for address, data in writes:
        config.write(address, data)

    # ADC stream and sweeps
    adc, overrange = stimulus.adc_stream(transmitters(config), modes, config.decim_log2, count)
    base = timebase.TimeBase(config.seconds, pps, count)
    sweeps = []
    next_start = []
    for number, lane_registers in enumerate(config.lanes):
        lane_sweeps, lane_next = timebase.schedule(number, lane_registers, config.decim_log2, base)
        sweeps.extend(lane_sweeps)
        next_start.append(lane_next)
    store = sample_store.run(sweeps, count, timing, LANES)

    # dechirp and transform every complete frame
    spectra = {}
    for number, sweep in enumerate(sweeps):
        in_phase, quadrature = lane.frames(adc[sweep.start:], sweep)
        if in_phase.shape[0]:
            spectra[number] = fft.transform(in_phase, quadrature)

    # detector and tracker in loader order
    strips = detector.Detector(LANES, config.frames_per_strip)
    modes_table = tracker.Tracker(LANES, config.threshold, config.gate, config.max_miss)
    for entry in store.processed:
        re, im = spectra[entry.sweep]
        close = strips.frame(entry.lane, re[entry.frame], im[entry.frame], entry.first, entry.last)
        if close is not None:
            modes_table.close(close)
    return Run(config, count, adc, overrange, sweeps, store, strips, modes_table, spectra, next_start)


def history_word(levels, word):
    return sum(int(levels[4 * word + b]) << (8 * b) for b in range(4))


def register_values(run):
    values = {}
    strip_bits = sum(1 << link for link, state in enumerate(run.detector.links) if state.closes)
    overrun_bits = sum(1 << (4 + n) for n in range(LANES) if run.store.lost[n])
    values[registers.IRQ_STATUS] = strip_bits | overrun_bits
    values[registers.OVERRANGE_COUNT] = min(int(run.overrange.sum()), 0xFFFF)
    values[registers.DROPPED_PEAKS] = sum(run.tracker.dropped[n] << (8 * n) for n in range(LANES))
    values[registers.LOST_FRAMES] = sum(run.store.lost_frames[n] << (8 * n) for n in range(LANES))
    values[registers.PAUSED_FRAMES] = 0
    for link in range(LANES):
        valid, strip = run.tracker.muf[link]
        values[registers.MUF + link] = (valid << 31) | strip
        values[registers.STRIP_COUNT + link] = run.detector.links[link].strip_count & 0xFFFF
    return values


def window_values(run, links, accumulator_lanes):
    values = {}
    for number in links:
        values[registers.lane_address(number, "NEXT_START")] = run.next_start[number]
    for number in accumulator_lanes:
        if not any(entry.lane == number for entry in run.store.processed):
            raise ValueError(f"lane {number} processed no frame, so its accumulator is unknown")
        accumulator = run.detector.links[number].accumulator
        for bin_index in range(512):
            values[registers.accumulator_address(number, bin_index)] = int(accumulator[bin_index])
    for link in links:
        for slot, levels in enumerate(run.detector.links[link].history):
            if levels is None:
                continue
            for word in range(128):
                values[registers.history_address(link, slot, word)] = history_word(levels, word)
        for mode, entry in enumerate(run.tracker.table[link]):
            word = entry.word()
            values[registers.track_address(link, mode, 0)] = word & 0xFFFFFFFF
            values[registers.track_address(link, mode, 1)] = word >> 32
    return values
