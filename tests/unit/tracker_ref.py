#!/usr/bin/env python3

import random
import sys

WIDTH = 8192
RUN_LIMIT = 280
AREA_LIMIT = 65535
TERMINAL_LIMIT = 15


def runs_of(pixels):
    runs = []
    start = 0
    for column in range(1, len(pixels) + 1):
        if column == len(pixels) or pixels[column] != pixels[start]:
            runs.append([start, column - 1, pixels[start]])
            start = column
    runs = runs[:RUN_LIMIT]
    runs[-1][1] = WIDTH - 1
    return [tuple(run) for run in runs]


def connected(upper, lower):
    if upper[2] != lower[2]:
        return False
    reach = 1 if upper[2] else 0
    return lower[0] <= upper[1] + reach and lower[1] >= upper[0] - reach


def components(rows):
    """Closure records of one frame, given its rows of runs."""
    parent = {}

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for y, runs in enumerate(rows):
        for j in range(len(runs)):
            parent[(y, j)] = (y, j)
    has_up = set()
    has_down = set()
    for y in range(1, len(rows)):
        first = 0
        for i, upper in enumerate(rows[y - 1]):
            while first < len(rows[y]) and rows[y][first][1] < upper[0] - 1:
                first += 1
            for j in range(first, len(rows[y])):
                lower = rows[y][j]
                if lower[0] > upper[1] + 1:
                    break
                if connected(upper, lower):
                    has_down.add((y - 1, i))
                    has_up.add((y, j))
                    a = find((y - 1, i))
                    b = find((y, j))
                    if a != b:
                        parent[a] = b
    last = len(rows) - 1
    groups = {}
    for y, runs in enumerate(rows):
        for j, run in enumerate(runs):
            groups.setdefault(find((y, j)), []).append((y, j, run))
    records = []
    for members in groups.values():
        area = sum(run[1] - run[0] + 1 for _, _, run in members)
        xmin = min(run[0] for _, _, run in members)
        xmax = max(run[1] for _, _, run in members)
        ymin = min(y for y, _, _ in members)
        ymax = max(y for y, _, _ in members)
        starts = sum(1 for y, j, _ in members if (y, j) not in has_up)
        ends = sum(1 for y, j, _ in members if (y, j) not in has_down)
        border = xmin == 0 or xmax == WIDTH - 1 or ymin == 0 or ymax == last
        records.append({
            "copper": members[0][2][2],
            "border": border,
            "area": min(area, AREA_LIMIT),
            "xmin": xmin,
            "xmax": xmax,
            "ymin": ymin,
            "ymax": ymax,
            "terminals": min(starts + ends, TERMINAL_LIMIT),
            "at_end": ymax == last,
        })
    return records


# IMAGES
def stripes(rows):
    row = [(column % 2) == 0 for column in range(RUN_LIMIT)]
    return [row[:] for _ in range(rows)]


def inverted(rows):
    row = [(column % 2) == 0 for column in range(RUN_LIMIT)]
    return [[pixel != (y % 2 == 1) for pixel in row] for y in range(rows)]


def brick(rows):
    image = []
    for y in range(rows):
        shift = y % 2
        image.append([((column + shift) // 2) % 2 == 0 for column in range(2 * RUN_LIMIT - 1)])
    return image


def traces(rows):
    """Inverted-U traces joined to their neighbours a few rows down."""
    count = 70
    width = 4 * count
    bar = [column % 4 != 3 for column in range(width)]
    legs = [column % 2 == 0 for column in range(width)]
    bridge = [column == 0 or (1 < column < width - 2 and column % 4 != 1) for column in range(width)]
    image = [bar, legs, legs, bridge]
    while len(image) < rows:
        image.append(legs)
        image.append(legs)
        image.append(bridge)
    return image[:rows]


def comb(rows):
    """Teeth of one comb separating small islands that merge into it."""
    width = 200
    image = [[True] * width]
    for y in range(1, rows):
        row = []
        for column in range(width):
            phase = (column + y) % 6
            row.append(phase in (0, 1, 3) if y % 3 else phase != 2)
        image.append(row)
    return image


def ladder(rows):
    """Islands between the teeth of a comb, each joined to the next tooth.

    With the first-found root kept at every merge, the comb's label sinks one
    level deeper at each bridge, which is the worst case for the finds.
    """
    periods = 46
    width = 6 * periods + 1
    image = [[True] * width, [column % 6 == 0 for column in range(width)]]
    image.append([column % 6 in (0, 3) for column in range(width)])
    image.append([column % 6 == 0 or column % 6 == 3 or (column % 6 in (4, 5) and column < width - 1)
                  for column in range(width)])
    while len(image) < rows:
        image.append(image[2])
        image.append(image[3])
    return image[:rows]


def nested(rows):
    """Nested inverted-U traces that all end in the same row."""
    depth = 70
    width = 4 * depth + 2
    image = []
    for y in range(2 * depth):
        row = [False] * width
        for level in range(depth):
            left = 2 * level
            right = width - 1 - 2 * level
            if y == 2 * level:
                for column in range(left, right + 1):
                    row[column] = True
            elif y > 2 * level:
                row[left] = True
                row[right] = True
        image.append(row)
    image.append([False] * width)
    while len(image) < rows:
        image.append([False] * width)
    return image[:rows]


def distances(rows):
    """Stripes merged in groups of two to five, then read again below."""
    width = 2 * RUN_LIMIT - 2
    stripes_row = [column % 2 == 0 for column in range(width)]
    bridge = []
    column = 0
    group = 0
    while column < width:
        span = 2 * (1 + group % 4) + 1
        for offset in range(span):
            bridge.append(True)
        bridge.append(False)
        column += span + 1
        group += 1
    bridge = bridge[:width]
    image = []
    for y in range(rows):
        image.append(bridge if y % 4 == 3 else stripes_row)
    return image


def zigzag(rows):
    """Runs that split one wide run above, then one wide run over many."""
    left = [column % 2 == 0 for column in range(279)] + [False]
    right = [True] * 279 + [(column - 279) % 2 == 1 for column in range(279, 559)]
    return [left if y % 2 == 0 else right for y in range(rows)]


def dense_random(rows, generator):
    image = []
    for _ in range(rows):
        boundaries = sorted(generator.sample(range(1, 700), RUN_LIMIT - 1))
        first = generator.random() < 0.5
        row = []
        colour = first
        previous = 0
        for boundary in boundaries + [700]:
            row.extend([colour] * (boundary - previous))
            colour = not colour
            previous = boundary
        image.append(row)
    return image


def blobs(rows, width, density, generator):
    image = []
    previous = [False] * width
    for _ in range(rows):
        row = []
        for column in range(width):
            keep = generator.random() < 0.7
            if keep:
                row.append(previous[column])
            else:
                row.append(generator.random() < density)
        for column in range(1, width):
            if generator.random() < 0.3:
                row[column] = row[column - 1]
        image.append(row)
        previous = row
    return image


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)
    frames = []
    frames.append(("stripes", stripes(24), 0))
    frames.append(("inverted", inverted(24), 0))
    frames.append(("brick", brick(24), 0))
    frames.append(("traces", traces(24), 0))
    frames.append(("comb", comb(24), 0))
    frames.append(("ladder", ladder(24), 0))
    frames.append(("nested", nested(144), 0))
    frames.append(("distances", distances(24), 0))
    frames.append(("zigzag", zigzag(24), 0))
    frames.append(("single", [[True, False, True]], 0))
    frames.append(("dense", dense_random(16, generator), 0))
    for _ in range(60):
        rows = generator.choice([1, 2, 3, 5, 8, 13, 20, 30])
        width = generator.randint(2, 120)
        density = generator.choice([0.2, 0.5, 0.8])
        gap = generator.choice([0, 0, 3])
        frames.append(("random", blobs(rows, width, density, generator), gap))

    if len(sys.argv) > 3:
        chosen = sys.argv[3].split(",")
        frames = [frame for frame in frames if frame[0] in chosen]

    run_lines = []
    expected_lines = []
    row_lines = []
    global_row = 0
    for frame_index, (name, image, gap) in enumerate(frames):
        rows = [runs_of(pixels) for pixels in image]
        # every seventh random frame ends without its last-row mark, and the
        # next frame's first row closes it
        marked = not (name == "random" and frame_index % 7 == 0 and frame_index < len(frames) - 1)
        parity = frame_index % 2
        stress = 1 if name in ("stripes", "inverted", "brick", "traces", "comb", "dense", "ladder", "nested", "distances", "zigzag") else 0
        for y, runs in enumerate(rows):
            for j, (start, end, copper) in enumerate(runs):
                idle = generator.randint(0, gap) if gap else 0
                word = (end | (start << 13) | (int(copper) << 26) | (int(j == 0) << 27)
                        | (int(j == len(runs) - 1) << 28) | (int(y == 0) << 29)
                        | (int(marked and y == len(rows) - 1) << 30) | (parity << 31) | (idle << 32))
                run_lines.append("%010x" % word)
            previous = len(rows[y - 1]) if y else 0
            row_lines.append("%08x" % (len(runs) | (previous << 9) | (stress << 18) | (int(y == 0) << 19)))
        for record in components(rows):
            deadline = global_row + record["ymax"] + 1
            word = (record["xmax"] | (record["xmin"] << 13) | (record["area"] << 26)
                    | (record["ymax"] << 42) | (record["ymin"] << 54) | (record["terminals"] << 66)
                    | (int(record["copper"]) << 70) | (int(record["border"]) << 71) | (parity << 72)
                    | (int(record["at_end"]) << 73) | (deadline << 74) | (frame_index << 94))
            expected_lines.append("%032x" % word)
        global_row += len(rows)

    run_lines.append("f" * 10)
    expected_lines.append("f" * 32)
    row_lines.append("f" * 8)
    with open(folder + "/runs.hex", "w") as handle:
        handle.write("\n".join(run_lines) + "\n")
    with open(folder + "/expected.hex", "w") as handle:
        handle.write("\n".join(expected_lines) + "\n")
    with open(folder + "/rows.hex", "w") as handle:
        handle.write("\n".join(row_lines) + "\n")
    print("frames %d rows %d runs %d components %d" % (len(frames), global_row, len(run_lines), len(expected_lines)))


if __name__ == "__main__":
    main()
