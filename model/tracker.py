# Mode tracker

from dataclasses import dataclass

MODES = 8


@dataclass
class Entry:
    valid: int = 0
    closed: int = 0
    delay: int = 0
    first_strip: int = 0
    last_strip: int = 0
    misses: int = 0
    level: int = 0
    hits: int = 0

    def word(self):
        return ((self.valid << 63) | (self.closed << 62) | (self.delay << 53)
                | (self.first_strip << 37) | (self.last_strip << 21) | (self.misses << 17)
                | (self.level << 9) | self.hits)


def peaks(levels, threshold):
    found = []
    for k in range(1, 511):
        level = int(levels[k])
        if level >= threshold and level > levels[k - 1] and level >= levels[k + 1]:
            found.append(k)
            if len(found) == MODES:
                break
    return found


class Tracker:
    def __init__(self, links, threshold, gate, max_miss):
        self.threshold = threshold
        self.gate = gate
        self.max_miss = max_miss
        self.table = [[Entry() for _ in range(MODES)] for _ in range(links)]
        self.muf = [(0, 0)] * links
        self.dropped = [0] * links
        self.log = []

    def close(self, close):
        entries = self.table[close.link]
        if close.first:
            entries[:] = [Entry() for _ in range(MODES)]
            self.muf[close.link] = (0, 0)
        strip = close.strip & 0xFFFF
        taken = [False] * MODES
        events = []

        # associate peaks in ascending bin order
        for k in peaks(close.levels, self.threshold):
            level = int(close.levels[k])
            joined = None
            for number, entry in enumerate(entries):
                open_mode = entry.valid and not entry.closed and not taken[number]
                if open_mode and abs(entry.delay - k) <= self.gate:
                    joined = number
                    break
            if joined is not None:
                entry = entries[joined]
                entry.delay = k
                entry.level = level
                entry.last_strip = strip
                entry.misses = 0
                entry.hits = min(entry.hits + 1, 511)
                taken[joined] = True
                events.append(("join", k, level, joined))
                continue
            free = next((number for number, entry in enumerate(entries) if not entry.valid), None)
            if free is None:
                self.dropped[close.link] = min(self.dropped[close.link] + 1, 255)
                events.append(("drop", k, level, None))
                continue
            entries[free] = Entry(1, 0, k, strip, strip, 0, level, 1)
            taken[free] = True
            events.append(("new", k, level, free))

        # count misses and close modes
        for number, entry in enumerate(entries):
            if entry.valid and not entry.closed and not taken[number]:
                entry.misses = min(entry.misses + 1, 15)
                if entry.misses > self.max_miss:
                    entry.closed = 1
                    events.append(("close", entry.delay, entry.level, number))

        valid = [entry.last_strip for entry in entries if entry.valid]
        self.muf[close.link] = (1, max(valid)) if valid else (0, 0)
        self.log.append((close.link, close.strip, events))
        return events
