# Analytic mode expectations

import math
from dataclasses import dataclass

SCALE = (32767 / 32768) * (32767 / 16384) / 2


@dataclass
class Expected:
    link: int
    mode: int
    bin: float
    first_strip: int
    last_strip: int
    hits: int
    closed: int


def signed64(value):
    value %= 1 << 64
    return value - (1 << 64) if value >= 1 << 63 else value


def signed_rate(rate):
    rate &= 0xFFFFFFFF
    return rate - (1 << 32) if rate >= 1 << 31 else rate


def beat(receiver, transmitter, delay):
    # e^{-j phase} mixing keeps e^{j (P_tx - P_lane)}, so the beat is F_tx - F_lane
    if signed_rate(receiver.rate) != signed_rate(transmitter.rate):
        raise ValueError("modes of a different sweep rate do not form a tone")
    difference = ((transmitter.freq_start - receiver.freq_start) << 32) \
        - (transmitter.start + delay - receiver.start) * signed_rate(receiver.rate)
    return signed64(difference) / 2.0 ** 64


def beat_bin(receiver, transmitter, delay, decim_log2):
    return (beat(receiver, transmitter, delay) * (512 << decim_log2)) % 512


def cic_gain(frequency, decim_log2):
    ratio = 1 << decim_log2
    angle = math.pi * frequency
    if abs(math.sin(angle)) < 1e-15:
        return 1.0
    return (math.sin(angle * ratio) / (ratio * math.sin(angle))) ** 2


def presence(mode, transmitter, decim_log2):
    frame_samples = 512 << decim_log2
    start = transmitter.start + max(mode.delay, mode.frame_low * frame_samples)
    end = transmitter.start + (mode.frame_high + 1) * frame_samples
    return start, end


def strips_of(processed, link, frames_per_strip):
    # group the link's processed frames into strips by the detector's rules
    strips = []
    current = []
    for entry in processed:
        if entry.lane != link:
            continue
        if entry.first:
            current = []
            strips = []
        current.append(entry.frame)
        if len(current) >= frames_per_strip or entry.last:
            strips.append(current)
            current = []
    return strips


def strip_levels(run, link, mode, transmitter):
    sweep = next(s for s in run.sweeps if s.lane == link)
    decim_log2 = sweep.decim_log2
    frame_samples = 512 << decim_log2
    frequency = beat(sweep, transmitter, mode.delay)
    amplitude = mode.amplitude * SCALE * cic_gain(frequency, decim_log2)
    start, end = presence(mode, transmitter, decim_log2)
    levels = []
    for frames in strips_of(run.store.processed, link, run.config.frames_per_strip):
        total = 0.0
        for frame in frames:
            low = sweep.start + frame * frame_samples
            overlap = max(0, min(end, low + frame_samples) - max(start, low)) / frame_samples
            total += (amplitude * overlap) ** 2
        levels.append(8 * math.log2(total) if total > 0 else 0.0)
    return levels


def expectations(run, modes, transmitters, links, margin=6.0):
    threshold = run.config.threshold
    expected = []
    borderline = []
    for link in links:
        sweep = next(s for s in run.sweeps if s.lane == link)
        final_strip = len(strips_of(run.store.processed, link, run.config.frames_per_strip)) - 1
        for number, mode in enumerate(modes):
            position = beat_bin(sweep, transmitters[mode.link], mode.delay, sweep.decim_log2)
            if not 1.5 <= position <= 509.5:
                continue
            levels = strip_levels(run, link, mode, transmitters[mode.link])
            seen = [strip for strip, level in enumerate(levels) if level >= threshold]
            borderline += [(link, number, strip, level) for strip, level in enumerate(levels)
                           if level > 0 and abs(level - threshold) < margin]
            if not seen:
                continue
            expected.append(Expected(link, number, position, seen[0], seen[-1], len(seen),
                                     int(final_strip - seen[-1] > run.config.max_miss)))
    return expected, borderline


def compare(run, expected, links):
    problems = []
    for item in expected:
        entries = [e for e in run.tracker.table[item.link] if e.valid and abs(e.delay - item.bin) <= 1.0]
        if not entries:
            problems.append(f"link {item.link} mode {item.mode}: no entry within one bin of {item.bin:.3f}")
            continue
        entry = entries[0]
        observed = (entry.first_strip, entry.last_strip, entry.hits, entry.closed)
        wanted = (item.first_strip, item.last_strip, item.hits, item.closed)
        if observed != wanted:
            problems.append(f"link {item.link} mode {item.mode}: first, last, hits, closed {observed}, "
                            f"expected {wanted}")
    for link in links:
        wanted = [item for item in expected if item.link == link]
        valid = [e for e in run.tracker.table[link] if e.valid]
        if len(valid) != len(wanted):
            problems.append(f"link {link}: {len(valid)} valid entries, expected {len(wanted)}")
        muf = (1, max(item.last_strip for item in wanted)) if wanted else (0, 0)
        if run.tracker.muf[link] != muf:
            problems.append(f"link {link}: MUF {run.tracker.muf[link]}, expected {muf}")
    return problems
