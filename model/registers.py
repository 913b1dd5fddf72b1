from dataclasses import dataclass

ID_VALUE = 0x52434531

ID = 0x000
CONTROL = 0x004
RADIUS = 0x008
ISLAND_AREA = 0x00C
PINHOLE_AREA = 0x010
SPUR_TERMINALS = 0x014
IRQ_ENABLE = 0x018
STATUS = 0x01C
CLEAR = 0x020
IRQ_STATUS = 0x024
FRAME_COUNT = 0x030
ISLAND_COUNT = 0x034
PINHOLE_COUNT = 0x038
SPUR_COUNT = 0x03C
DROPPED_COUNT = 0x040
OVERFLOW_COUNT = 0x044
MAX_RUNS = 0x048
LAG_FRAME = 0x04C
LAG_ROWS = 0x050

READ_ADDRESSES = list(range(0x000, 0x054, 4))

WRITABLE = {
    CONTROL: (0x7, 0x7),
    RADIUS: (0x0707, 0x0303),
    ISLAND_AREA: (0xFFF, 16),
    PINHOLE_AREA: (0xFFF, 16),
    SPUR_TERMINALS: (0xF, 3),
    IRQ_ENABLE: (0x3FF, 0),
}

STATUS_BITS = {
    "FRAME_DONE": 0,
    "DEFECT": 1,
    "RUN_OVERFLOW": 2,
    "DEFECT_DROPPED": 3,
    "LINE_EARLY": 4,
    "LINE_GAP": 5,
    "LINE_LONG": 6,
    "LINE_ORPHAN": 7,
    "TRACK_LAG": 8,
    "SETTINGS_HELD": 9,
}

STATUS_MASK = 0x3FF

COUNTERS = (FRAME_COUNT, ISLAND_COUNT, PINHOLE_COUNT, SPUR_COUNT, DROPPED_COUNT, OVERFLOW_COUNT)
MASK32 = 0xFFFFFFFF
LAG_HELD = 1 << 31


@dataclass(frozen=True)
class Config:
    width_radius: int = 3
    spacing_radius: int = 3
    island_area: int = 16
    pinhole_area: int = 16
    spur_terminals: int = 3
    island_en: bool = True
    pinhole_en: bool = True
    spur_en: bool = True


def clamp_radius(value):
    return min(max(value, 3), 6)


class AxiRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (_, reset) in WRITABLE.items()}

    def write(self, address, data, strobes=0xF):
        if address not in WRITABLE:
            return
        byte_mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        field_mask, _ = WRITABLE[address]
        value = (self.values[address] & ~byte_mask) | (data & byte_mask)
        value &= field_mask
        if address == RADIUS:
            width = value & 0x7
            spacing = value >> 8 & 0x7
            if strobes & 0x1:
                width = clamp_radius(width)
            if strobes & 0x2:
                spacing = clamp_radius(spacing)
            value = spacing << 8 | width
        self.values[address] = value

    def config(self):
        control = self.values[CONTROL]
        radius = self.values[RADIUS]
        return Config(
            width_radius=radius & 0x7,
            spacing_radius=radius >> 8 & 0x7,
            island_area=self.values[ISLAND_AREA],
            pinhole_area=self.values[PINHOLE_AREA],
            spur_terminals=self.values[SPUR_TERMINALS],
            island_en=bool(control & 1),
            pinhole_en=bool(control & 2),
            spur_en=bool(control & 4),
        )


class CoreStatus:
    """Sticky status bits and event counters of the core clock domain.

    Values that depend on the tracker's timing (cuts for lag, held settings)
    are kept as unknown until a clear makes them known again.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.max_runs = 0
        self.lag_frame = 0
        self.lag_rows = 0
        self.unknown_status = 0
        self.unknown = set()

    def set(self, name):
        self.status |= 1 << STATUS_BITS[name]

    def set_unknown(self, name):
        self.unknown_status |= 1 << STATUS_BITS[name]

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    def row(self, runs, cut):
        """A processed row, counted after the cut."""
        self.max_runs = max(self.max_runs, runs)
        if cut:
            self.set("RUN_OVERFLOW")
            self.count(OVERFLOW_COUNT)

    def lag_cut(self, frame, first_row, last_row):
        """A row cut for lag in the frame that FRAME_COUNT counted as frame, with the frame's cut rows so far."""
        self.lag_frame = frame & MASK32
        self.lag_rows = LAG_HELD | last_row << 16 | first_row

    def lag_possible(self):
        """Rows may have been cut for lag: TRACK_LAG, OVERFLOW_COUNT, MAX_RUNS and the lag registers are unknown."""
        self.set_unknown("TRACK_LAG")
        self.unknown |= {OVERFLOW_COUNT, MAX_RUNS, LAG_FRAME, LAG_ROWS}

    def clear(self, data):
        self.status &= ~data & STATUS_MASK
        self.unknown_status &= ~data & STATUS_MASK
        if data >> 31 & 1:
            self.counters = {address: 0 for address in COUNTERS}
            self.max_runs = 0
            self.lag_frame = 0
            self.lag_rows = 0
            self.unknown = set()

    def unknown_bits(self, address):
        """Bits of a read value that the model cannot predict."""
        if address in (STATUS, IRQ_STATUS):
            return self.unknown_status
        if address in self.unknown:
            return MASK32
        return 0


def read(address, axi, core):
    if address == 0x000:
        return ID_VALUE
    if address in WRITABLE:
        return axi.values[address]
    if address == STATUS:
        return core.status
    if address == IRQ_STATUS:
        return core.status & axi.values[IRQ_ENABLE]
    if address in core.counters:
        return core.counters[address]
    if address == MAX_RUNS:
        return core.max_runs
    if address == LAG_FRAME:
        return core.lag_frame
    if address == LAG_ROWS:
        return core.lag_rows
    return 0
