from dataclasses import dataclass, field

import numpy as np

BEATS = 512
WIDTH = 8192
LINE_PERIOD = 560
MIN_LINE_PERIOD = 560
ROW_LIMIT = 4095

VALID = 1 << 16
LINE = 1 << 17
FRAME = 1 << 18


@dataclass
class Line:
    index: int
    mark: int
    frame: int
    row: int
    sequence: int
    pixels: np.ndarray


@dataclass
class Frame:
    number: int
    start: int
    parity: int
    lines: list = field(default_factory=list)
    end: int = None
    discarded: bool = False


@dataclass
class Sequence:
    number: int
    lines: list = field(default_factory=list)
    end: int = None
    reset: int = None


@dataclass
class Reception:
    lines: list
    frames: list
    sequences: list
    errors: list
    frame_starts: list


class Receiver:
    """Walks the stimulus cycle by cycle as the pixel input does."""

    def __init__(self):
        self.lines = []
        self.frames = []
        self.sequences = []
        self.errors = []
        self.frame_starts = []
        self.parity = 1
        self.clear()

    def clear(self):
        self.sequence = None
        self.current = None
        self.last_mark = None
        self.ignored_until = -1

    def reset(self, cycle):
        """A core reset discards the open frame, sequence and line."""
        if self.sequence is not None:
            self.sequence.reset = cycle
        if self.frames and self.frames[-1].end is None:
            self.frames[-1].end = cycle
            self.frames[-1].discarded = True
        self.parity = 1
        self.clear()

    def error(self, cycle, name):
        self.errors.append((cycle, name))

    def step(self, cycle, word, bits):
        valid = bool(word & VALID)
        mark = valid and bool(word & LINE)
        frame_mark = bool(word & FRAME)
        accepted = False

        if mark:
            accepted = self.line_mark(cycle, frame_mark)

        if not accepted and self.sequence is not None:
            if cycle == self.last_mark + LINE_PERIOD:
                self.end_sequence(cycle)

        beat = None if self.current is None else cycle - self.current.mark
        if beat is not None and beat < BEATS:
            if valid:
                self.current.pixels[16 * beat:16 * beat + 16] = bits
            else:
                self.error(cycle, "LINE_GAP")
        elif valid and not mark and self.last_mark is not None and cycle > self.ignored_until:
            self.error(cycle, "LINE_LONG")

    def line_mark(self, cycle, frame_mark):
        if self.sequence is not None:
            distance = cycle - self.last_mark
            if distance < MIN_LINE_PERIOD:
                self.error(cycle, "LINE_EARLY")
                self.ignored_until = cycle + BEATS - 1
                return False
            if frame_mark:
                self.end_frame(cycle)
                self.start_frame(cycle)
            self.start_line(cycle)
            return True

        if not frame_mark:
            self.error(cycle, "LINE_ORPHAN")
            self.ignored_until = cycle + BEATS - 1
            return False

        self.sequence = Sequence(len(self.sequences))
        self.sequences.append(self.sequence)
        self.start_frame(cycle)
        self.start_line(cycle)
        return True

    def start_frame(self, cycle):
        self.parity ^= 1
        frame = Frame(len(self.frames), cycle, self.parity)
        self.frames.append(frame)
        self.frame_starts.append((cycle, frame.number))

    def end_frame(self, cycle):
        self.frames[-1].end = cycle

    def start_line(self, cycle):
        frame = self.frames[-1]
        line = Line(
            index=len(self.lines),
            mark=cycle,
            frame=frame.number,
            row=min(len(frame.lines), ROW_LIMIT),
            sequence=self.sequence.number,
            pixels=np.zeros(WIDTH, dtype=np.uint8),
        )
        self.lines.append(line)
        frame.lines.append(line.index)
        self.sequence.lines.append(line.index)
        self.current = line
        self.last_mark = cycle

    def end_sequence(self, cycle):
        self.sequence.end = cycle
        self.end_frame(cycle)
        self.sequence = None
        self.current = None


def receive(words, core_resets=()):
    """Apply the input rules to a stimulus.

    core_resets lists (assert cycle, first active cycle) pairs. Cycles from
    the assertion up to the one before the first active cycle see the core
    in reset.
    """
    receiver = Receiver()
    resets = sorted(core_resets)
    words = np.asarray(words, dtype=np.uint32)
    bits = ((words[:, None] >> np.arange(16, dtype=np.uint32)) & 1).astype(np.uint8)
    for cycle, word in enumerate(words):
        in_reset = False
        for start, active in resets:
            if cycle == start:
                receiver.reset(cycle)
            if start <= cycle < active:
                in_reset = True
        if in_reset:
            continue
        receiver.step(cycle, int(word), bits[cycle])

    return Reception(
        receiver.lines,
        receiver.frames,
        receiver.sequences,
        receiver.errors,
        receiver.frame_starts,
    )
