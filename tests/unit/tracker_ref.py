#!/usr/bin/env python3

import argparse
import os
import random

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


# SPLIT-THEN-WIDE ROWS
# LEFT has 279 one-pixel runs and then a wide bare run, RIGHT a wide copper
# run and then 280 short runs. A RIGHT row below a LEFT row takes the wide run
# first, a LEFT row below a RIGHT row takes it last.
LEFT = [column % 2 == 0 for column in range(279)] + [False]
RIGHT = [True] * 279 + [(column - 279) % 2 == 1 for column in range(279, 559)]


def zigzag(rows):
    image = [LEFT if y % 2 == 0 else RIGHT for y in range(rows)]
    cases = ["split-wide, wide last" if y % 2 == 0 else "split-wide, wide first" for y in range(rows)]
    return ["split-then-wide rows"] + cases[1:], image


def right_right_left(rows):
    """The third row of RIGHT, RIGHT, LEFT meets 279 entries with distinct roots."""
    image = [LEFT if y % 3 == 2 else RIGHT for y in range(rows)]
    cases = ["right-right-left" if y % 3 == 2 else "right-right-left, other rows" for y in range(rows)]
    return ["right, right, left rows"] + cases[1:], image


def merges_beside_new(periods, period_rows=4, singles=135):
    """One half of a row merges the bare runs of earlier rows while the other
    half starts a bare component in every other pixel, which loads ST with a
    read for every merge and a write for every new component in one row.

    The halves swap roles every ``period_rows`` rows (3 or 4). With four,
    the merges fall in rows four apart, so their linked labels carry the same
    two-bit row epoch in every row that allocates labels and are never seen as
    reclaimable, and from the fourth period on the free labels run out.
    """
    width = 2 * singles + 1
    teeth = [column % 2 == 0 for column in range(width)]
    bare = [False] * width
    copper = [True] * width
    gap = [False] * 3
    image = [copper + gap + bare]
    for period in range(periods):
        new, merge = (0, 1) if period % 2 == 0 else (1, 0)
        for step in range(period_rows):
            halves = [None, None]
            halves[new] = teeth
            halves[merge] = bare if step < period_rows - 1 else copper
            image.append(halves[0] + gap + halves[1])
    cases = ["merges beside new components" if y % period_rows == 1 and y > 1
             else "merges beside new components, other rows" for y in range(len(image))]
    return ["merges beside new components rows"] + cases[1:], image


def chain(levels=45):
    """A deep find chain, built by union by open runs.

    A U-shaped component X has one leg at each end of the row above. In the
    current row one wide copper run takes X's left leg and then, group by
    group, three teeth of each of ``levels`` components. Each group holds
    three open runs against the wide run's two (itself and X's right leg), so
    the active root loses at every group, and the last run, under X's right
    leg, finds X at the bottom of a chain ``levels`` links deep.
    """
    base = 3
    width = base + 6 * levels + 2
    right = width - 1
    bar = [True] * width
    legs = [column in (0, right) for column in range(width)]
    blocks = legs[:]
    teeth = legs[:]
    for level in range(levels):
        start = base + 6 * level
        for column in range(start, start + 5):
            blocks[column] = True
        for column in (start, start + 2, start + 4):
            teeth[column] = True
    last_tooth = base + 6 * (levels - 1) + 4
    current = [column <= last_tooth or column == right for column in range(width)]
    image = [bar, legs, blocks, teeth, current, [False] * width]
    cases = ["find chain"] * len(image)
    return cases, image


def alias_table():
    """Stale labels found again after other chased finds.

    In the current row a comb A loses its root at its first tooth, and each
    of ``inner`` U-shaped components nested in it loses its root at its left
    leg. The finds at A's second tooth and at each U's right leg then chase
    and enter the alias table, and A's third tooth is found after ``inner``
    such entries: from the table with three, past it with four.
    """
    teeth = []
    current = []
    column = 2

    def place(count):
        nonlocal column
        columns = list(range(column, column + 2 * count, 2))
        column += 2 * count
        return columns

    for inner in (3, 4):
        first = place(1)
        bigger = place(4)
        second = place(1)
        current.append((first[0], bigger[-1]))
        current.append((second[0], second[0]))
        teeth.append((0, first + second))
        teeth.append((2, bigger))
        for _ in range(inner):
            left = place(1)
            middle = place(3)
            right = place(1)
            teeth.append((2, left + right))
            teeth.append((4, middle))
            current.append((left[0], middle[-1]))
            current.append((right[0], right[0]))
        third = place(1)
        teeth[-2 * inner - 2] = (0, first + second + third)
        current.append((third[0], third[0]))
        column += 2
    width = column + 1
    image = [[False] * width for _ in range(8)]
    for top, columns in teeth:
        for x in range(columns[0], columns[-1] + 1):
            image[top][x] = True
        for y in range(top + 1, 6):
            for x in columns:
                image[y][x] = True
    for left, right in current:
        for x in range(left, right + 1):
            image[6][x] = True
    return ["alias table"] * len(image), image


def compressed_links(inner=45):
    """Finds two links deep, whose labels are compressed in the next row.

    ``inner`` nested U traces each have a left leg A and a right leg, and a
    comb V to their right has ``inner + 5`` legs. In row ``m`` the legs A are
    written to the run list with their own labels, and then one wide run takes
    every right leg, which links each U under the innermost one, W, and then
    V's first leg. V has more open runs, so W is linked under V. In row
    ``m + 1`` the find of every leg A walks A, W, V and rewrites A's word. The
    rewritten word must keep A's merge epoch, so that A reads two rows old in
    row ``m + 2``. Rows of islands then use up labels, so the scanner visits
    the rewritten words while they are still linked.
    """
    legs = inner + 5
    comb = 4 * inner + 2
    width = comb + 2 * legs + 1
    image = []
    for y in range(2 * inner):
        row = [False] * width
        for level in range(inner):
            left = 2 * level
            right = 4 * inner - 2 * level
            if y == 2 * level:
                for column in range(left, right + 1):
                    row[column] = True
            elif y > 2 * level:
                row[left] = True
                row[right] = True
        for k in range(legs):
            row[comb + 2 * k] = True
        if y == 0:
            for column in range(comb, comb + 2 * legs - 1):
                row[column] = True
        image.append(row)
    wide = [False] * width
    for level in range(inner):
        wide[2 * level] = True
    for column in range(2 * inner + 2, comb + 1):
        wide[column] = True
    for k in range(1, legs):
        wide[comb + 2 * k] = True
    image.extend([wide, wide, [False] * width])
    islands = [column % 2 == 1 for column in range(2 * 139 + 1)]
    for _ in range(4):
        image.extend([islands, [False] * width])
    cases = ["links compressed in the row after their merge"] * len(image)
    return cases, image


def closed_active_root(islands):
    """A component closed from the statistics unit's active word.

    Two copper components merge into X under an all-copper row, which makes X
    the active word, and X closes under the all-bare row below. Rows of
    ``islands`` one-pixel copper islands follow, with no merge between, until
    X is issued again. Each island must close with its own pixel, and never
    with X's old word.
    """
    split = [True] * 10 + [False] * 10 + [True] * 10
    copper = [True] * 30
    bare = [False] * 30
    dots = [column % 2 == 1 for column in range(2 * islands + 1)]
    image = [split, copper, bare]
    for _ in range(4):
        image.extend([dots, bare])
    return ["label of a closed active root issued again"] * len(image), image


def held_islands(rows=8, islands=139):
    """Rows that start a component at every copper run, with ST held.

    One-pixel copper islands four columns apart move two columns in every
    row, so no island touches one above, even diagonally. Every copper run
    starts a component and every copper entry above closes. The bench holds
    the statistics unit in these rows right behind the ops that start
    components, so the request ring fills up to what the resolver reserved
    for the ops in flight.
    """
    width = 4 * islands + 2
    bare = [False] * width
    image = [bare]
    for y in range(rows):
        offset = 1 + 2 * (y % 2)
        image.append([column % 4 == offset for column in range(width)])
    image.append(bare)
    holds = [0 < y < len(image) - 1 for y in range(len(image))]
    return ["islands with ST held"] * len(image), image, holds


def relabel_flush(groups=20):
    """A merge that relabels the held copper word, then a flush of its winner.

    Each group of twelve columns holds a one-pixel leg A, a U-shaped X that
    starts a row above the others, and a comb C of three teeth. In the row
    of runs, one run takes A and then X, so X wins and becomes the held
    word. The next run takes X's right leg and then C's first tooth. C has
    more open runs and wins, so the loser X is the held word, which is
    relabelled as C. The next request is the flush of C's second tooth,
    which the bare run after the merge does not connect. Each merged
    component must close with X's first row as its ymin, which only X's
    ST word carries.
    """
    width = 12 * groups + 1
    rows = [[False] * width for _ in range(6)]
    for group in range(groups):
        left = 12 * group
        for column in (2, 3, 4):
            rows[1][left + column] = True
        for column in (0, 2, 4, 6, 7, 8, 9, 10):
            rows[2][left + column] = True
        for column in (0, 2, 4, 6, 8, 10):
            rows[3][left + column] = True
        for column in (0, 1, 2, 4, 5, 6):
            rows[4][left + column] = True
    return ["held word relabelled, then flushed"] * len(rows), rows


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


# ROWS AT THE PER-ROW BOUNDS OF TWO RUNS AN OP
# The design note, section Two runs an op, table Per-row bounds. Each case
# gives frames of (kind of each row, image) filling about ``rows`` rows.
def tiled(pieces):
    row = []
    for length, copper in pieces:
        row.extend([copper] * length)
    return row


def left_row():
    return LEFT[:]


def right_row():
    return RIGHT[:]


def op_bound_rows():
    """The most ops that pairing leaves, 280 + 186 = 466.

    A run with a find takes entry e, which goes on under a new run and a
    pure split. The split ends with e, so the two cannot pair and each takes
    an op. Blocks of two no-find runs cost one op a run. With a block after
    each of 93 finding runs and a new run at column 0, 187 runs have no
    find, and the last of them completes in the op that ends the last
    entry, so 186 ops come on top of the 280 finds. The design note's 210
    counts a block of L runs as L / 2 + 1 ops, which one run never reaches.
    """
    above = [(2, True), (1, False), (3, True)]
    below = [(1, False), (3, True), (1, False), (1, True)]
    for unit in range(2, 94):
        copper = unit % 2 == 1
        above += [(1, copper), (1, not copper), (3, copper)]
        below += [(3, copper), (1, not copper), (1, copper)]
    above.append((1, False))
    return tiled(above), tiled(below)


def op_bound(rows, generator):
    above, below = op_bound_rows()
    kinds = ["op_bound" if y % 2 else "op_bound_above" for y in range(rows)]
    return [(kinds, [below if y % 2 else above for y in range(rows)])]


def op_bound_frames(rows, generator):
    """The op-bound row as the second row of two-row frames.

    Under a frame's first row every entry is its own root, so each run with
    a find also merges, as in the first op-bound row of a longer frame.
    """
    above, below = op_bound_rows()
    return [(["op_bound_frame_above", "op_bound_frame"], [above, below]) for _ in range(-(-rows // 2))]


def merges_alternate(rows, generator):
    """ST: each merge moves the statistics unit's active word.

    A frame's first two rows are 279 one-pixel stripes, each its own
    component. The third row joins them in 93 runs of three pixels, copper
    over stripes 3j and 3j + 2 for even j and bare for odd j, so the merges
    alternate colours and each costs three ST accesses. The stripe under
    the middle of each run closes, one read more.
    """
    stripes = [column % 2 == 0 for column in range(279)] + [False]
    merged = stripes[:]
    for j in range(93):
        merged[3 * j + 1] = merged[3 * j]
    frames = []
    for _ in range(-(-rows // 3)):
        kinds = ["merges_alternate_stripes"] * 2 + ["merges_alternate"]
        frames.append((kinds, [stripes, stripes, merged]))
    return frames


def chain_walks(inner=9, levels=11):
    """A merge chain walked by one find for each of ``inner`` U traces.

    Nested U traces X1 (outermost) to Xk have their left legs under one wide
    copper run and their right legs after it. The wide run takes the left
    legs first, so X2 to Xk are linked under X1, whose count grows to k + 1.
    It then takes ``levels`` components of k + 2 teeth each, and each
    outnumbers the active root and wins, which links X1 under a chain of
    ``levels`` roots. The right legs come after the wide run, innermost
    first, and each find walks Xi, X1 and the chain, ``levels`` + 1 steps.
    Compression rewrites only the first label of a walk and the alias table
    keys on it, so the chain is walked again for every leg, about 107 steps
    in the row (the design note's find chain has 45).
    """
    teeth = inner + 2
    first_tooth = 2 * inner
    last_tooth = first_tooth + levels * (2 * teeth + 2) - 4
    right_leg = last_tooth + 2 * inner
    width = right_leg + 2
    left_legs = [2 * i for i in range(inner)]
    right_legs = [right_leg - 2 * i for i in range(inner)]
    image = []
    for i in range(inner):
        bar = [False] * width
        for column in range(2 * i, right_leg - 2 * i + 1):
            bar[column] = True
        for column in left_legs[:i] + right_legs[:i]:
            bar[column] = True
        image.append(bar)
        legs = [False] * width
        for column in left_legs[:i + 1] + right_legs[:i + 1]:
            legs[column] = True
        image.append(legs)
    blocks = image[-1][:]
    combs = image[-1][:]
    for level in range(levels):
        start = first_tooth + level * (2 * teeth + 2)
        for column in range(start, start + 2 * teeth - 1):
            blocks[column] = True
        for tooth in range(teeth):
            combs[start + 2 * tooth] = True
    current = [column <= last_tooth for column in range(width)]
    for column in right_legs:
        current[column] = True
    image += [blocks, combs, current, [False] * width]
    kinds = ["chase_setup"] * len(image)
    kinds[-2] = "chase"
    return kinds, image


def chase(rows, generator):
    kinds, image = chain_walks()
    return [(kinds, image) for _ in range(-(-rows // len(image)))]


def cluster_row():
    """Extractor: every 128-pixel group flagged ahead of a wide last run.

    278 colour changes sit at the start of groups 0 to 61, five or four to a
    group, and the 279th starts a wide bare run at column 7904 over the 279
    one-pixel entries of the right row above. The extractor reads 248 words
    and spends 2 or 3 cycles on each clustered word before it reaches the
    wide run, and only then can the 280 finds under it start.
    """
    row = []
    copper = True
    changes = set([7904])
    for group in range(62):
        count = 5 if group < 30 else 4
        for offset in range(1, count + 1):
            changes.add(128 * group + offset)
    for column in range(WIDTH):
        if column in changes:
            copper = not copper
        row.append(copper)
    return row


def extractor_slow(rows, generator):
    right = [True] * 7913 + [(column - 7913) % 2 == 1 for column in range(7913, WIDTH)]
    clusters = cluster_row()
    kinds = ["clusters" if y % 2 else "clusters_above" for y in range(rows)]
    return [(kinds, [clusters if y % 2 else right for y in range(rows)])]


def short_frames(length):
    """Back-to-back frames of ``length`` 280-run rows, split-then-wide.

    A frame's first row starts 280 components, and each frame ends with a
    closing pass of one find per run of its last row, which the frame's
    lines must also carry.
    """
    def frames(rows, generator):
        image = [LEFT if y % 2 == 0 else RIGHT for y in range(length)]
        kinds = ["frames%d_row%d" % (length, y + 1) for y in range(length)]
        return [(kinds, image) for _ in range(-(-rows // length))]
    return frames


def random_rows(rows, generator):
    image = dense_random(rows, generator)
    return [(["random"] * rows, image)]


def repeated(make, kind):
    """Frames of a fixed directed case, repeated."""
    def frames(rows, generator):
        cases, image = make()
        return [([kind] * len(image), image) for _ in range(-(-rows // len(image)))]
    return frames


def stretched(make, kind):
    def frames(rows, generator):
        return [([kind] * rows, make(rows))]
    return frames


def merges_new_frames(rows, generator):
    cases, image = merges_beside_new(max(1, rows // 3), period_rows=3)
    kinds = ["merges_new" if name == "merges beside new components" else "merges_new_other" for name in cases]
    return [(kinds, image)]


BUDGET_CASES = {
    "op_bound": op_bound,
    "op_bound_frames": op_bound_frames,
    "merges_alternate": merges_alternate,
    "chase": chase,
    "extractor_slow": extractor_slow,
    "frames1": short_frames(1),
    "frames2": short_frames(2),
    "frames3": short_frames(3),
    "frames4": short_frames(4),
    "frames5": short_frames(5),
    "frames6": short_frames(6),
    "random_dense": random_rows,
}

# the design note's directed cases, for the stream bench
NOTE_CASES = {
    "stripes": stretched(stripes, "stripes"),
    "inverted": stretched(inverted, "inverted"),
    "brick": stretched(brick, "brick"),
    "traces": stretched(traces, "traces"),
    "comb": stretched(comb, "comb"),
    "ladder": stretched(ladder, "ladder"),
    "nested": repeated(lambda: named(nested(144), "nested"), "nested"),
    "distances": stretched(distances, "distances"),
    "merges_new": merges_new_frames,
    "find_chain": repeated(chain, "find_chain"),
}


def budget_frames(name, rows, generator):
    make = BUDGET_CASES.get(name) or NOTE_CASES[name]
    return make(rows, generator)


# CYCLES OF THE SLOWEST ROW
# The design note's table of accesses in the slowest rows, section Per-line
# access counts. A case slower than its figure fails.
CASE_LIMITS = {
    "vertical stripes": 290,
    "colours inverted below": 433,
    "brick, shifted by one": 290,
    "70 inverted-U traces joined": 428,
    "nested traces ending in one row": 490,
    "stripes merged in groups of 2 to 5": 443,
    "split-wide, wide first": 569,
    "split-wide, wide last": 569,
}


# VECTOR SETS
# Each frame is (case of each row, image, idle cycles between runs, timed).
def named(image, name):
    return [name] * len(image), image


# rows of each budget case in the default set, and in a stretch of the long set
BUDGET_DEFAULT_ROWS = 6
STRETCH_ROWS = 1000
LONG_PARTS = ["zigzag", "right_right_left", "merges_beside_new"] + list(BUDGET_CASES)


def frames_of(set_name, generator, part=None, stretch_rows=STRETCH_ROWS):
    frames = []

    def add(cases, image, gap=0, timed=True, stretch=False, holds=None):
        frames.append((cases, image, gap, timed, stretch, holds or [False] * len(image)))

    def add_budget(name, rows, stretch=False):
        for index, (kinds, image) in enumerate(budget_frames(name, rows, generator)):
            add(kinds, image, stretch=stretch and index == 0)

    if set_name == "default":
        add(*named(stripes(24), "vertical stripes"))
        add(*named(inverted(24), "colours inverted below"))
        add(*named(brick(24), "brick, shifted by one"))
        add(*named(traces(24), "70 inverted-U traces joined"))
        add(*named(comb(24), "comb of islands"))
        add(*named(ladder(24), "ladder"))
        add(*named(nested(144), "nested traces ending in one row"))
        add(*named(distances(24), "stripes merged in groups of 2 to 5"))
        add(*zigzag(24))
        add(*right_right_left(24))
        add(*merges_beside_new(3))
        add(*chain())
        add(*alias_table())
        add(*relabel_flush())
        add(*compressed_links())
        for islands in (9, 139):
            add(*closed_active_root(islands))
        add(*named([[True, False, True]], "one-row frame"))
        add(*named(dense_random(1001, generator), "random 280-run rows"))
        for name in BUDGET_CASES:
            if name != "random_dense":
                add_budget(name, BUDGET_DEFAULT_ROWS)
        for _ in range(60):
            rows = generator.choice([1, 2, 3, 5, 8, 13, 20, 30])
            width = generator.randint(2, 120)
            density = generator.choice([0.2, 0.5, 0.8])
            gap = generator.choice([0, 0, 3])
            add(*named(blobs(rows, width, density, generator), "random frames"), gap=gap, timed=False)
        cases, image, holds = held_islands()
        add(cases, image, timed=False, holds=holds)
    elif set_name == "long":
        for name in [part] if part else LONG_PARTS:
            if name == "zigzag":
                add(*zigzag(stretch_rows + 1), stretch=True)
            elif name == "right_right_left":
                add(*right_right_left(stretch_rows + 2), stretch=True)
            elif name == "merges_beside_new":
                add(*merges_beside_new(stretch_rows // 3 + 1, period_rows=3), stretch=True)
            else:
                add_budget(name, stretch_rows, stretch=True)
    elif set_name == "labels":
        add(*merges_beside_new(6))
    elif set_name == "held":
        cases, image, holds = held_islands()
        add(cases, image, timed=False, holds=holds)
    elif set_name == "reclaim":
        add(*compressed_links())
        for islands in (9, 139):
            add(*closed_active_root(islands))
    return frames


def write_vectors(folder, frames, generator):
    case_names = []
    run_lines = []
    expected_lines = []
    row_lines = []
    global_row = 0
    stretch = False
    for frame_index, (cases, image, gap, timed, stretch_start, holds) in enumerate(frames):
        stretch = stretch or stretch_start
        rows = [runs_of(pixels) for pixels in image]
        # every seventh random frame ends without its last-row mark, and the
        # next frame's first row closes it
        marked = not (cases[0] == "random frames" and frame_index % 7 == 0 and frame_index < len(frames) - 1)
        parity = frame_index % 2
        for y, runs in enumerate(rows):
            if cases[y] not in case_names:
                case_names.append(cases[y])
            last = marked and y == len(rows) - 1
            for j, (start, end, copper) in enumerate(runs):
                idle = generator.randint(0, gap) if gap else 0
                word = (end | (start << 13) | (int(copper) << 26) | (int(j == 0) << 27)
                        | (int(j == len(runs) - 1) << 28) | (int(y == 0) << 29)
                        | (int(last) << 30) | (parity << 31) | (idle << 32))
                run_lines.append("%010x" % word)
            previous = len(rows[y - 1]) if y else 0
            row_lines.append("%08x" % (len(runs) | (previous << 9) | (int(timed) << 18) | (int(y == 0) << 19)
                                      | (case_names.index(cases[y]) << 20) | (int(stretch) << 27)
                                      | (int(last) << 28) | (int(stretch_start and y == 0) << 29)
                                      | (int(holds[y]) << 30)))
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
    case_lines = ["%d %s" % (CASE_LIMITS.get(name, 0), name) for name in case_names]
    for name, lines in (("runs.hex", run_lines), ("expected.hex", expected_lines), ("rows.hex", row_lines),
                        ("cases.txt", case_lines)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return "frames %d rows %d runs %d components %d" % (len(frames), global_row, len(run_lines), len(expected_lines))


# STREAM BENCH IMAGES
# Per case, NAME.hex holds one 8192-pixel row a line (column 0 in the lowest
# bit) and NAME.flags its flags: [0] first row of a frame, [7:1] kind. Each
# row is drawn from its runs_of runs, so that a narrow image row is widened
# and a row of more than 280 runs is cut, as the tracker bench sees them.
STREAM_CASES = list(BUDGET_CASES) + list(NOTE_CASES)


def write_stream(folder, names, rows, generator):
    case_lines = []
    for name in names:
        kinds = []
        pixel_lines = []
        flag_lines = []
        for frame_kinds, image in budget_frames(name, rows, generator):
            for y, pixels in enumerate(image):
                value = 0
                for start, end, copper in runs_of(pixels):
                    if copper:
                        value |= ((1 << (end - start + 1)) - 1) << start
                if frame_kinds[y] not in kinds:
                    kinds.append(frame_kinds[y])
                pixel_lines.append("%02048x" % value)
                flag_lines.append("%02x" % (int(y == 0) | (kinds.index(frame_kinds[y]) << 1)))
        for suffix, lines in ((".hex", pixel_lines), (".flags", flag_lines)):
            with open(os.path.join(folder, name + suffix), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        case_lines.append(" ".join([name, str(len(pixel_lines))] + kinds))
    with open(os.path.join(folder, "stream_cases.txt"), "w") as handle:
        handle.write("\n".join(case_lines) + "\n")
    return "stream cases %d" % len(case_lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("seed", nargs="?", type=int, default=1)
    parser.add_argument("--set", default="default", choices=["default", "long", "labels", "reclaim", "held"])
    parser.add_argument("--part", choices=LONG_PARTS, help="one stretch of the long set")
    parser.add_argument("--stream", action="store_true", help="write images for the stream bench")
    parser.add_argument("--cases", default=",".join(STREAM_CASES), help="stream cases, comma separated")
    parser.add_argument("--rows", type=int, help="rows of each stream case (24) or long stretch (1,000)")
    args = parser.parse_args()
    generator = random.Random(args.seed)
    if args.stream:
        print(write_stream(args.folder, args.cases.split(","), args.rows or 24, generator))
        return
    frames = frames_of(args.set, generator, args.part, args.rows or STRETCH_ROWS)
    print(write_vectors(args.folder, frames, generator))


if __name__ == "__main__":
    main()
