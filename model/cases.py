#!/usr/bin/env python3
# Case files from the reference model

import argparse
import os
import sys
import time
from dataclasses import dataclass

import numpy as np

import analytic
import chip
import registers
import sample_store
import stimulus

SECONDS_VALUE = 1000
TAIL = 32

# 2 MHz and 100 kHz/s at 59 MSPS
START_FREQUENCY = 145592112
SWEEP_RATE = 529926575


def bin_step(decim_log2):
    # FREQ_START step that moves a tone by one bin
    return (1 << 32) // (512 << decim_log2)


def delay_for_bins(bins, decim_log2):
    return round(bins * 2 ** 64 / (SWEEP_RATE * (512 << decim_log2)))


@dataclass
class LaneSetting:
    lane: int
    start_offset: int
    freq_start: int
    rate: int
    sweep_frames: int
    repeat_seconds: int = 0


@dataclass
class Case:
    name: str
    summary: str
    decim_log2: int
    frames_per_strip: int
    track_config: int
    lanes: list
    modes: list
    accumulator_lanes: list
    samples: int = 0

    def __post_init__(self):
        if not self.samples:
            ends = [s.start_offset + (s.sweep_frames * 512 << self.decim_log2) for s in self.lanes]
            self.samples = max(ends) + TAIL

    @property
    def links(self):
        return [s.lane for s in self.lanes]

    def writes(self):
        result = [(registers.DECIM_LOG2, self.decim_log2),
                  (registers.FRAMES_PER_STRIP, self.frames_per_strip),
                  (registers.TRACK_CONFIG, self.track_config),
                  (registers.SECONDS, SECONDS_VALUE)]
        for setting in self.lanes:
            for name, value in (("START_SECOND", SECONDS_VALUE + 1),
                                ("REPEAT_SECONDS", setting.repeat_seconds),
                                ("START_OFFSET", setting.start_offset),
                                ("SWEEP_FRAMES", setting.sweep_frames),
                                ("FREQ_START", setting.freq_start),
                                ("RATE", setting.rate & 0xFFFFFFFF), ("LANE_CONTROL", 1)):
                result.append((registers.lane_address(setting.lane, name), value))
        return result


def track_config(threshold, gate, max_miss):
    return (max_miss << 16) | (gate << 8) | threshold


def sweep_case():
    step = bin_step(5)
    lanes = [LaneSetting(0, 8192, START_FREQUENCY, SWEEP_RATE, 12),
             LaneSetting(1, 0, START_FREQUENCY + 60 * step, SWEEP_RATE, 12),
             LaneSetting(2, 4096, START_FREQUENCY + 150 * step, SWEEP_RATE, 12)]
    modes = [stimulus.Mode(1, 2000, 1200, 0, 4),
             stimulus.Mode(2, 3500, 900, 3, 8)]
    return Case("sweep", "two modes seen across three staggered links at DECIM_LOG2 = 5",
                5, 2, track_config(128, 4, 2), lanes, modes, [0])


def workload_case():
    step = bin_step(5)
    offsets = [0, 40, 100, 170]
    # the repeats fall after the run and only move NEXT_START
    lanes = [LaneSetting(n, 4096 * n, START_FREQUENCY + offsets[n] * step, SWEEP_RATE, 8, 10 + n)
             for n in range(4)]
    modes = [stimulus.Mode(0, 1500, 700, 0, 7),
             stimulus.Mode(1, 2500, 1000, 1, 4),
             stimulus.Mode(2, 600, 1300, 0, 4),
             stimulus.Mode(3, 4000, 900, 2, 7)]
    # two full-scale modes clip the ADC for 256 samples after every sweep has ended
    burst = 9 * (512 << 5) - 256
    modes += [stimulus.Mode(0, burst, 8191, 8, 8), stimulus.Mode(0, burst, 8191, 8, 8)]
    return Case("workload", "all four links staggered by a quarter frame at DECIM_LOG2 = 5",
                5, 2, track_config(128, 4, 2), lanes, modes, [2], samples=burst + 256 + TAIL)


def overrun_case():
    step = bin_step(5)
    offsets = [0, 40, 100, 170]
    frames = [9, 9, 9, 6]
    lanes = [LaneSetting(n, 1024, START_FREQUENCY + offsets[n] * step, SWEEP_RATE, frames[n])
             for n in range(4)]
    modes = [stimulus.Mode(0, 1500, 700, 0, 8),
             stimulus.Mode(1, 2500, 1000, 0, 8),
             stimulus.Mode(2, 600, 1300, 0, 8),
             stimulus.Mode(3, 4000, 900, 0, 5)]
    return Case("overrun", "all four links aligned at DECIM_LOG2 = 5, frames lost by lanes 1 to 3",
                5, 2, track_config(128, 4, 2), lanes, modes, [3])


def full_case():
    lanes = [LaneSetting(n, 0, START_FREQUENCY, SWEEP_RATE, 3) for n in range(4)]
    modes = [stimulus.Mode(0, delay_for_bins(6, 12), 300, 0, 1),
             stimulus.Mode(0, delay_for_bins(11, 12), 150, 0, 0)]
    return Case("full", "two-mode sweep at DECIM_LOG2 = 12, all lanes aligned",
                12, 1, track_config(96, 4, 0), lanes, modes, [0])


def strong_case():
    # Tones a fraction of a bin apart give the real parts of the bins many
    # values in the squarer's upper bits.
    step = bin_step(5)
    hundredths = [0, 842, 12400, 32826]
    lanes = [LaneSetting(n, 4096 * n, START_FREQUENCY + hundredths[n] * step // 100, SWEEP_RATE, 4)
             for n in range(4)]
    modes = [stimulus.Mode(0, 1560, 4160, 0, 3),
             stimulus.Mode(1, 1720, 3830, 0, 3)]
    return Case("strong", "two near-full-scale transmitters seen by four links, one frame a strip",
                5, 1, track_config(164, 4, 2), lanes, modes, [0, 1])


CASES = {"sweep": sweep_case, "workload": workload_case, "overrun": overrun_case, "full": full_case,
         "strong": strong_case}


def run_case(case, timing=None):
    return chip.simulate(case.writes(), case.modes, case.samples, timing)


def expected_reads(case, run):
    values = chip.register_values(run)
    used = [link for link in case.links if run.detector.links[link].closes]
    values.update(chip.window_values(run, used, case.accumulator_lanes))
    return sorted(values.items())


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def configuration_words(case):
    writes = case.writes()
    words = [len(writes)]
    for address, data in writes:
        words += [address, data]
    words.append(len(case.modes))
    for mode in case.modes:
        words += [mode.link, mode.delay, mode.amplitude, mode.frame_low, mode.frame_high]
    words += [case.samples, case.decim_log2]
    return words


def describe(case, run, reads):
    lines = [f"Case {case.name}: {case.summary}", ""]
    lines.append(f"ADC samples after the PPS edge (N): {case.samples}")
    lines.append(f"clk cycles of ADC input: {2 * case.samples}")
    lines.append(f"last detector pass ends near clk cycle {run.last_done} "
                 f"(service {sample_store.Timing().service} cycles a frame)")
    lines.append(f"DECIM_LOG2 {case.decim_log2}, FRAMES_PER_STRIP {case.frames_per_strip}, "
                 f"TRACK_CONFIG 0x{case.track_config:05x} (threshold {run.config.threshold}, "
                 f"gate {run.config.gate}, max miss {run.config.max_miss})")
    lines.append(f"expected reads: {len(reads)}")
    weights = (run.adc * (np.arange(run.adc.size) + 1)).sum()
    lines.append(f"adc_data samples 0 to 7: {' '.join(str(int(x)) for x in run.adc[:8])}")
    lines.append(f"adc_data sum {int(run.adc.sum())}, sum of (n + 1) x[n] {int(weights)}")
    lines.append("")
    lines.append("lane  START_OFFSET  FREQ_START  RATE        SWEEP_FRAMES")
    for s in case.lanes:
        lines.append(f"{s.lane:<5} {s.start_offset:<13} {s.freq_start:<11} {s.rate:<11} {s.sweep_frames}")
    lines.append("")
    lines.append("mode  link  delay   amplitude  frames")
    for number, mode in enumerate(case.modes):
        lines.append(f"{number:<5} {mode.link:<5} {mode.delay:<7} {mode.amplitude:<10} "
                     f"{mode.frame_low} to {mode.frame_high}")
    lines.append("")
    transmitters = chip.transmitters(run.config)
    lines.append("beat bins (receiving link: bin of each mode)")
    for link in case.links:
        sweep = next(s for s in run.sweeps if s.lane == link)
        bins = [round(analytic.beat_bin(sweep, transmitters[m.link], m.delay, sweep.decim_log2), 3) % 512
                for m in case.modes]
        lines.append(f"  link {link}: " + ", ".join(f"{value:.3f}" for value in bins))
    lines.append("")
    for link in case.links:
        state = run.detector.links[link]
        processed = [entry.frame for entry in run.store.processed if entry.lane == link]
        lost = [frame for _, frame in run.store.lost[link]]
        lines.append(f"link {link}: frames processed {processed}, lost {lost}, "
                     f"strips closed {state.strip_count}")
        lines.append(f"  MUF {run.tracker.muf[link]}, dropped peaks {run.tracker.dropped[link]}")
        for close_link, strip, events in run.tracker.log:
            if close_link == link:
                text = ", ".join(f"{kind} bin {k} L {level}" + ("" if entry is None else f" entry {entry}")
                                 for kind, k, level, entry in events)
                lines.append(f"  strip {strip}: {text or 'no peaks'}")
        for mode, entry in enumerate(run.tracker.table[link]):
            if entry.valid:
                lines.append(f"  mode {mode}: delay {entry.delay}, strips {entry.first_strip} to "
                             f"{entry.last_strip}, closed {entry.closed}, misses {entry.misses}, "
                             f"level {entry.level}, hits {entry.hits}")
    lines.append("")
    values = dict(reads)
    lines.append(f"OVERRANGE_COUNT {int(run.overrange.sum())}, "
                 f"LOST_FRAMES 0x{values[registers.LOST_FRAMES]:08x}, "
                 f"IRQ_STATUS 0x{values[registers.IRQ_STATUS]:08x}")
    return "\n".join(lines) + "\n"


def generate(case, directory):
    started = time.time()
    run = run_case(case)
    reads = expected_reads(case, run)
    write_hex(os.path.join(directory, f"{case.name}.cfg.hex"), configuration_words(case))
    words = [len(reads)]
    for address, data in reads:
        words += [address, data]
    write_hex(os.path.join(directory, f"{case.name}.exp.hex"), words)
    with open(os.path.join(directory, f"{case.name}.txt"), "w") as handle:
        handle.write(describe(case, run, reads))
    print(f"case {case.name}: N {case.samples}, {2 * case.samples} clk cycles of input, "
          f"{len(reads)} reads, {time.time() - started:.1f} s")
    return run


def main():
    parser = argparse.ArgumentParser(description="write case files from the reference model")
    parser.add_argument("names", nargs="*", default=["sweep", "workload", "overrun"])
    parser.add_argument("--output", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    for name in arguments.names:
        generate(CASES[name](), arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
