from dataclasses import dataclass

import numpy as np

from .pixels import WIDTH

RUN_LIMIT = 280
AREA_LIMIT = 65535
TERMINAL_LIMIT = 15
RECORD_AREA_LIMIT = 4095

ISLAND = 1
PINHOLE = 2
SPUR = 3


@dataclass
class Run:
    start: int
    end: int
    copper: bool


@dataclass
class Component:
    copper: bool
    area: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    border: bool
    terminals: int


def row_runs(pixels):
    """Runs of a row after the cut, and whether the row was cut."""
    changes = np.flatnonzero(np.diff(pixels.astype(np.int8))) + 1
    starts = np.concatenate(([0], changes))
    ends = np.concatenate((changes - 1, [WIDTH - 1]))
    cut = len(starts) > RUN_LIMIT
    if cut:
        starts = starts[:RUN_LIMIT]
        ends = ends[:RUN_LIMIT]
        ends[-1] = WIDTH - 1
    runs = [Run(int(s), int(e), bool(pixels[s])) for s, e in zip(starts, ends)]
    return runs, cut


def connected(upper, lower):
    """Copper is 8-connected, bare 4-connected."""
    if upper.copper != lower.copper:
        return False
    reach = 1 if upper.copper else 0
    return lower.start <= upper.end + reach and lower.end >= upper.start - reach


def row_links(upper_runs, lower_runs):
    """Pairs (i, j) of connected runs between two successive rows."""
    links = []
    j0 = 0
    for i, upper in enumerate(upper_runs):
        while j0 < len(lower_runs) and lower_runs[j0].end < upper.start - 1:
            j0 += 1
        j = j0
        while j < len(lower_runs) and lower_runs[j].start <= upper.end + 1:
            if connected(upper, lower_runs[j]):
                links.append((i, j))
            j += 1
    return links


class UnionFind:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return False
        self.parent[max(a, b)] = min(a, b)
        return True


@dataclass
class FrameAnalysis:
    components: list
    row_run_counts: list
    row_cut: list
    merges: list
    closures: list


def analyse_frame(rows):
    """Components of one frame, given its rows of pixels in order."""
    run_rows = []
    row_cut = []
    for pixels in rows:
        runs, cut = row_runs(pixels)
        run_rows.append(runs)
        row_cut.append(cut)

    sets = UnionFind()
    ids = []
    for runs in run_rows:
        ids.append([sets.add() for _ in runs])

    has_up = [[False] * len(runs) for runs in run_rows]
    has_down = [[False] * len(runs) for runs in run_rows]
    merges = [0] * len(run_rows)
    for y in range(1, len(run_rows)):
        for i, j in row_links(run_rows[y - 1], run_rows[y]):
            has_down[y - 1][i] = True
            has_up[y][j] = True
            if sets.union(ids[y - 1][i], ids[y][j]):
                merges[y] += 1
        # a run joining two runs of the row above merges two labels; linking
        # a new run to its first upper run is not a merge
        merges[y] -= sum(1 for j in range(len(run_rows[y])) if has_up[y][j])

    last = len(run_rows) - 1
    members = {}
    for y, runs in enumerate(run_rows):
        for j, run in enumerate(runs):
            members.setdefault(sets.find(ids[y][j]), []).append((y, j, run))

    components = []
    closures = [0] * (len(run_rows) + 1)
    for parts in members.values():
        area = 0
        terminals = 0
        border = False
        xmin = WIDTH
        xmax = 0
        ymin = len(run_rows)
        ymax = 0
        for y, j, run in parts:
            area += run.end - run.start + 1
            xmin = min(xmin, run.start)
            xmax = max(xmax, run.end)
            ymin = min(ymin, y)
            ymax = max(ymax, y)
            if run.start == 0 or run.end == WIDTH - 1 or y == 0 or y == last:
                border = True
            if y == 0 or not has_up[y][j]:
                terminals += 1
            if y == last or not has_down[y][j]:
                terminals += 1
        components.append(Component(
            copper=parts[0][2].copper,
            area=min(area, AREA_LIMIT),
            xmin=xmin,
            xmax=xmax,
            ymin=min(ymin, 4095),
            ymax=min(ymax, 4095),
            border=border,
            terminals=min(terminals, TERMINAL_LIMIT),
        ))
        closures[ymax + 1] += 1

    return FrameAnalysis(
        components=components,
        row_run_counts=[len(runs) for runs in run_rows],
        row_cut=row_cut,
        merges=merges,
        closures=closures,
    )


def classify(component, config):
    """Defect type of a closed component, or None."""
    if component.copper:
        if config.island_en and not component.border and component.area <= config.island_area:
            return ISLAND
        if config.spur_en and component.terminals >= config.spur_terminals:
            return SPUR
        return None
    if config.pinhole_en and not component.border and component.area <= config.pinhole_area:
        return PINHOLE
    return None


def record(kind, component):
    return (
        (kind << 62)
        | (component.ymin << 50)
        | (component.ymax << 38)
        | (component.xmin << 25)
        | (component.xmax << 12)
        | min(component.area, RECORD_AREA_LIMIT)
    )
