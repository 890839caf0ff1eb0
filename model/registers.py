# Register map and window addresses

IRQ_STATUS = 0x0003
DECIM_LOG2 = 0x0005
FRAMES_PER_STRIP = 0x0006
SECONDS = 0x0007
OVERRANGE_COUNT = 0x000D
TRACK_CONFIG = 0x000E
DROPPED_PEAKS = 0x000F
LOST_FRAMES = 0x0010
PAUSED_FRAMES = 0x0011
MUF = 0x0012
STRIP_COUNT = 0x0016

LANE_BASE = 0x0100
LANE_STRIDE = 0x10
LANE_OFFSETS = {
    "LANE_CONTROL": 0x0,
    "START_SECOND": 0x1,
    "REPEAT_SECONDS": 0x2,
    "START_OFFSET": 0x3,
    "SWEEP_FRAMES": 0x4,
    "FREQ_START": 0x5,
    "RATE": 0x6,
    "NEXT_START": 0x8,
}

ACCUMULATOR_WINDOW = 0x1000
HISTORY_WINDOW = 0x2000
TRACK_WINDOW = 0x3000


def lane_address(lane, name):
    return LANE_BASE + LANE_STRIDE * lane + LANE_OFFSETS[name]


def accumulator_address(lane, bin_index):
    return ACCUMULATOR_WINDOW + 512 * lane + bin_index


def history_address(link, slot, word):
    return HISTORY_WINDOW + 512 * link + 128 * slot + word


def track_address(link, mode, half):
    return TRACK_WINDOW + 2 * (8 * link + mode) + half


class Configuration:
    def __init__(self, lanes=4):
        self.decim_log2 = 12
        self.frames_per_strip = 16
        self.track_config = 0x00020440
        self.seconds = 0
        self.lanes = [dict(ENABLE=0, START_SECOND=0, NEXT_START=0, REPEAT_SECONDS=0, START_OFFSET=0,
                           SWEEP_FRAMES=0, FREQ_START=0, RATE=0) for _ in range(lanes)]

    @property
    def threshold(self):
        return self.track_config & 0xFF

    @property
    def gate(self):
        return (self.track_config >> 8) & 0xFF

    @property
    def max_miss(self):
        return (self.track_config >> 16) & 0xF

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == DECIM_LOG2:
            self.decim_log2 = min(max(data & 0xF, 4), 12)
        elif address == FRAMES_PER_STRIP:
            self.frames_per_strip = (data & 0xFF) or 1
        elif address == TRACK_CONFIG:
            self.track_config = data & 0xFFFFF
        elif address == SECONDS:
            self.seconds = data
        elif LANE_BASE <= address < LANE_BASE + LANE_STRIDE * len(self.lanes):
            registers = self.lanes[(address - LANE_BASE) // LANE_STRIDE]
            offset = address & 0xF
            if offset == 0x0:
                registers["ENABLE"] = data & 1
            elif offset == 0x1:
                registers["START_SECOND"] = data
                registers["NEXT_START"] = data
            elif offset == 0x2:
                registers["REPEAT_SECONDS"] = data & 0xFFFF
            elif offset == 0x3:
                registers["START_OFFSET"] = data & 0x3FFFFFF
            elif offset == 0x4:
                registers["SWEEP_FRAMES"] = data & 0xFFFF
            elif offset == 0x5:
                registers["FREQ_START"] = data
            elif offset == 0x6:
                registers["RATE"] = data
