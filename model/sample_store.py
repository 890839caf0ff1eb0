# Sample store, frame queue and overrun

from dataclasses import dataclass, field

import lane


@dataclass
class Timing:
    # clk cycles, with service from the loader start to det_done of one frame
    service: int = 3700
    lane_latency: int = 24
    queue_latency: int = 2
    loader_latency: int = 2


@dataclass
class QueuedFrame:
    lane: int
    sweep: int
    frame: int
    first: bool
    last: bool
    queued: int
    start: int = 0
    done: int = 0


@dataclass
class StoreResult:
    processed: list = field(default_factory=list)
    lost: dict = field(default_factory=dict)
    lost_frames: list = field(default_factory=list)
    closest: int = 1 << 30


def sample_cycle(sweep, output_index, timing):
    return 2 * lane.output_sample(sweep, output_index) + timing.lane_latency


def run(sweeps, count, timing, lanes=4):
    # list every frame that completes inside the stimulus
    completions = []
    for number, sweep in enumerate(sweeps):
        for frame in range(sweep.frames):
            last_sample = lane.output_sample(sweep, 512 * frame + 511)
            if last_sample >= count:
                break
            queued = sample_cycle(sweep, 512 * frame + 511, timing) + timing.queue_latency
            completions.append((queued, sweep.lane, number, frame))
    completions.sort()

    result = StoreResult(lost={n: [] for n in range(lanes)}, lost_frames=[0] * lanes)
    holding = {}
    first_pending = {}
    loader_free = 0
    for queued, lane_number, number, frame in completions:
        sweep = sweeps[number]
        if frame == 0:
            first_pending[lane_number] = True

        # the third sample of this frame must find address 0 of the held frame read
        blocking = holding.get(lane_number)
        if blocking is not None:
            third = sample_cycle(sweep, 512 * frame + 2, timing)
            freed = blocking.start + 1
            result.closest = min(result.closest, abs(freed - third))
            if freed > third:
                result.lost[lane_number].append((number, frame))
                result.lost_frames[lane_number] = min(result.lost_frames[lane_number] + 1, 255)
                continue

        entry = QueuedFrame(lane_number, number, frame, first_pending.get(lane_number, False),
                            frame == sweep.frames - 1, queued)
        first_pending[lane_number] = False
        entry.start = max(queued + timing.loader_latency, loader_free)
        entry.done = entry.start + timing.service
        loader_free = entry.done
        holding[lane_number] = entry
        result.processed.append(entry)
    return result
