#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import registers  # noqa: E402
from model.components import analyse_frame, classify, record  # noqa: E402
from model.pixels import FRAME, LINE, VALID, WIDTH  # noqa: E402
from model.probes import frame_flags, pack_beats  # noqa: E402
from model.registers import Config  # noqa: E402
from model.ring import offsets  # noqa: E402
from model.rule_check_engine import Access, NotPredictable, Stimulus, lag_drops, port_trace, simulate  # noqa: E402

PERIOD = 560


def stimulus_of(rows, first_mark=100, periods=None, tail=5000):
    """Words for a frame of rows sent one line per period."""
    periods = periods or [PERIOD] * len(rows)
    length = first_mark + sum(periods) + tail
    words = np.zeros(length, dtype=np.uint32)
    mark = first_mark
    marks = []
    for y, pixels in enumerate(rows):
        words[mark:mark + 512] = pack_beats(pixels).astype(np.uint32) | VALID
        words[mark] |= LINE | (FRAME if y == 0 else 0)
        marks.append(mark)
        mark += periods[y]
    return words, marks


def blank_rows(count):
    return [np.zeros(WIDTH, dtype=np.uint8) for _ in range(count)]


def test_ring_table():
    for points in (16, 24, 32):
        quarter = points // 4
        for radius in range(3, 7):
            table = offsets(radius, points)
            assert table[0] == (radius, 0)
            if points % 4 == 0:
                assert table[quarter] == (0, radius)
                assert table[2 * quarter] == (-radius, 0)
                assert table[3 * quarter] == (0, -radius)
                for k in range(quarter + 1):
                    assert table[k] == tuple(reversed(table[quarter - k])), (points, radius, k)
            for k in range(points // 2):
                dx, dy = table[k]
                ox, oy = table[k + points // 2]
                assert -dx <= ox <= -dx + 1 and -dy <= oy <= -dy + 1, (points, radius, k)
            for dx, dy in table:
                assert (radius - 1) ** 2 <= dx * dx + dy * dy <= (radius + 1) ** 2

    # 3 * sin(30 deg) = 1.5 rounds up to 2, and -1.5 up to -1
    table = offsets(3, 24)
    assert table[2] == (3, 2)
    assert table[14] == (-3, -1)


def test_flags_against_loop():
    rng = np.random.default_rng(11)
    image = (rng.random((9, WIDTH)) < 0.5).astype(np.uint8)
    image[:, 64:] = 0
    width, spacing = frame_flags(image, 4, 5)
    rows = image.shape[0]

    def pixel(y, x):
        if 0 <= y < rows and 0 <= x < WIDTH:
            return image[y, x]
        return 0

    for y in range(rows):
        for x in range(70):
            value = image[y, x]
            table = offsets(4 if value else 5)
            half = len(table) // 2
            hit = False
            for k in range(half):
                first = pixel(y + table[k][1], x + table[k][0])
                second = pixel(y + table[k + half][1], x + table[k + half][0])
                if value and not first and not second:
                    hit = True
                if not value and first and second:
                    hit = True
            assert width[y, x] == (hit and value), (y, x)
            assert spacing[y, x] == (hit and not value), (y, x)


def test_thin_line_and_narrow_gap():
    image = np.zeros((13, WIDTH), dtype=np.uint8)
    image[:, 100] = 1
    image[:, 200] = 1
    image[:, 206] = 1
    width, spacing = frame_flags(image, 3, 3)
    assert width[6, 100] and not width[6, 99]
    assert spacing[6, 203]
    assert not spacing[6, 150]


def test_island():
    rows = blank_rows(5)
    for y in (1, 2):
        rows[y][40:43] = 1
    analysis = analyse_frame(rows)
    copper = [c for c in analysis.components if c.copper]
    assert len(copper) == 1
    island = copper[0]
    found = (island.area, island.xmin, island.xmax, island.ymin, island.ymax)
    assert found == (6, 40, 42, 1, 2), found
    assert not island.border
    assert classify(island, Config()) == 1
    assert record(1, island) == 0x400400805002A006


def test_pinhole():
    rows = blank_rows(6)
    for y in range(1, 5):
        rows[y][1000:1100] = 1
    rows[2][1050] = 0
    analysis = analyse_frame(rows)
    holes = [c for c in analysis.components if not c.copper and not c.border]
    assert len(holes) == 1
    assert (holes[0].area, holes[0].xmin, holes[0].ymin) == (1, 1050, 2)
    assert classify(holes[0], Config()) == 2


def test_diagonal_bare_is_not_connected():
    rows = blank_rows(6)
    for y in range(1, 5):
        rows[y][10:14] = 1
    rows[2][11] = 0
    rows[3][12] = 0
    analysis = analyse_frame(rows)
    holes = [c for c in analysis.components if not c.copper and not c.border]
    assert sorted(c.area for c in holes) == [1, 1]


def test_components_against_flood_fill():
    rng = np.random.default_rng(12)
    rows = 9
    image = (rng.random((rows, WIDTH)) < 0.4).astype(np.uint8)
    image[:, 120:] = 0
    copper_steps = [(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx]
    bare_steps = [(-1, 0), (1, 0), (0, -1), (0, 1)]

    expected = []
    seen = np.zeros(image.shape, dtype=bool)
    for y in range(rows):
        for x in range(WIDTH):
            if seen[y, x]:
                continue
            colour = image[y, x]
            steps = copper_steps if colour else bare_steps
            stack = [(y, x)]
            seen[y, x] = True
            pixels = []
            while stack:
                py, px = stack.pop()
                pixels.append((py, px))
                for dy, dx in steps:
                    ny, nx = py + dy, px + dx
                    if 0 <= ny < rows and 0 <= nx < WIDTH and not seen[ny, nx] and image[ny, nx] == colour:
                        seen[ny, nx] = True
                        stack.append((ny, nx))
            ys = [p[0] for p in pixels]
            xs = [p[1] for p in pixels]
            expected.append((bool(colour), min(len(pixels), 65535), min(xs), max(xs), min(ys), max(ys)))

    analysis = analyse_frame([image[y] for y in range(rows)])
    found = [(c.copper, c.area, c.xmin, c.xmax, c.ymin, c.ymax) for c in analysis.components]
    assert sorted(found) == sorted(expected), (len(found), len(expected))


def test_spur_terminals():
    rows = blank_rows(8)
    for y in range(1, 5):
        rows[y][10] = 1
        rows[y][14] = 1
    rows[5][10:15] = 1
    analysis = analyse_frame(rows)
    shape = [c for c in analysis.components if c.copper][0]
    assert shape.terminals == 3
    assert shape.area == 13
    config = Config(island_area=4)
    assert classify(shape, config) == 3
    assert classify(shape, Config(island_area=4, spur_terminals=4)) is None
    assert classify(shape, Config()) == 1


def test_run_cut():
    row = np.zeros(WIDTH, dtype=np.uint8)
    row[0:280:2] = 1
    row[280:] = 1
    analysis = analyse_frame([row])
    assert analysis.row_cut == [True]
    assert analysis.row_run_counts == [280]
    tail = [c for c in analysis.components if c.xmax == WIDTH - 1]
    assert len(tail) == 1 and not tail[0].copper and tail[0].xmin == 279


def test_latency():
    rows = blank_rows(8)
    rows[0][0:16] = 1
    rows[0][8176:8192] = 1
    words, marks = stimulus_of(rows)
    result = simulate(Stimulus(words))
    first = result.outputs[0]
    assert first.slot == marks[6]
    assert first.slot - marks[0] == 6 * PERIOD
    assert int(first.words[0]) & 0xFFFF == 0xFFFF
    assert int(first.words[0]) >> 48 & 3 == 3
    assert int(first.words[511]) & 0xFFFF == 0xFFFF
    assert int(first.words[1]) >> 48 == 0
    assert len(result.outputs) == 8
    trace = list(port_trace(result.outputs, delay=5))
    assert trace[0][0] == marks[0] + 6 * PERIOD + 5
    assert trace[511][0] - (marks[0] + 511) == 6 * PERIOD + 5


def test_drain():
    rows = blank_rows(8)
    words, marks = stimulus_of(rows)
    result = simulate(Stimulus(words))
    slots = [line.slot for line in result.outputs]
    last = marks[-1]
    assert slots == [marks[6], marks[7]] + [last + PERIOD * k for k in range(1, 7)]

    short = blank_rows(3)
    words, marks = stimulus_of(short)
    result = simulate(Stimulus(words))
    assert [line.slot for line in result.outputs] == [marks[2] + PERIOD * k for k in range(4, 7)]


def test_input_rules():
    rows = blank_rows(4)
    words, marks = stimulus_of(rows)
    words[marks[1] + 540] = VALID | LINE
    words[marks[2] + 10] = 0
    words[marks[3] + 512] = VALID
    orphan = marks[3] + 2000
    words[orphan:orphan + 512] = VALID
    words[orphan] |= LINE
    result = simulate(Stimulus(words))
    names = {name for _, name in result.reception.errors}
    assert names == {"LINE_EARLY", "LINE_GAP", "LINE_LONG", "LINE_ORPHAN"}, names
    assert len(result.reception.lines) == 4


def test_registers():
    rows = blank_rows(4)
    rows[1][100:102] = 1
    words, marks = stimulus_of(rows, first_mark=400)
    accesses = [
        Access(10, True, registers.RADIUS, 0x0002),
        Access(60, False, registers.RADIUS),
        Access(marks[-1] + 3000, False, registers.ISLAND_COUNT),
        Access(marks[-1] + 3040, False, registers.STATUS),
        Access(marks[-1] + 3080, True, registers.CLEAR, 0x1),
        Access(marks[-1] + 3120, False, registers.STATUS),
    ]
    result = simulate(Stimulus(words, accesses))
    values = [value for _, value in result.reads]
    assert values == [0x0303, 1, 0x3, 0x2]
    assert result.configs[0].width_radius == 3


def one_row_frames(count, first_mark=1000, tail=6000):
    """Words for back-to-back frames of one row each, a bare pixel between two copper pixels 6 apart."""
    row = np.zeros(WIDTH, dtype=np.uint8)
    row[100] = 1
    row[106] = 1
    length = first_mark + PERIOD * count + tail
    words = np.zeros(length, dtype=np.uint32)
    marks = []
    for frame in range(count):
        mark = first_mark + PERIOD * frame
        words[mark:mark + 512] = pack_beats(row).astype(np.uint32) | VALID
        words[mark] |= LINE | FRAME
        marks.append(mark)
    return words, marks


def test_settings_of_one_row_frames():
    # Each one-row frame uses the radii written before its own mark. Pixel
    # 103 sees copper at 100 and 106 with a spacing radius of 3 only.
    words, marks = one_row_frames(8)
    accesses = [Access(marks[0] - 400, True, registers.RADIUS, 0x0303)]
    for frame in range(1, 8):
        spacing = 3 if frame % 2 == 0 else 6
        accesses.append(Access(marks[frame] - 300, True, registers.RADIUS, spacing << 8 | 3))
    result = simulate(Stimulus(words, accesses))
    assert [result.configs[frame].spacing_radius for frame in range(8)] == [3, 6, 3, 6, 3, 6, 3, 6]
    for line in result.outputs:
        frame = result.reception.lines[line.line].frame
        spacing = int(line.words[6]) >> 32 & 0xFFFF
        assert bool(spacing >> 7 & 1) == (frame % 2 == 0), (frame, hex(spacing))


def test_settings_copies():
    # Frames open to lag may stay in flight for 16 line periods, more than
    # the eight settings copies cover: equal settings are accepted with
    # SETTINGS_HELD unknown, a change of settings is refused.
    words, marks = one_row_frames(12, tail=22 * PERIOD)
    lag = [(marks[0], marks[-1])]
    clear = marks[-1] + 20 * PERIOD
    accesses = [Access(clear, True, registers.CLEAR, 0x800003FF)]
    result = simulate(Stimulus(words, accesses, lag=lag))
    assert result.final[registers.STATUS // 4] == 0
    assert result.lagging == set(range(12))

    early = [Access(marks[-1] + 18 * PERIOD, False, registers.STATUS, mask=1 << 9)]
    try:
        simulate(Stimulus(words, early + accesses, lag=lag))
        raise AssertionError("SETTINGS_HELD read while unknown")
    except NotPredictable:
        pass

    changed = accesses + [Access(marks[9] - 300, True, registers.ISLAND_AREA, 5)]
    try:
        simulate(Stimulus(words, changed, lag=lag))
        raise AssertionError("a change of settings where every copy may be in use")
    except NotPredictable:
        pass

    # The radii are never held: a frame that may find every copy in use takes its own
    radii = accesses + [Access(marks[9] - 300, True, registers.RADIUS, 0x0605)]
    result = simulate(Stimulus(words, radii, lag=lag))
    assert [(result.configs[frame].width_radius, result.configs[frame].spacing_radius)
            for frame in (8, 9, 10)] == [(3, 3), (5, 6), (5, 6)]


def test_lag_drops():
    rows = blank_rows(10)
    rows[1][10:12] = 1
    rows[4][20:22] = 1
    rows[5][30:32] = 1
    rows[6][40:42] = 1
    rows[6][50:52] = 1
    rows[7][50:52] = 1
    analysis = analyse_frame(rows)
    found = [(1, record(1, c)) for c in analysis.components if classify(c, Config()) == 1]
    assert len(found) == 5
    kept, either = lag_drops(found, 6)
    assert sorted(value >> 38 & 0xFFF for _, value in kept) == [1, 4]
    assert [value >> 38 & 0xFFF for _, value in either] == [5]

    # A component that starts two rows below the last cut is exact, however far it reaches
    kept, either = lag_drops(found, 4)
    assert sorted(value >> 38 & 0xFFF for _, value in kept) == [1, 6, 7]
    assert [value >> 38 & 0xFFF for _, value in either] == []
    kept, either = lag_drops(found, 2, 3)
    assert sorted(value >> 38 & 0xFFF for _, value in kept) == [5, 6, 7]
    assert [value >> 38 & 0xFFF for _, value in either] == [1]
    kept, either = lag_drops(found, 0)
    assert sorted(value >> 38 & 0xFFF for _, value in kept) == [4, 5, 6, 7]

    # A frame open to lag may hold no record, since its cut row is not known
    words, _ = stimulus_of(rows)
    try:
        simulate(Stimulus(words, lag=[(0, 200)]))
        raise AssertionError("records in a frame open to lag")
    except NotPredictable:
        pass


def test_lag_registers():
    # LAG_FRAME numbers the cut frame as FRAME_COUNT counted its mark, and
    # LAG_ROWS holds the frame's first and last cut rows with bit 31 set.
    # Both clear with the counters only.
    axi = registers.AxiRegisters()
    core = registers.CoreStatus()
    assert registers.read(registers.LAG_FRAME, axi, core) == 0
    assert registers.read(registers.LAG_ROWS, axi, core) == 0
    core.lag_cut(3, 5, 7)
    core.clear(0x3FF)
    assert registers.read(registers.LAG_FRAME, axi, core) == 3
    assert registers.read(registers.LAG_ROWS, axi, core) == 0x80070005
    core.clear(0x80000000)
    assert registers.read(registers.LAG_FRAME, axi, core) == 0
    assert registers.read(registers.LAG_ROWS, axi, core) == 0
    core.lag_cut(-1, 0, 4095)
    assert registers.read(registers.LAG_FRAME, axi, core) == 0xFFFFFFFF
    assert registers.read(registers.LAG_ROWS, axi, core) == 0x8FFF0000

    # Frames open to lag leave both unknown until a counter clear
    words, marks = one_row_frames(3, tail=22 * PERIOD)
    lag = [(marks[0], marks[-1])]
    late = marks[-1] + 20 * PERIOD
    for address in (registers.LAG_FRAME, registers.LAG_ROWS):
        early = [Access(late - 40, False, address), Access(late, True, registers.CLEAR, 0x800003FF)]
        try:
            simulate(Stimulus(words, early, lag=lag))
            raise AssertionError(f"read of {address:#x} while a cut is possible")
        except NotPredictable as error:
            assert f"read of {address:#x}" in str(error), error
    accesses = [
        Access(late, True, registers.CLEAR, 0x800003FF),
        Access(late + 40, False, registers.LAG_FRAME),
        Access(late + 80, False, registers.LAG_ROWS),
    ]
    result = simulate(Stimulus(words, accesses, lag=lag))
    assert [value for _, value in result.reads] == [0, 0]
    assert result.final[registers.LAG_FRAME // 4] == 0
    assert result.final[registers.LAG_ROWS // 4] == 0


TESTS = [
    test_ring_table,
    test_flags_against_loop,
    test_thin_line_and_narrow_gap,
    test_island,
    test_pinhole,
    test_diagonal_bare_is_not_connected,
    test_components_against_flood_fill,
    test_spur_terminals,
    test_run_cut,
    test_latency,
    test_drain,
    test_input_rules,
    test_registers,
    test_settings_of_one_row_frames,
    test_settings_copies,
    test_lag_drops,
    test_lag_registers,
]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
