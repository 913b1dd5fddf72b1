#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import pixels  # noqa: E402
from model.pixels import BEATS, FRAME, LINE, VALID, WIDTH, receive  # noqa: E402
from model.probes import frame_flags, output_words  # noqa: E402
from model.ring import offsets  # noqa: E402
from model.rule_check_engine import slots  # noqa: E402

MAX_RUNS = 280
LINE_PERIOD = 560
# A drain runs from a sequence end (T_L + 560) until the cycle after its sixth
# made line starts (T_L + 3361). Marks in that time need a full line period.
ERROR_CODES = {"LINE_EARLY": 1, "LINE_GAP": 2, "LINE_LONG": 3, "LINE_ORPHAN": 4}

# Radii by frame parity: (width, spacing), as the bench drives them
RADII = {0: (3, 5), 1: (6, 4)}


class Stimulus:
    def __init__(self, rng):
        self.words = []
        self.rng = rng

    def idle(self, cycles):
        self.words.extend([0] * cycles)

    def line(self, row, frame=False, period=560, gaps=(), mark=True):
        beats = row.reshape(BEATS, 16)
        values = (beats.astype(np.uint32) << np.arange(16, dtype=np.uint32)).sum(axis=1)
        for beat in range(BEATS):
            word = int(values[beat]) | VALID
            if beat == 0 and mark:
                word |= LINE
                if frame:
                    word |= FRAME
            if beat in gaps:
                word = 0
            self.words.append(word)
        self.idle(period - BEATS)


def pattern_row(kind, y, rng):
    row = np.zeros(WIDTH, dtype=np.uint8)
    if kind == "traces":
        # vertical traces of widths 1..14 separated by gaps of 1..14
        x = 40
        for width in range(1, 15):
            row[x:x + width] = 1
            x += width + (15 - width)
        x = 600
        for width in range(1, 15):
            row[x:x + 6] = 1
            x += 6 + width
        # a horizontal trace band, rows 3..5 of a frame
        if 3 <= y <= 5:
            row[1000:1400] = 1
        # a pad with a pinhole of growing size
        row[2000:2040] = 1
        if y % 4 == 1:
            row[2018:2018 + y % 7 + 1] = 0
        # diagonals
        row[(3000 + 3 * y) % WIDTH:(3000 + 3 * y) % WIDTH + 4] = 1
        row[(3400 - 2 * y):(3400 - 2 * y) + 7] = 1
        # random speckle
        row[5000:5200] = (rng.random(200) < 0.3).astype(np.uint8)
        # traces that touch both image edges
        row[0:3] = 1
        row[WIDTH - 5:] = 1
        row[16 * 511 - 4:16 * 511 + 3] = 1
    elif kind == "dense":
        # about 320 runs: alternating pixels over 320 columns
        row[100:420:2] = 1
        row[7000:7200] = (rng.random(200) < 0.5).astype(np.uint8)
    elif kind == "runs_280":
        # exactly 280 runs: 139 one-pixel traces and a trace to the east edge
        row[200:200 + 2 * 139:2] = 1
        row[8000:] = 1
    elif kind == "runs_281":
        row[200:200 + 2 * 140:2] = 1
    elif kind == "random":
        row[:] = (rng.random(WIDTH) < 0.45).astype(np.uint8)
    elif kind == "full":
        row[:] = 1
    return row


def build_main():
    rng = np.random.default_rng(7)
    stimulus = Stimulus(rng)
    stimulus.idle(30)

    # beats before any line, an orphan line, then frame A
    stimulus.words.extend([VALID | 0x00ff] * 4)
    stimulus.idle(20)
    stimulus.line(pattern_row("traces", 0, rng), frame=False)
    stimulus.idle(100)

    periods = [560, 554, 557, 560, 560, 554, 555, 560, 560, 558, 560, 560, 556, 560]
    for y, period in enumerate(periods):
        kind = {6: "dense", 7: "dense", 9: "full", 10: "runs_280", 11: "runs_281"}.get(y, "traces")
        gaps = (17, 18, 300) if y == 4 else ()
        stimulus.line(pattern_row(kind, y, rng), frame=(y == 0), period=period, gaps=gaps)
        if y == 2:
            # an early mark inside the idle part is ignored with its beats
            stimulus.words[-20] = VALID | LINE | 0x1234
    # a valid beat after the line sets LINE_LONG; then the sequence ends
    stimulus.words.extend([VALID | 0x8001] * 3)
    stimulus.idle(2000)

    # frame B, frame C of three rows back to back, then the sequence ends
    for y in range(9):
        stimulus.line(pattern_row("random" if y == 7 else "traces", y + 10, rng), frame=(y == 0),
                      period=556 if y % 2 else 560)
    for y in range(3):
        stimulus.line(pattern_row("traces", y + 2, rng), frame=(y == 0))
    stimulus.idle(600)

    # one-row frame D, and frame E after the sequence end while D drains
    stimulus.line(pattern_row("traces", 4, rng), frame=True)
    stimulus.idle(10)
    for y in range(7):
        stimulus.line(pattern_row("traces", y, rng), frame=(y == 0))
    stimulus.idle(4200)
    return stimulus, {}


def build_reset():
    """A core reset between two output lines of a frame, then a new frame."""
    rng = np.random.default_rng(11)
    stimulus = Stimulus(rng)
    stimulus.idle(20)
    for y in range(10):
        stimulus.line(pattern_row("traces", y, rng), frame=(y == 0))
    # Row 2 leaves in the slot of line 8, from cycle 20 + 8 * 560 + 8 to + 519.
    # The reset lands after that output and before line 9 ends.
    assert_cycle = 20 + 8 * 560 + 530
    release = assert_cycle + 7
    # lines without a frame mark after the reset are orphans
    stimulus.idle(30)
    stimulus.line(pattern_row("traces", 3, rng), frame=False)
    for y in range(9):
        stimulus.line(pattern_row("traces", y + 1, rng), frame=(y == 0), period=557)
    stimulus.idle(4000)
    return stimulus, {"reset": (assert_cycle, release)}


def build_reset_mid():
    """A core reset in the middle of an input line and an output line, and a frame
    mark in the first cycle after the release."""
    rng = np.random.default_rng(13)
    stimulus = Stimulus(rng)
    stimulus.idle(20)
    for y in range(9):
        stimulus.line(pattern_row("traces", y, rng), frame=(y == 0))
    assert_cycle = 20 + 8 * 560 + 200
    release = assert_cycle + 7
    del stimulus.words[release:]
    for y in range(9):
        stimulus.line(pattern_row("traces", y + 2, rng), frame=(y == 0), period=555)
    stimulus.idle(4000)
    # row 2 was leaving in the slot of line 8 when the reset came
    return stimulus, {"reset": (assert_cycle, release), "ignore": (20 + 8 * 560, release + 8)}


def build_long():
    """Forty rows in one frame, so slot tags wrap several times."""
    rng = np.random.default_rng(17)
    stimulus = Stimulus(rng)
    stimulus.idle(20)
    for y in range(40):
        kind = ("traces", "random", "dense", "full", "traces")[y % 5] if y % 7 else "traces"
        stimulus.line(pattern_row(kind, y % 9, rng), frame=(y == 0), period=554 + (y * 5) % 7)
    stimulus.idle(4000)
    return stimulus, {}


def build_frames():
    """Twenty one-row frames back to back, then frames of two and three rows."""
    rng = np.random.default_rng(19)
    stimulus = Stimulus(rng)
    stimulus.idle(20)
    for y in range(20):
        stimulus.line(pattern_row("traces", y % 9, rng), frame=True, period=554 + y % 7)
    for y in range(10):
        stimulus.line(pattern_row("traces", y % 9, rng), frame=(y % 5 in (0, 2)), period=560)
    stimulus.idle(4000)
    return stimulus, {}


def build_stall():
    """The tracker stops taking runs for eight lines, so rows are cut for lag."""
    rng = np.random.default_rng(5)
    stimulus = Stimulus(rng)
    stimulus.idle(20)
    for y in range(16):
        stimulus.line(pattern_row("dense" if y % 3 == 0 else "traces", y, rng), frame=(y == 0))
    stimulus.idle(4000)
    return stimulus, {"stall": (20 + 2 * 560, 8 * 560)}


def build_drain(period=554):
    """Lines of a new frame at the shortest spacing while the previous frame drains."""
    rng = np.random.default_rng(3)
    stimulus = Stimulus(rng)
    stimulus.idle(20)
    # a one-row frame first, so that the draining frame has parity 1 and radius 6
    stimulus.line(pattern_row("traces", 0, rng), frame=True)
    for y in range(12):
        stimulus.line(pattern_row("traces", y, rng), frame=(y == 0))
    stimulus.idle(1)
    for y in range(8):
        stimulus.line(pattern_row("traces", y + 3, rng), frame=(y == 0), period=period)
    stimulus.idle(4000)
    return stimulus, {}


CASES = {
    "main": build_main,
    "reset": build_reset,
    "reset_mid": build_reset_mid,
    "long": build_long,
    "frames": build_frames,
    "stall": build_stall,
    "drain": build_drain,
    "drain_560": lambda: build_drain(LINE_PERIOD),
}


def expected_outputs(reception, points, resets=()):
    lines = reception.lines
    flags = {}
    for frame in reception.frames:
        if not frame.lines:
            continue
        image = np.stack([lines[index].pixels for index in frame.lines])
        width_radius, spacing_radius = RADII[frame.parity]
        flags[frame.number] = frame_flags(image, width_radius, spacing_radius, points)

    beats = []
    for index, slot in sorted(slots(reception).items(), key=lambda item: item[1]):
        line = lines[index]
        if any(line.mark < start <= slot + 8 + BEATS - 1 for start, _ in resets):
            continue
        frame = reception.frames[line.frame]
        position = frame.lines.index(index)
        width, spacing = flags[frame.number]
        words = output_words(line.pixels, width[position], spacing[position], line.row == 0)
        for beat, word in enumerate(words):
            beats.append((slot + beat, int(word)))
    return beats


def runs_of(pixels):
    edges = np.flatnonzero(np.diff(pixels.astype(np.int8))) + 1
    starts = np.concatenate(([0], edges))
    ends = np.concatenate((edges - 1, [WIDTH - 1]))
    return list(zip(starts.tolist(), ends.tolist()))


def expected_runs(reception, resets=()):
    tokens = []
    for line in reception.lines:
        if any(line.mark < active for _, active in resets):
            continue
        frame = reception.frames[line.frame]
        runs = runs_of(line.pixels)
        cut = len(runs) > MAX_RUNS
        if cut:
            runs = runs[:MAX_RUNS - 1] + [(runs[MAX_RUNS - 1][0], WIDTH - 1)]
        for number, (start, end) in enumerate(runs):
            fields = (
                start
                | end << 13
                | int(line.pixels[start]) << 26
                | int(number == 0) << 27
                | int(number == len(runs) - 1) << 28
                | int(line.row == 0) << 29
                | int(frame.lines[-1] == line.index) << 30
                | frame.parity << 31
                | int(cut) << 32
            )
            tokens.append(fields)
    return tokens


def check_ring(log, points):
    """Compare the RING lines of a bench log with the model's ring table."""
    pairs = 0
    misses = 0
    with open(log) as handle:
        for text in handle:
            if not text.startswith("RING "):
                continue
            radius, k, column_a, row_a, column_b, row_b = map(int, text.split()[1:])
            table = offsets(radius, points)
            pairs += 1
            if (column_a, row_a) != table[k] or (column_b, row_b) != table[k + points // 2]:
                misses += 1
                print(f"ring radius {radius} pair {k}: RTL {column_a},{row_a} {column_b},{row_b}, "
                      f"model {table[k]} {table[k + points // 2]}")
    complete = pairs == 2 * points
    print(f"ring table: {pairs} pairs compared, {misses} differ")
    print(f"{int(complete and misses == 0)} passed, {int(not complete or misses != 0)} failed")
    return complete and misses == 0


def main():
    parser = argparse.ArgumentParser(description="write the image-path unit vectors")
    parser.add_argument("--out")
    parser.add_argument("--check-ring", metavar="LOG", help="compare the ring table in a bench log")
    parser.add_argument("--points", type=int, default=20)
    parser.add_argument("--case", choices=sorted(CASES), default="main")
    args = parser.parse_args()
    if args.check_ring:
        sys.exit(0 if check_ring(args.check_ring, args.points) else 1)
    if not args.out:
        parser.error("--out is needed to write vectors")
    os.makedirs(args.out, exist_ok=True)

    stimulus, options = CASES[args.case]()
    resets = [options["reset"]] if "reset" in options else []
    reception = receive(stimulus.words, resets)

    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for word in stimulus.words:
            handle.write(f"{word:08x}\n")
    with open(os.path.join(args.out, "expected_beats.hex"), "w") as handle:
        for cycle, word in expected_outputs(reception, args.points, resets):
            handle.write(f"{cycle:08x}{word:016x}\n")
    with open(os.path.join(args.out, "expected_runs.hex"), "w") as handle:
        for token in expected_runs(reception, resets):
            handle.write(f"{token:010x}\n")
    with open(os.path.join(args.out, "expected_errors.hex"), "w") as handle:
        for cycle, name in reception.errors:
            handle.write(f"{cycle:08x}{ERROR_CODES[name]:02x}\n")

    counts = {
        "cycles": len(stimulus.words),
        "lines": len(reception.lines),
        "frames": len(reception.frames),
        "beats": len(expected_outputs(reception, args.points, resets)),
        "runs": len(expected_runs(reception, resets)),
        "errors": len(reception.errors),
        "reset_assert": resets[0][0] if resets else -1,
        "reset_release": resets[0][1] if resets else -1,
        "stall_start": options["stall"][0] if "stall" in options else -1,
        "stall_cycles": options["stall"][1] if "stall" in options else 0,
        "ignore_from": options["ignore"][0] if "ignore" in options else -1,
        "ignore_to": options["ignore"][1] if "ignore" in options else -1,
    }
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        for name, value in counts.items():
            handle.write(f"{name} {value}\n")
    print(" ".join(f"{name}={value}" for name, value in counts.items()))


if __name__ == "__main__":
    main()
