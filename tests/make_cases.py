#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import registers  # noqa: E402
from model.case_files import write_case  # noqa: E402
from model.components import analyse_frame  # noqa: E402
from model.pixels import BEATS, FRAME, LINE, LINE_PERIOD, VALID, WIDTH  # noqa: E402
from model.probes import pack_beats  # noqa: E402
from model.rule_check_engine import Access, Stimulus, simulate  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

DRAIN = 7 * LINE_PERIOD
TAIL = 4600
ACCESS_SPACING = 40
ALL_BITS_AND_COUNTERS = 0x800003FF

CHECKED = (
    registers.STATUS,
    registers.IRQ_STATUS,
    registers.FRAME_COUNT,
    registers.ISLAND_COUNT,
    registers.PINHOLE_COUNT,
    registers.SPUR_COUNT,
    registers.DROPPED_COUNT,
    registers.OVERFLOW_COUNT,
    registers.MAX_RUNS,
)


# STIMULUS BUILDER

class Builder:
    def __init__(self):
        self.words = np.zeros(1 << 20, dtype=np.uint32)
        self.cycle = 0
        self.last_mark = None
        self.accesses = []
        self.resets = []
        self.ready = []
        self.lag = []
        self.cases = []
        self.case_start = 0

    def line(self, pixels, frame=False, period=LINE_PERIOD, gaps=(), extra=0, valid=True):
        start = self.cycle
        beats = pack_beats(pixels).astype(np.uint32)
        self.words[start:start + BEATS] = beats | VALID
        self.words[start] |= LINE
        if frame:
            self.words[start] |= FRAME
        if not valid:
            self.words[start] &= ~np.uint32(VALID)
        for first, last in gaps:
            self.words[start + first:start + last + 1] = 0
        if extra:
            self.words[start + BEATS:start + BEATS + extra] = VALID | 0x5A5A
        self.last_mark = start
        self.cycle = start + period

    def frame(self, rows, period=LINE_PERIOD):
        for row, pixels in enumerate(rows):
            self.line(pixels, frame=row == 0, period=period)

    def after_last(self, cycles):
        """Move to a cycle counted from the last line mark."""
        self.cycle = self.last_mark + cycles

    def write(self, address, data, strobes=0xF):
        self.accesses.append(Access(self.cycle, True, address, data, strobes))
        self.cycle += ACCESS_SPACING

    def read(self, address, mask=0xFFFFFFFF):
        self.accesses.append(Access(self.cycle, False, address, mask=mask))
        self.cycle += ACCESS_SPACING

    def check(self, addresses=CHECKED, clear=True):
        """Read the status and counters after a frame has settled, then clear them."""
        self.after_last(max(self.cycle - self.last_mark, LINE_PERIOD + 4 * LINE_PERIOD + 200))
        for address in addresses:
            self.read(address)
        if clear:
            self.write(registers.CLEAR, ALL_BITS_AND_COUNTERS)

    def configure(self, values):
        for address, data in values:
            self.write(address, data)

    def gap_to_next_frame(self):
        """Idle until the drain of the last sequence is over."""
        self.cycle = max(self.cycle + 200, self.last_mark + DRAIN + 600)

    def begin(self):
        self.case_start = self.cycle

    def end(self, name, text):
        self.cases.append((self.case_start, self.cycle - 1, name, text))

    def stimulus(self):
        self.accesses.sort(key=lambda access: access.cycle)
        for first, second in zip(self.accesses, self.accesses[1:]):
            assert second.cycle - first.cycle >= ACCESS_SPACING // 2, (first, second)
        length = max(self.last_mark + TAIL, self.cycle + 200)
        for access in self.accesses:
            length = max(length, access.cycle + 400)
        return Stimulus(self.words[:length].copy(), self.accesses, self.resets, self.ready, self.lag)


# DRAWING

def blank(rows):
    return np.zeros((rows, WIDTH), dtype=np.uint8)


def rect(image, y0, y1, x0, x1, value=1):
    image[max(y0, 0):y1 + 1, max(x0, 0):x1 + 1] = value


def disc(image, cy, cx, radius, value=1):
    rows = image.shape[0]
    for y in range(max(cy - radius, 0), min(cy + radius, rows - 1) + 1):
        half = int(np.sqrt(max(radius * radius - (y - cy) ** 2, 0)))
        image[y, max(cx - half, 0):cx + half + 1] = value


def diagonal(image, y0, y1, x0, width, slope=1):
    for y in range(y0, y1 + 1):
        x = x0 + slope * (y - y0)
        image[y, max(x, 0):x + width] = 1


def alternating(first, count, copper_first=True):
    """Pixels first .. first+count-1 alternate, one pixel per run."""
    row = np.zeros(WIDTH, dtype=np.uint8)
    phase = 0 if copper_first else 1
    row[first + phase:first + count:2] = 1
    return row


def run_count(pixels):
    return int(np.count_nonzero(np.diff(pixels.astype(np.int8)))) + 1


def fit_runs(pixels, target, first, pitch=4, width=2):
    """Add stripes from column first on until the row has exactly target runs."""
    row = pixels.copy()
    row[first:] = 0
    x = first + pitch
    while run_count(row) + 2 <= target and x + width < WIDTH - 1:
        row[x:x + width] = 1
        x += pitch
    if run_count(row) < target:
        row[WIDTH - 1] = 1
    assert run_count(row) == target, (run_count(row), target)
    return row


# CONTENT

def pick(rng, low, high):
    return int(rng.integers(low, max(high, low + 1)))


def pcb_strip(rows, rng, bus_rows=(), bus_first=6144):
    """PCB-like content: traces, pads, islands, pinholes, spurs, necks and close gaps."""
    image = blank(rows)
    tile = 256
    for x0 in range(0, bus_first if bus_rows else WIDTH, tile):
        kind = rng.integers(0, 9)
        if kind == 0:
            y = pick(rng, 1, rows - 8)
            for t in range(3):
                width = int(rng.integers(3, 8))
                rect(image, y, y + width - 1, x0, x0 + tile - 1)
                y += width + int(rng.integers(2, 8))
                if y >= rows - 8:
                    break
        elif kind == 1:
            for p in range(4):
                px = x0 + 12 + 60 * p
                py = pick(rng, 2, rows - 14)
                rect(image, py, py + 11, px, px + 11)
                if rng.integers(0, 2):
                    hole = int(rng.integers(1, 4))
                    rect(image, py + 5, py + 4 + hole, px + 5, px + 4 + hole, 0)
        elif kind == 2:
            for v in range(5):
                width = int(rng.integers(2, 9))
                vx = x0 + 20 + 45 * v
                rect(image, 0, rows - 1, vx, vx + width - 1)
        elif kind == 3:
            y = int(rng.integers(1, max(rows - 30, 2)))
            diagonal(image, y, min(y + 24, rows - 1), x0 + 10, int(rng.integers(3, 7)))
            diagonal(image, y, min(y + 24, rows - 1), x0 + 200, int(rng.integers(3, 7)), slope=-1)
        elif kind == 4:
            for island in range(6):
                size = int(rng.integers(1, 5))
                iy = pick(rng, 2, rows - 6)
                ix = x0 + 10 + 40 * island
                rect(image, iy, iy + size - 1, ix, ix + size - 1)
        elif kind == 5:
            y = pick(rng, 6, rows - 12)
            rect(image, y, y + 4, x0, x0 + tile - 1)
            for stub in range(3):
                sx = x0 + 30 + 80 * stub
                length = int(rng.integers(3, 7))
                rect(image, y + 5, y + 4 + length, sx, sx + 2)
        elif kind == 6:
            y = pick(rng, 2, rows - 10)
            rect(image, y, y + 6, x0, x0 + tile - 1)
            neck = int(rng.integers(1, 3))
            rect(image, y, y + 6, x0 + 100, x0 + 130, 0)
            rect(image, y + 3, y + 2 + neck, x0 + 100, x0 + 130)
        elif kind == 7:
            y = pick(rng, 2, rows - 14)
            gap = int(rng.integers(1, 4))
            rect(image, y, y + 10, x0 + 20, x0 + 80)
            rect(image, y, y + 10, x0 + 81 + gap, x0 + 140)
            disc(image, y + 5, x0 + 200, 5)
        else:
            rect(image, 1, rows - 2, x0 + 8, x0 + tile - 8)
            for hole in range(5):
                hy = pick(rng, 3, rows - 5)
                hx = x0 + 20 + 45 * hole
                size = int(rng.integers(1, 4))
                rect(image, hy, hy + size - 1, hx, hx + size - 1, 0)
    for y in bus_rows:
        image[y] = fit_runs(image[y], 280, bus_first)
    if bus_rows:
        rect(image, min(bus_rows) - 2, min(bus_rows) - 1, bus_first, WIDTH - 1)
    return image


def widths_strip(rows, rng):
    """Bars, gaps, discs and diagonals of every width and spacing up to 14 pixels."""
    image = blank(rows)
    x = 8
    for width in range(1, 15):
        for spacing in (width, 15 - width):
            rect(image, 1, rows - 2, x, x + width - 1)
            x += width + spacing
    x += 20
    for size in range(1, 15):
        y = 1 + (size % 3)
        rect(image, y, min(y + size - 1, rows - 2), x, x + 30)
        x += 40
    x += 20
    for radius in range(2, 7):
        disc(image, rows // 2, x + radius, radius)
        x += 2 * radius + int(rng.integers(1, 6))
    x += 20
    for width in range(1, 8):
        diagonal(image, 0, rows - 1, x, width)
        x += rows + width + 6
    plane_first = x + 20
    rect(image, 0, rows - 1, plane_first, plane_first + 600)
    hx = plane_first + 10
    for size in range(1, 15):
        rect(image, 2, min(1 + size, rows - 3), hx, hx + size - 1, 0)
        hx += size + 8
    for gap in range(1, 15):
        rect(image, rows // 2, rows // 2 + gap - 1, hx, hx + 40, 0)
        hx += 50
    for x0 in range(plane_first + 700, WIDTH - 300, 600):
        for step in range(4):
            gap = int(rng.integers(1, 14))
            width = int(rng.integers(1, 14))
            y = int(rng.integers(0, rows - 1))
            rect(image, 0, rows - 1, x0 + 60 * step, x0 + 60 * step + width - 1)
            rect(image, y, y, x0 + 60 * step + width + gap, x0 + 60 * step + width + gap + 20)
    return image


def merge_tile(image, x0, distance, read_inner, inverted):
    """A merge of two labels followed by a read of one of them, distance copper runs later.

    Comb A has teeth a1 and a2 joined at row 1. Inside it B is a comb with
    teeth b1 and b2 joined at row 3, or a single tooth b1. Row 7 has a bar
    over a1 and b1 (the merge), then single-pixel runs over unrelated legs and
    over the teeth to the right: b2 (read_inner) or a2.
    """
    tile = np.zeros((10, 24), dtype=np.uint8)
    a1 = 1
    b1 = 3
    singles = [5 + 2 * i for i in range(distance - 1)]
    target = 5 + 2 * (distance - 1)
    a2 = target + 2 if read_inner else target
    tile[1, a1:a2 + 1] = 1
    tile[1:8, a1] = 1
    tile[1:8, a2] = 1
    tile[3:8, b1] = 1
    if read_inner:
        tile[3, b1:target + 1] = 1
        tile[3:8, target] = 1
    for x in singles:
        tile[5:8, x] = 1
    tile[7, a1:b1 + 1] = 1
    if inverted:
        tile = 1 - tile
    image[0:10, x0:x0 + 24] = tile


def serpentine(image, x0, y0, legs, height, inverted=False):
    """Legs joined alternately at the top and the bottom: one component, many merges."""
    part = np.zeros((height + 2, 2 * legs + 2), dtype=np.uint8)
    for i in range(legs):
        part[1:height + 1, 1 + 2 * i] = 1
    for i in range(1, legs - 1, 2):
        part[1, 1 + 2 * i:4 + 2 * i] = 1
    for i in range(0, legs - 1, 2):
        part[height, 1 + 2 * i:4 + 2 * i] = 1
    if inverted:
        part = 1 - part
    image[y0:y0 + height + 2, x0:x0 + 2 * legs + 2] = part


def stripes_row(inverted=False):
    row = np.zeros(WIDTH, dtype=np.uint8)
    for i in range(140):
        row[58 * i + 20:58 * i + 41] = 1
    row[58 * 139 + 20:] = 1
    if inverted:
        row = 1 - row
    assert run_count(row) == 280
    return row


def random_runs_row(rng, runs=280):
    cuts = np.sort(rng.choice(np.arange(1, WIDTH), size=runs - 1, replace=False))
    row = np.zeros(WIDTH, dtype=np.uint8)
    colour = int(rng.integers(0, 2))
    edges = np.concatenate(([0], cuts, [WIDTH]))
    for i in range(runs):
        row[edges[i]:edges[i + 1]] = (colour + i) % 2
    return row


def compressed_label_cells(merge_rows, pixels=40, bar_legs=4, comb_legs=7):
    """Labels compressed by a two-step find, then needed again in the next row.

    In each cell a long inverted U (A) holds two combs, B with bar_legs legs
    and C with comb_legs legs. In the cell's merge row a run joins A's left
    leg to B and another joins B to C, so A is linked to B and B to C, and
    the find of A's right leg takes two steps. A run written under A's left
    leg before the links still carries A, and the next row reads it. The
    cells merge in successive rows, so that one of them does so while the
    free-label scan passes A's label. Left of the cells, a copper field gets
    a row of bare pixels (new labels) and then a bare run that joins them,
    which keeps the scan moving.
    """
    rows = max(merge_rows) + 3
    image = blank(rows)
    cell = 2 * (2 + bar_legs + comb_legs) + 6
    first_cell = 8 + 2 * pixels + 24
    for index, merge_row in enumerate(merge_rows):
        left = first_cell + index * cell + 1
        bar = [left + 5 + 2 * leg for leg in range(bar_legs)]
        comb = [bar[-1] + 2 + 2 * leg for leg in range(comb_legs)]
        right = comb[-1] + 2
        image[1, left:right + 1] = 1
        image[2:merge_row + 1, left:left + 3] = 1
        image[2:merge_row + 2, right] = 1
        image[merge_row - 3, bar[0]:bar[-1] + 1] = 1
        image[merge_row - 3, comb[0]:comb[-1] + 1] = 1
        for x in bar + comb:
            image[merge_row - 3:merge_row + 1, x] = 1
        image[merge_row, left:left + 3] = 0
        image[merge_row, left] = 1
        image[merge_row, left + 2:bar[0] + 1] = 1
        image[merge_row, bar[-1]:comb[0] + 1] = 1
        image[merge_row + 1, left] = 1
        image[merge_row + 1, left + 2:comb[-1] + 1] = 1
    field_end = 8 + 2 * pixels + 4
    for y in range(2, rows - 1):
        image[y, 8:field_end] = 1
        if y % 2 == 0:
            image[y, 10:10 + 2 * pixels:2] = 0
        else:
            image[y, 10:10 + 2 * pixels + 1] = 0
    assert max(run_count(row) for row in image) <= 280
    return image


def closing_pass_frame():
    """Three rows of one-pixel stripes, and a closing pass that ends 279 runs.

    Left of the stripes a run of the last row is written under A before a
    second run links A to B, which has three runs in the row above. The
    closing pass then starts with a find that takes one step, and nearly
    every other find of the pass ends a component and writes the parent
    table.
    """
    first = np.zeros(WIDTH, dtype=np.uint8)
    first[16:286:2] = 1
    second = first.copy()
    last = first.copy()
    first[2:5] = 1
    first[10:15] = 1
    second[2:5] = 1
    second[[10, 12, 14]] = 1
    last[2] = 1
    last[4:11] = 1
    last[[12, 14]] = 1
    rows = [first, second, last]
    assert max(run_count(row) for row in rows) <= 280
    return rows


def to_rows(image):
    return [image[y].copy() for y in range(image.shape[0])]


# CASES

def workload():
    b = Builder()
    rng = np.random.default_rng(1)
    b.begin()
    rows = 40
    image = pcb_strip(rows, rng, bus_rows=range(16, 24))
    b.frame(to_rows(image))
    b.after_last(LINE_PERIOD)
    b.check(clear=False)
    b.end("workload", "40 lines of PCB-like content at the 560-cycle period, rows 16 to 23 with exactly 280 runs")
    analysis = analyse_frame(to_rows(image))
    assert analysis.row_run_counts[16:24] == [280] * 8
    return b


def radii():
    b = Builder()
    rng = np.random.default_rng(2)
    settings = [(3, 6), (4, 5), (5, 4), (6, 3)]
    b.cycle = 200
    b.configure([(registers.ISLAND_AREA, 64), (registers.PINHOLE_AREA, 64)])
    for width, spacing in settings:
        b.begin()
        b.write(registers.RADIUS, spacing << 8 | width)
        b.read(registers.RADIUS)
        b.cycle += 300
        image = widths_strip(14, rng)
        b.frame(to_rows(image))
        b.check()
        b.gap_to_next_frame()
        b.end(f"radius_w{width}_s{spacing}", f"width radius {width}, spacing radius {spacing}")

    b.begin()
    b.write(registers.RADIUS, 0x0000)
    b.read(registers.RADIUS)
    b.write(registers.RADIUS, 0x0705, 0x2)
    b.read(registers.RADIUS)
    b.write(registers.RADIUS, 0x010F)
    b.read(registers.RADIUS)
    b.cycle += 300
    b.frame(to_rows(widths_strip(14, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("radius_limits", "radius writes below 3 and above 6, and a write with one byte strobe")
    return b


def runs():
    b = Builder()
    b.cycle = 200
    b.begin()
    rows = []
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    rows.append(alternating(0, 279))
    rows.append(alternating(0, 279, copper_first=False) | (np.arange(WIDTH) >= 279).astype(np.uint8))
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    rows.append(alternating(WIDTH - 279, 279))
    rows.append(alternating(0, 279))
    end_burst = alternating(WIDTH - 279, 279)
    rows.append(end_burst)
    rows.append(alternating(0, 279))
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    over = alternating(0, 280)
    over[280:] = 1
    rows.append(over)
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    rows.append(alternating(0, 1200))
    spread = stripes_row()
    rows.append(spread)
    rows.append(alternating(100, 600) | stripes_row())
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    counts = [run_count(row) for row in rows]
    assert counts[1] == 280 and counts[4] == 280 and counts[9] == 281, counts
    b.frame(rows)
    b.check()
    b.gap_to_next_frame()
    b.end("run_bursts", "280-run bursts at the start and end of lines, back to back, a 281-run row and heavily cut rows")

    b.begin()
    burst_rows = [np.zeros(WIDTH, dtype=np.uint8)]
    for y in range(12):
        row = alternating(0, 279, copper_first=y % 2 == 0)
        if y % 2:
            row[279:] = 1
        assert run_count(row) == 280
        burst_rows.append(row)
    burst_rows.append(np.zeros(WIDTH, dtype=np.uint8))
    b.frame(burst_rows)
    b.check()
    b.gap_to_next_frame()
    b.end("run_burst_sequence", "twelve successive rows of 280 runs in beats 0 to 17")

    b.begin()
    for _ in range(8):
        b.frame(closing_pass_frame())
    b.check()
    b.gap_to_next_frame()
    b.end("closing_passes", "eight back-to-back frames of three stripe rows, each closing pass ending 279 runs")
    return b


def merge():
    b = Builder()
    rng = np.random.default_rng(4)
    b.cycle = 200
    b.configure([(registers.ISLAND_AREA, 4095), (registers.PINHOLE_AREA, 4095), (registers.SPUR_TERMINALS, 15)])
    b.cycle += 300

    b.begin()
    image = blank(12)
    x0 = 16
    for inverted in (False, True):
        for read_first in (True, False):
            for distance in range(1, 5):
                merge_tile(image[1:], x0, distance, read_first, inverted)
                x0 += 64
    x0 += 64
    while x0 + 24 < WIDTH:
        part = (rng.random((8, 24)) < 0.45).astype(np.uint8)
        part[[0, -1], :] = 0
        part[:, [0, -1]] = 0
        trial = image.copy()
        trial[2:10, x0:x0 + 24] = part
        if max(run_count(row) for row in trial) > 280:
            break
        image = trial
        x0 += 32
    b.frame(to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("merge_arch", "merges followed by reads of the merged label 1 to 4 runs later, both colours")

    b.begin()
    image = blank(28)
    serpentine(image, 100, 1, 71, 9)
    rect(image, 14, 26, 400, 560)
    serpentine(image, 404, 14, 71, 9, inverted=True)
    assert max(run_count(row) for row in image) <= 280
    b.frame(to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("merge_chain", "70 inverted U shapes joined in a chain, copper and bare")

    b.begin()
    pattern = "SSSISSIISSSISISSSIISISSSSI"
    rows = [np.zeros(WIDTH, dtype=np.uint8)]
    rows += [stripes_row(kind == "I") for kind in pattern]
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    b.frame(rows)
    b.check()
    b.gap_to_next_frame()
    b.end("merge_stripes", "140 stripes (280 runs) with inverted rows that merge them all")

    b.begin()
    rows = [np.zeros(WIDTH, dtype=np.uint8)]
    for y in range(6):
        row = alternating(0, 279, copper_first=y % 2 == 0)
        if y % 2:
            row[279:] = 1
        rows.append(row)
    rows.append(np.zeros(WIDTH, dtype=np.uint8))
    b.frame(rows)
    b.check()
    b.gap_to_next_frame()
    b.end("merge_labels", "successive 280-run rows of inverted colours")

    b.begin()
    rows = [random_runs_row(rng) for _ in range(24)]
    analysis = analyse_frame(rows)
    assert all(m > 0 for m in analysis.merges[1:]), analysis.merges
    assert all(c > 0 for c in analysis.closures[1:len(rows)]), analysis.closures
    b.frame(rows)
    b.check()
    b.gap_to_next_frame()
    b.end("merge_dense", "24 rows of 280 runs with merges and closures in every row")
    return b


def frames():
    b = Builder()
    rng = np.random.default_rng(5)
    b.cycle = 200
    b.configure([(registers.ISLAND_AREA, 40), (registers.IRQ_ENABLE, 0x0F1)])
    b.cycle += 300

    b.begin()
    b.frame(to_rows(pcb_strip(10, rng)))
    b.frame(to_rows(pcb_strip(10, rng)))
    b.frame(to_rows(pcb_strip(8, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("back_to_back", "three frames back to back, then a gap with the six-line drain")

    b.begin()
    b.frame(to_rows(pcb_strip(4, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("short_frame", "a frame of four rows: the drain makes lines whose centre rows do not exist")

    b.begin()
    b.frame(to_rows(pcb_strip(8, rng)))
    b.cycle = b.last_mark + LINE_PERIOD + 1
    b.frame(to_rows(pcb_strip(8, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("drain_collision", "a new frame 561 cycles after the last line, while the drain runs")

    b.begin()
    b.write(registers.RADIUS, 0x0303)
    b.cycle += 300
    b.frame(to_rows(widths_strip(10, rng)))
    b.cycle = b.last_mark - 3 * LINE_PERIOD + 100
    b.write(registers.RADIUS, 0x0606)
    b.write(registers.ISLAND_AREA, 4)
    b.write(registers.CONTROL, 0x3)
    b.cycle = b.last_mark + LINE_PERIOD
    b.frame(to_rows(widths_strip(10, rng)))
    b.check()
    b.configure([(registers.ISLAND_AREA, 40), (registers.CONTROL, 0x7), (registers.RADIUS, 0x0303)])
    b.gap_to_next_frame()
    b.end("config_change", "new radii, threshold and enables between back-to-back frames")

    b.begin()
    image = pcb_strip(12, rng)
    for row in range(12):
        b.line(image[row], frame=row == 0, period=LINE_PERIOD)
    b.check()
    b.gap_to_next_frame()
    b.end("periods", "a frame of twelve lines at the 560-cycle period")

    b.begin()
    image = pcb_strip(10, rng)
    b.line(image[0], frame=True)
    b.line(image[1], gaps=[(100, 131)])
    b.line(image[2], gaps=[(400, 511)])
    b.line(image[3])
    b.line(image[4])
    b.line(image[5])
    b.line(image[6])
    b.line(image[7])
    b.line(image[8])
    b.line(image[9])
    b.check()
    b.gap_to_next_frame()
    b.end("gaps", "beats without valid inside lines, and a short line")

    b.begin()
    image = pcb_strip(10, rng)
    b.line(image[0], frame=True)
    b.line(image[1], extra=20)
    for row in range(2, 10):
        b.line(image[row])
    b.check()
    b.gap_to_next_frame()
    b.end("long_line", "a line with 20 valid beats past beat 511")

    b.begin()
    image = pcb_strip(10, rng)
    b.line(image[0], frame=True)
    mark = b.last_mark
    b.cycle = mark + 530
    b.words[b.cycle] = VALID | LINE | 0x1234
    b.cycle = mark + LINE_PERIOD
    b.line(image[1])
    mark = b.last_mark
    b.cycle = mark + 540
    spurious = np.zeros(WIDTH, dtype=np.uint8)
    spurious[:160] = 1
    b.words[b.cycle:b.cycle + 10] = pack_beats(spurious)[:10].astype(np.uint32) | VALID
    b.words[b.cycle] |= LINE
    b.cycle = mark + LINE_PERIOD
    for row in range(2, 10):
        b.line(image[row])
    b.check()
    b.gap_to_next_frame()
    b.end("early_line", "line marks 530 and 540 cycles after the previous one, with one and ten beats")

    b.begin()
    image = pcb_strip(8, rng)
    b.line(image[0])
    b.line(image[1])
    b.frame(to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("orphan_line", "two lines without a frame mark after a sequence end, then a frame")

    b.begin()
    b.words[b.cycle:b.cycle + 5] = VALID | 0x00FF
    b.cycle += 100
    b.line(np.ones(WIDTH, dtype=np.uint8), valid=False, frame=True)
    b.cycle = b.last_mark + 2000
    b.check(clear=True)
    b.write(registers.IRQ_ENABLE, 0)
    b.end("stray_beats", "valid beats outside any line and a line mark without valid")
    return b


def uniform_frame(rows, rng):
    """Vertical traces from row 0 to the last row: no component closes inside the frame."""
    image = blank(rows)
    for x in range(20, WIDTH - 40, 97):
        rect(image, 0, rows - 1, x, x + int(rng.integers(2, 9)))
    return image


def resets(sync_stages):
    b = Builder()
    rng = np.random.default_rng(6)
    b.cycle = 200
    b.configure([(registers.RADIUS, 0x0405), (registers.ISLAND_AREA, 40), (registers.IRQ_ENABLE, 0x1FF)])
    b.cycle += 300

    b.begin()
    b.frame(to_rows(pcb_strip(10, rng)))
    b.check(clear=False)
    b.gap_to_next_frame()
    b.end("before_resets", "a frame with radii 4 and 5 to set counters before the resets")

    b.begin()
    image = uniform_frame(12, rng)
    for row in range(9):
        b.line(image[row], frame=row == 0)
    assert_cycle = (b.last_mark + 250) | 1
    release = assert_cycle + 24
    b.resets += [(assert_cycle, "rst_n", 0), (release, "rst_n", 1)]
    b.cycle = assert_cycle + 4
    b.read(registers.FRAME_COUNT)
    b.read(registers.STATUS)
    b.cycle = b.last_mark + LINE_PERIOD
    for row in range(9, 12):
        b.line(image[row])
    b.frame(to_rows(pcb_strip(10, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("core_reset", "core reset in mid-frame; orphan lines follow until the next frame mark")

    b.begin()
    image = uniform_frame(10, rng)
    for row in range(8):
        b.line(image[row], frame=row == 0)
    assert_cycle = (b.last_mark + 300) | 1
    release = assert_cycle + 30
    b.resets += [(assert_cycle, "rst_n", 0), (release, "rst_n", 1)]
    b.cycle = release + sync_stages
    b.frame(to_rows(pcb_strip(10, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("core_reset_first_cycle", "a frame mark in the first cycle after a core reset ends")

    b.begin()
    b.write(registers.RADIUS, 0x0606)
    b.write(registers.ISLAND_AREA, 100)
    b.cycle += 300
    image = pcb_strip(12, rng)
    b.frame(to_rows(image[:6]))
    assert_cycle = b.cycle + 101
    b.resets += [(assert_cycle, "s_axi_aresetn", 0), (assert_cycle + 41, "s_axi_aresetn", 1)]
    b.cycle = assert_cycle + 42 + 2 * sync_stages
    b.read(registers.RADIUS)
    b.read(registers.FRAME_COUNT)
    b.cycle = b.last_mark + LINE_PERIOD
    for row in range(6, 12):
        b.line(image[row])
    b.frame(to_rows(pcb_strip(8, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("axi_reset", "AXI reset in mid-frame: registers return to reset values, the next frame uses them")

    b.begin()
    assert_cycle = b.cycle + b.cycle % 2
    release = assert_cycle + 20
    b.resets += [(assert_cycle, "s_axi_aresetn", 0), (release, "s_axi_aresetn", 1)]
    b.cycle = release + 2 * sync_stages
    b.cycle += b.cycle % 2
    b.write(registers.RADIUS, 0x0504)
    b.read(registers.RADIUS)
    b.cycle += 300
    b.frame(to_rows(pcb_strip(8, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("axi_reset_first_cycle", "a write in the first AXI cycle after an AXI reset ends")

    b.begin()
    assert_cycle = b.cycle + b.cycle % 2
    release = assert_cycle + 20
    b.resets += [(assert_cycle, "s_axi_aresetn", 0), (release, "s_axi_aresetn", 1)]
    b.cycle = release + 2 * sync_stages
    b.cycle += b.cycle % 2
    b.read(registers.ID)
    b.read(registers.FRAME_COUNT)
    b.end("axi_reset_first_read", "a read in the first AXI cycle after an AXI reset ends")

    # The core reset restarts the free-label scan, so the label numbers and
    # the scan position below do not depend on the cases before.
    b.begin()
    b.cycle += 400
    assert_cycle = b.cycle | 1
    release = assert_cycle + 24
    b.resets += [(assert_cycle, "rst_n", 0), (release, "rst_n", 1)]
    b.cycle = release + sync_stages + 800
    image = blank(3)
    rect(image, 1, 1, 100, 119)
    b.frame(to_rows(image))
    b.frame(to_rows(compressed_label_cells(range(20, 41))))
    b.check()
    b.gap_to_next_frame()
    b.end("label_reuse", "after a core reset, labels compressed by two-step finds while the free-label scan passes them")
    return b


def backpressure():
    b = Builder()
    rng = np.random.default_rng(7)
    b.cycle = 200
    b.configure([(registers.ISLAND_AREA, 16)])
    b.cycle += 300

    b.begin()
    image = blank(10)
    for i in range(40):
        rect(image, 3 + i % 4, 4 + i % 4, 100 + 150 * i, 101 + 150 * i)
    b.ready.append((b.cycle - 100, 0))
    b.frame(to_rows(image))
    b.cycle = b.last_mark + LINE_PERIOD + 4 * LINE_PERIOD + 300
    b.ready.append((b.cycle, 1))
    b.cycle += 200
    b.check()
    b.gap_to_next_frame()
    b.end("fifo_full", "40 islands with defect_ready low: 16 records arrive, 24 are dropped")

    b.begin()
    b.frame(to_rows(pcb_strip(10, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("after_full", "the next frame with defect_ready high loses nothing")

    b.begin()
    image = blank(10)
    for i in range(56):
        rect(image, 3 + i % 4, 4 + i % 4, 100 + 140 * i, 101 + 140 * i)
    b.ready.append((b.cycle - 100, 0))
    b.frame(to_rows(image))
    b.cycle = b.last_mark + LINE_PERIOD + 4 * LINE_PERIOD + 300
    b.ready.append((b.cycle, 1))
    b.cycle += 200
    b.check()
    b.gap_to_next_frame()
    b.end("fifo_full_count", "56 islands with defect_ready low: 40 dropped, so DROPPED_COUNT passes 32")
    return b


def short_frame_image(rows, rng):
    """Bars, gaps, islands, pinholes and spurs that a frame of one to six rows can hold."""
    image = blank(rows)
    for x0 in range(16, WIDTH - 256, 512):
        kind = int(rng.integers(0, 6))
        if kind == 0:
            x = x0
            for _ in range(8):
                width = int(rng.integers(1, 9))
                rect(image, 0, rows - 1, x, x + width - 1)
                x += width + int(rng.integers(2, 10))
        elif kind == 1:
            for island in range(5):
                size = int(rng.integers(1, 6))
                y = int(rng.integers(1, rows - 1)) if rows > 2 else 0
                x = x0 + 10 + 45 * island
                rect(image, y, min(y + size // 3, rows - 1), x, x + size - 1)
        elif kind == 2:
            rect(image, 0, rows - 1, x0 + 8, x0 + 200)
            for hole in range(4):
                size = int(rng.integers(1, 5))
                y = int(rng.integers(1, rows - 1)) if rows > 2 else 0
                rect(image, y, y, x0 + 20 + 45 * hole, x0 + 19 + 45 * hole + size, 0)
        elif kind == 3:
            y = int(rng.integers(0, rows))
            rect(image, y, y, x0, x0 + 200)
            for stub in range(3):
                rect(image, 0, rows - 1, x0 + 30 + 70 * stub, x0 + 31 + 70 * stub)
        elif kind == 4:
            x = x0 + 10
            for gap in range(1, 9):
                rect(image, 0, rows - 1, x, x + 6)
                x += 7 + gap
        else:
            for y in range(rows):
                width = int(rng.integers(2, 40))
                start = x0 + int(rng.integers(0, 180))
                rect(image, y, y, start, start + width)
    assert max(run_count(row) for row in image) <= 200
    return image


def short_frames():
    b = Builder()
    rng = np.random.default_rng(8)
    b.cycle = 200
    b.configure([(registers.IRQ_ENABLE, 0x3FF)])
    b.cycle += 300

    def new_settings():
        width = int(rng.integers(3, 7))
        spacing = int(rng.integers(3, 7))
        return [
            (registers.RADIUS, spacing << 8 | width),
            (registers.ISLAND_AREA, int(rng.integers(1, 12))),
            (registers.PINHOLE_AREA, int(rng.integers(1, 8))),
            (registers.SPUR_TERMINALS, int(rng.integers(1, 6))),
            (registers.CONTROL, int(rng.integers(1, 8))),
        ]

    b.begin()
    heights = [1, 2, 3, 4, 5, 6, 1, 1, 1, 1, 1, 1, 1, 2, 1, 2, 3, 1, 6, 2, 2, 4, 1, 5, 3, 3, 1, 4, 2, 6, 1]
    b.configure(new_settings())
    b.cycle += 300
    for height in heights:
        mark = b.cycle
        image = short_frame_image(height, rng)
        b.line(image[0], frame=True)
        b.cycle = mark + 200
        b.configure(new_settings())
        b.cycle = mark + LINE_PERIOD
        for y in range(1, height):
            b.line(image[y])
    b.check()
    b.gap_to_next_frame()
    b.end("one_to_six_rows", f"{len(heights)} back-to-back frames of one to six rows, "
          "with new radii, thresholds and enables written between every two frame marks")

    b.begin()
    b.configure([(registers.RADIUS, 0x0306), (registers.ISLAND_AREA, 40), (registers.CONTROL, 0x7)])
    b.cycle += 300
    b.frame(to_rows(short_frame_image(6, rng)))
    b.configure([(registers.RADIUS, 0x0603)])
    b.cycle += 300
    for _ in range(6):
        b.frame([short_frame_image(1, rng)[0]])
    b.check()
    b.gap_to_next_frame()
    b.end("behind_one_row_frames", "a six-row frame followed by six one-row frames with other radii, "
          "so that every row of the six-row frame leaves after later frame marks")
    return b


def dense_row():
    """280 one-pixel runs from column 0 on."""
    row = alternating(0, 279)
    assert run_count(row) == 280
    return row


def lag_trap_frame(rows=6, first=400, step=600, dense=276):
    """Dense rows over a copper staircase that reaches column 8191.

    Row y ends in a run from first + step y to the right edge. From row 1
    on, the row starts with a two-pixel blob under the start of that run in
    the row above, then 276 one-pixel runs. Every blob is joined to the
    border through the row above it, so the exact image holds no island.
    When tracker lag cuts row y of 0 to 3 in its one-pixel runs, on a bare
    run, the blob of row y + 1 is left alone as an island.
    """
    image = blank(rows)
    for y in range(rows):
        edge = first + step * y
        left = edge - step + 8 if y else 8
        image[y, edge:] = 1
        if y:
            image[y, edge - step:edge - step + 2] = 1
        image[y] |= np.roll(alternating(0, dense), left)
        assert left + dense < edge - 2
        assert 278 <= run_count(image[y]) <= 280, run_count(image[y])
    return image


def track_lag():
    b = Builder()
    rng = np.random.default_rng(9)
    b.cycle = 200
    b.configure([(registers.CONTROL, 0x3), (registers.IRQ_ENABLE, 0x100)])
    b.cycle += 300

    b.begin()
    first_mark = b.cycle
    for _ in range(20):
        b.frame([dense_row()])
    for _ in range(16):
        b.frame(to_rows(lag_trap_frame()))
        for _ in range(6):
            b.frame([dense_row()])
    b.lag.append((first_mark, b.last_mark))
    b.cycle = b.last_mark + 24 * LINE_PERIOD
    b.write(registers.CLEAR, ALL_BITS_AND_COUNTERS)
    b.read(registers.LAG_FRAME)
    b.read(registers.LAG_ROWS)
    b.cycle += 300
    b.end("lag_traps", "one-row frames of 280 runs, whose sweeps and closing passes outrun the line period, "
          "around six-row frames whose rows cut for lag would leave islands")

    b.begin()
    b.configure([(registers.CONTROL, 0x7)])
    b.cycle += 300
    b.frame(to_rows(pcb_strip(10, rng)))
    b.check()
    b.gap_to_next_frame()
    b.end("after_lag", "a frame after the backlog has drained gives every record")
    return b


def packed_rows():
    """Right and packed rows, the slowest pair that the tracker keeps within the line period.

    The right row is copper from column 0 to 7912 and 279 one-pixel runs
    after it. The packed row under it has 231 runs of 32 pixels, 48 runs of
    10 or 11 pixels up to column 7903, and a bare run to the end. Its runs
    up to column 7903 lie inside the wide copper run above and pair, but the
    extractor reaches the last run only after about 280 cycles, and that
    run then needs a find for each of the 279 one-pixel runs above it.
    """
    right = np.ones(WIDTH, dtype=np.uint8)
    right[WIDTH - 279:] = 0
    right[WIDTH - 278::2] = 1
    packed = np.zeros(WIDTH, dtype=np.uint8)
    lengths = [32] * 231 + [10 if k % 3 == 2 else 11 for k in range(48)]
    start = 0
    for index, length in enumerate(lengths):
        packed[start:start + length] = 1 - index % 2
        start += length
    assert start == 7904
    assert run_count(right) == run_count(packed) == 280
    return right, packed


RATE_ROWS = 200


def rate():
    b = Builder()
    b.cycle = 200
    b.configure([(registers.IRQ_ENABLE, 0x100), (registers.ISLAND_AREA, 0), (registers.PINHOLE_AREA, 0)])
    b.cycle += 300

    b.begin()
    right, packed = packed_rows()
    b.frame([right if y % 2 == 0 else packed for y in range(RATE_ROWS)])
    b.check(CHECKED + (registers.LAG_FRAME, registers.LAG_ROWS))
    b.gap_to_next_frame()
    b.end("packed_under_right", f"{RATE_ROWS} rows of 280 runs at the 560-cycle period, a right row and a packed row "
          "in turn")
    return b


BACKLOG_FRAMES = 24


def backlog():
    b = Builder()
    b.cycle = 200
    b.configure([(registers.ISLAND_AREA, 40), (registers.PINHOLE_AREA, 40), (registers.CONTROL, 0x7)])
    b.cycle += 300

    # Each one-row frame of 280 runs leaves the tracker about 17 cycles
    # later, so the next frame's rows start behind their marks. A packed
    # row's last run then waits in lane 0 for its finds while lane 1 already
    # holds the first run of the row below, which is not a frame's first.
    b.begin()
    for _ in range(BACKLOG_FRAMES):
        b.frame([dense_row()])
    right, packed = packed_rows()
    image = blank(6)
    for k in range(10):
        rect(image, 2, 3, 100 + 50 * k, 101 + k)
    b.frame([right if y % 2 == 0 else packed for y in range(8)] + to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("rows_behind_marks", f"{BACKLOG_FRAMES} one-row frames of 280 runs, then right and packed rows in turn "
          "and ten islands in one frame, whose rows start behind their marks")
    return b


GROUP = 512


def group_edges():
    b = Builder()
    b.cycle = 200
    b.configure([(registers.ISLAND_AREA, 40), (registers.PINHOLE_AREA, 40), (registers.SPUR_TERMINALS, 3),
                 (registers.CONTROL, 0x7)])
    b.cycle += 300

    # Every colour change of the first two frames lies in a row's last 16
    # pixels, the last beat of group 15, which is flagged only by that beat.
    # Each frame covers twelve consecutive rows, one in every row-buffer
    # slot, and a run lost from any one of them splits or shrinks a record.
    b.begin()
    image = blank(14)
    rect(image, 1, 12, WIDTH - 16, WIDTH - 16)
    rect(image, 1, 12, WIDTH - 12, WIDTH - 11)
    rect(image, 1, 12, WIDTH - 3, WIDTH - 1)
    assert all(image[y, :WIDTH - 16].sum() == 0 for y in range(14))
    b.frame(to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("last_beat_copper", "a bare frame whose copper lies in the row's last 16 pixels, in twelve rows: "
          "islands in the last beat's first pixel and in its middle, and a bar on the east border")

    b.begin()
    image = np.ones((14, WIDTH), dtype=np.uint8)
    rect(image, 1, 12, WIDTH - 10, WIDTH - 8, 0)
    rect(image, 6, 6, WIDTH - 3, WIDTH - 2, 0)
    b.frame(to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("last_beat_pinholes", "a copper frame whose bare pinholes lie in the row's last 16 pixels, "
          "one of them in twelve rows")

    # Rows whose only changes lie in the last or the first pixels of a group
    # other than group 15.
    b.begin()
    image = blank(16)
    for group in range(15):
        y = 1 + group % 7
        rect(image, y, y + 1, GROUP * (group + 1) - 5, GROUP * (group + 1) - 2)
    for group in range(1, 15, 2):
        y = 9 + group % 5
        rect(image, y, y + 1, GROUP * group, GROUP * group + 2)
    rect(image, 14, 14, GROUP - 1, GROUP)
    b.frame(to_rows(image))
    b.check()
    b.gap_to_next_frame()
    b.end("group_ends", "islands in the last 5 pixels of groups 0 to 14, in the first pixels of odd groups, "
          "and one across the edge of groups 0 and 1")
    return b


def write_folder(name, builder, points, sync_stages):
    stimulus = builder.stimulus()
    result = simulate(stimulus, points, sync_stages)
    write_case(os.path.join(CASES, name), stimulus, result, builder.cases)
    records = sum(len(found) for found in result.records.values())
    print(f"{name}: {len(stimulus.words)} cycles, {len(result.outputs)} output lines, "
          f"{records} records, {sum(result.drops.values())} dropped")


def main():
    parser = argparse.ArgumentParser(description="write the test case folders")
    parser.add_argument("--points", type=int, default=20)
    parser.add_argument("--sync-stages", type=int, default=2)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    builders = {
        "workload": workload,
        "radii": radii,
        "runs": runs,
        "merge": merge,
        "frames": frames,
        "resets": lambda: resets(args.sync_stages),
        "backpressure": backpressure,
        "short_frames": short_frames,
        "track_lag": track_lag,
        "group_edges": group_edges,
        "rate": rate,
        "backlog": backlog,
    }
    for name in args.names or builders:
        write_folder(name, builders[name](), args.points, args.sync_stages)


if __name__ == "__main__":
    main()
