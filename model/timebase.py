# Time base and lane schedule

from dataclasses import dataclass

MASK32 = (1 << 32) - 1


@dataclass
class Sweep:
    lane: int
    start: int
    decim_log2: int
    freq_start: int
    rate: int
    frames: int

    @property
    def length(self):
        return self.frames * 512 << self.decim_log2

    @property
    def end(self):
        return self.start + self.length


class TimeBase:
    def __init__(self, seconds, pps_samples, count):
        # pps_samples holds the index of the first ADC sample after each edge
        self.seconds = seconds
        self.edges = list(pps_samples)
        self.count = count

    def windows(self):
        for number, edge in enumerate(self.edges):
            end = self.edges[number + 1] if number + 1 < len(self.edges) else self.count
            yield (self.seconds + 1 + number) & MASK32, edge, end


def schedule(lane, registers, decim_log2, timebase):
    sweeps = []
    next_start = registers["NEXT_START"]
    busy_until = -1
    if not registers["ENABLE"] or registers["SWEEP_FRAMES"] == 0:
        return sweeps, next_start
    for second, edge, end in timebase.windows():
        sample = edge + registers["START_OFFSET"]
        if second != next_start or sample >= end:
            continue
        # a start that meets a running sweep is ignored
        if sample < busy_until:
            continue
        sweep = Sweep(lane, sample, decim_log2, registers["FREQ_START"], registers["RATE"],
                      registers["SWEEP_FRAMES"])
        sweeps.append(sweep)
        busy_until = sweep.end
        next_start = (next_start + registers["REPEAT_SECONDS"]) & MASK32
    return sweeps, next_start
