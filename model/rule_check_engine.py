import argparse
from dataclasses import dataclass, field, replace

import numpy as np

from . import registers
from .components import ISLAND, PINHOLE, SPUR, analyse_frame, classify, record
from .pixels import BEATS, LINE_PERIOD, receive
from .probes import frame_flags, output_words
from .registers import AxiRegisters, CoreStatus

MAX_DELAY = 8
DEFAULT_DELAY = 5
ROW_PIPELINE = 6
PROCESSING_TAIL = 4 * LINE_PERIOD
LAG_TAIL = 16 * LINE_PERIOD
SETTINGS_COPIES = 8
FIFO_DEPTH = 16
EVENT_MARGIN = 40
WRITE_MARGIN = 200
CORE_READS = {
    registers.FRAME_COUNT,
    registers.STATUS,
    registers.IRQ_STATUS,
    registers.ISLAND_COUNT,
    registers.PINHOLE_COUNT,
    registers.SPUR_COUNT,
    registers.DROPPED_COUNT,
    registers.OVERFLOW_COUNT,
    registers.MAX_RUNS,
}

COUNTER_OF = {
    ISLAND: registers.ISLAND_COUNT,
    PINHOLE: registers.PINHOLE_COUNT,
    SPUR: registers.SPUR_COUNT,
}


class NotPredictable(Exception):
    pass


@dataclass
class Access:
    cycle: int
    write: bool
    address: int
    data: int = 0
    strobes: int = 0xF
    mask: int = 0xFFFFFFFF


@dataclass
class Stimulus:
    words: np.ndarray
    accesses: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    ready: list = field(default_factory=list)
    lag: list = field(default_factory=list)


@dataclass
class OutputLine:
    slot: int
    line: int
    words: np.ndarray

    def beat_cycle(self, beat, delay=DEFAULT_DELAY):
        return self.slot + delay + beat


@dataclass
class Result:
    reception: object
    outputs: list
    ignore: list
    configs: dict
    analyses: dict
    records: dict
    drops: dict
    reads: list
    final: list
    lagging: set = field(default_factory=set)


def reset_windows(resets, signal, sync_stages):
    """(assert cycle, first active cycle) for each reset pulse of a port."""
    windows = []
    start = None
    for cycle, name, level in sorted(resets):
        if name != signal:
            continue
        if level == 0 and start is None:
            start = cycle
        elif level == 1 and start is not None:
            windows.append((start, cycle + sync_stages))
            start = None
    if start is not None:
        windows.append((start, 1 << 62))
    return windows


def slots(reception):
    """Slot start of every row that is output, by line index."""
    lines = reception.lines
    result = {}
    for sequence in reception.sequences:
        members = sequence.lines
        for position, index in enumerate(members):
            if position + ROW_PIPELINE < len(members):
                result[index] = lines[members[position + ROW_PIPELINE]].mark
            elif sequence.end is not None:
                last = len(members) - 1
                result[index] = lines[members[last]].mark + LINE_PERIOD * (position + ROW_PIPELINE - last)
    return result


def ready_levels(ready, start, stop):
    """Set of defect_ready levels over cycles start..stop."""
    level = 1
    levels = set()
    for cycle, value in sorted(ready):
        if cycle <= start:
            level = value
        elif cycle <= stop:
            levels.add(level)
            level = value
    levels.add(level)
    return levels


def simulate(stimulus, points=20, sync_stages=2):
    core_resets = reset_windows(stimulus.resets, "rst_n", sync_stages)
    axi_resets = reset_windows(stimulus.resets, "s_axi_aresetn", sync_stages)
    reception = receive(stimulus.words, core_resets)
    lagging = lagging_frames(stimulus, reception)

    configs, unsure = frame_configs(stimulus, reception, axi_resets, core_resets, lagging)
    outputs, ignore = pixel_outputs(reception, configs, core_resets, points)
    analyses, records = frame_records(reception, configs, lagging)
    reads, drops, final = register_reads(stimulus, reception, analyses, records, core_resets, axi_resets,
                                         lagging, unsure)
    return Result(reception, outputs, ignore, configs, analyses, records, drops, reads, final, lagging)


def processing_end(frame, lagging):
    """Latest cycle at which a frame's closures, records and counters can still change."""
    return frame.end + (LAG_TAIL if frame.number in lagging else PROCESSING_TAIL)


def lagging_frames(stimulus, reception):
    """Frames whose mark falls in a window that the stimulus declares open to tracker lag.

    The model does not time the tracker. A case that makes it fall behind
    declares the cycles in which that may happen, and a frame after such a
    window must start once the backlog has drained.
    """
    lagging = set()
    for frame in reception.frames:
        if any(first <= frame.start <= last for first, last in stimulus.lag):
            lagging.add(frame.number)
    for frame in reception.frames:
        if frame.number in lagging:
            continue
        for other in reception.frames:
            if other.number in lagging and other.end is not None and other.end <= frame.start < other.end + LAG_TAIL:
                raise NotPredictable(f"frame {frame.number} starts while the backlog of frame {other.number} may last")
    return lagging


def frame_configs(stimulus, reception, axi_resets, core_resets, lagging):
    """The settings that each frame uses, and the marks at which a hold cannot be told.

    A frame mark loads the registers into one of eight copies, one for each
    frame in flight. A frame is in flight from its mark until its last
    component is classified, which the model places after its end and no
    later than its processing end. When all eight copies may be in use the
    frame may keep the classifier settings of the frame before it, and the
    model accepts that only where both are equal. The radii load at every
    mark.
    """
    for cycle, _ in reception.frame_starts:
        for access in stimulus.accesses:
            if access.write and access.address in registers.WRITABLE and 0 <= cycle - access.cycle < WRITE_MARGIN:
                raise NotPredictable(f"write at cycle {access.cycle} too close to the frame mark at {cycle}")
        for start, active in axi_resets:
            if start - WRITE_MARGIN <= cycle < active + WRITE_MARGIN:
                raise NotPredictable(f"AXI reset too close to the frame mark at {cycle}")

    timeline = []
    for access in stimulus.accesses:
        if access.write:
            timeline.append((access.cycle, 1, "write", access))
    for start, _ in axi_resets:
        timeline.append((start, 0, "axi_reset", None))
    for cycle, number in reception.frame_starts:
        timeline.append((cycle, 2, "frame", number))

    axi = AxiRegisters()
    loaded = {}
    for _, _, kind, item in sorted(timeline, key=lambda event: event[:2]):
        if kind == "write":
            axi.write(item.address, item.data, item.strobes)
        elif kind == "axi_reset":
            axi.reset()
        else:
            loaded[item] = axi.config()

    frames = reception.frames
    configs = {}
    unsure = []
    for frame in frames:
        mark = frame.start
        in_flight = 0
        for other in frames[:frame.number]:
            if any(other.start < start <= mark for start, _ in core_resets):
                continue
            if other.end is None or processing_end(other, lagging) > mark:
                in_flight += 1
        configs[frame.number] = loaded[frame.number]
        if in_flight >= SETTINGS_COPIES:
            # the radii load at every mark, the classifier settings may be held
            radii = {"width_radius": loaded[frame.number].width_radius,
                     "spacing_radius": loaded[frame.number].spacing_radius}
            held = replace(configs[frame.number - 1], **radii)
            if loaded[frame.number] != held:
                raise NotPredictable(f"frame {frame.number} may find every settings copy in use")
            configs[frame.number] = held
            unsure.append(mark)
    return configs, unsure


def pixel_outputs(reception, configs, core_resets, points):
    """Output lines in slot order, and the cycles that a core reset leaves unchecked."""
    lines = reception.lines
    frames = reception.frames

    flags = {}
    for frame in frames:
        if frame.lines:
            image = np.stack([lines[index].pixels for index in frame.lines])
            config = configs[frame.number]
            flags[frame.number] = frame_flags(image, config.width_radius, config.spacing_radius, points)

    outputs = []
    ignore = []
    for index, slot in sorted(slots(reception).items(), key=lambda item: item[1]):
        line = lines[index]
        kept = True
        for start, active in core_resets:
            if line.mark < start <= slot + MAX_DELAY + BEATS - 1:
                kept = False
                if start >= slot:
                    ignore.append((slot, active + MAX_DELAY))
        if not kept:
            continue
        frame = frames[line.frame]
        position = frame.lines.index(index)
        width, spacing = flags[frame.number]
        words = output_words(line.pixels, width[position], spacing[position], line.row == 0)
        outputs.append(OutputLine(slot, index, words))
    return outputs, ignore


def frame_records(reception, configs, lagging):
    """Component analysis and defect records of every completed frame.

    A row cut for lag drops every record of its frame whose component
    reaches from the row below the cut to the row above it, and the model
    does not know which row is cut. A frame open to lag must therefore hold
    no record at all, and then gives none whether it is cut or not.
    """
    analyses = {}
    records = {}
    for frame in reception.frames:
        rows = [reception.lines[index].pixels for index in frame.lines]
        if frame.discarded:
            check_discarded(frame, rows)
            continue
        analysis = analyse_frame(rows)
        analyses[frame.number] = analysis
        found = []
        for component in analysis.components:
            kind = classify(component, configs[frame.number])
            if kind is not None:
                found.append((kind, record(kind, component)))
        if found and frame.number in lagging:
            raise NotPredictable(f"frame {frame.number} is open to lag and holds records")
        records[frame.number] = found
    return analyses, records


def lag_drops(records, cut_row, last_cut_row=None):
    """Records that remain when the rows cut for lag in a frame run from cut_row to last_cut_row.

    Those of components that end two rows or more above the first cut, or
    start two rows or more below the last cut, are exact and kept. The others
    that reach cut_row + 1 or below are dropped. Those that end in the row
    above the first cut are returned apart: each leaves only if its component
    closed before the tracker took the cut row's last run. The two rows are
    those that LAG_ROWS shows for the frame.
    """
    if last_cut_row is None:
        last_cut_row = cut_row
    kept = []
    either = []
    for kind, value in records:
        ymin = value >> 50 & 0xFFF
        ymax = value >> 38 & 0xFFF
        if ymax + 2 <= cut_row or ymin >= last_cut_row + 2:
            kept.append((kind, value))
        elif ymax + 1 == cut_row:
            either.append((kind, value))
    return kept, either


def register_reads(stimulus, reception, analyses, records, core_resets, axi_resets, lagging, unsure):
    """Values of the reads in the AXI script, drops per frame and the final register values."""
    frames = reception.frames
    for start, _ in core_resets:
        for frame in frames:
            if not frame.discarded and frame.end < start <= processing_end(frame, lagging):
                raise NotPredictable(f"core reset at {start} while frame {frame.number} is closed")

    busy = []
    for frame in frames:
        stop = frame.end if frame.discarded else processing_end(frame, lagging)
        busy.append((frame.start, stop))
    input_events = [cycle for cycle, _ in reception.frame_starts] + [cycle for cycle, _ in reception.errors]

    events = []
    for access in stimulus.accesses:
        events.append((access.cycle, 1, "access", access))
    for start, active in core_resets:
        events.append((start, 0, "core_reset", active))
    for start, active in axi_resets:
        events.append((start, 0, "axi_reset", active))
    for cycle, name in reception.errors:
        events.append((cycle, 2, "error", name))
    for cycle, number in reception.frame_starts:
        events.append((cycle, 2, "frame_start", number))
    for cycle in unsure:
        events.append((cycle, 2, "settings_unsure", None))
    for frame in frames:
        if not frame.discarded:
            events.append((processing_end(frame, lagging), 3, "frame_done", frame.number))
    events.append((len(stimulus.words), 9, "final", None))

    axi = AxiRegisters()
    core = CoreStatus()
    reads = []
    drops = {}
    final = None
    occupancy = 0
    core_reset_until = -1
    last_done = 0
    for cycle, _, kind, item in sorted(events, key=lambda event: event[:2]):
        if kind == "core_reset":
            core.reset()
            occupancy = 0
            core_reset_until = item
        elif kind == "axi_reset":
            axi.reset()
        elif kind == "error":
            core.set(item)
        elif kind == "frame_start":
            core.count(registers.FRAME_COUNT)
            if item in lagging:
                core.lag_possible()
        elif kind == "settings_unsure":
            core.set_unknown("SETTINGS_HELD")
        elif kind == "frame_done":
            frame = frames[item]
            analysis = analyses[item]
            for runs, cut in zip(analysis.row_run_counts, analysis.row_cut):
                core.row(runs, cut)

            # FIFO fill with defect_ready low over the whole frame
            if 1 in ready_levels(stimulus.ready, last_done, frame.start):
                occupancy = 0
            last_done = cycle
            levels = ready_levels(stimulus.ready, frame.start, cycle + 64)
            found = records[item]
            dropped = 0
            if levels == {1}:
                occupancy = 0
            elif levels == {0}:
                occupancy += len(found)
                dropped = max(0, occupancy - FIFO_DEPTH)
                occupancy = min(occupancy, FIFO_DEPTH)
            elif found:
                raise NotPredictable(f"defect_ready changes while frame {item} is processed")
            drops[item] = dropped

            for kind_found, _ in found:
                core.count(COUNTER_OF[kind_found])
                core.set("DEFECT")
            if dropped:
                core.set("DEFECT_DROPPED")
                core.count(registers.DROPPED_COUNT, dropped)
            core.set("FRAME_DONE")
        elif kind == "access":
            if cycle >= core_reset_until:
                check_quiet(cycle, busy, input_events, item)
            if item.write and item.address == registers.CLEAR:
                core.clear(item.data)
            elif item.write:
                axi.write(item.address, item.data, item.strobes)
            else:
                if core.unknown_bits(item.address) & item.mask:
                    raise NotPredictable(f"read of {item.address:#x} at cycle {cycle} depends on tracker timing")
                reads.append((item, registers.read(item.address, axi, core)))
        else:
            check_quiet(cycle, busy, input_events, None)
            for address in registers.READ_ADDRESSES:
                if core.unknown_bits(address):
                    raise NotPredictable(f"final value of {address:#x} depends on tracker timing")
            final = [registers.read(address, axi, core) for address in registers.READ_ADDRESSES]
    return reads, drops, final


def port_trace(outputs, delay=DEFAULT_DELAY):
    """(cycle, word) of every output beat, as the pixel output ports show them."""
    assert 0 <= delay <= MAX_DELAY
    for line in outputs:
        for beat, word in enumerate(line.words):
            yield line.beat_cycle(beat, delay), int(word)


def check_quiet(cycle, busy, input_events, access):
    """A core register access must not fall where an event of unknown cycle can change it."""
    if access is not None:
        if access.write and access.address != registers.CLEAR:
            return
        if not access.write and access.address not in CORE_READS:
            return
    if any(abs(cycle - event) <= EVENT_MARGIN for event in input_events):
        raise NotPredictable(f"core register access at cycle {cycle} next to a pixel input event")
    if access is not None and access.address == registers.FRAME_COUNT:
        return
    for start, stop in busy:
        if start < cycle <= stop:
            raise NotPredictable(f"core register access at cycle {cycle} while a frame is processed")


def check_discarded(frame, rows):
    """Rows before a core reset may have closed components whose records left."""
    if not rows:
        return
    analysis = analyse_frame(rows)
    last = len(rows) - 1
    for component in analysis.components:
        if component.ymax < last - 1:
            raise NotPredictable(f"frame {frame.number} closes components before its reset")


def main():
    parser = argparse.ArgumentParser(description="run the model on a case folder and compare with its files")
    parser.add_argument("case")
    parser.add_argument("--points", type=int, default=20)
    parser.add_argument("--sync-stages", type=int, default=2)
    args = parser.parse_args()

    from .case_files import compare_case

    problems = compare_case(args.case, args.points, args.sync_stages)
    for problem in problems:
        print(problem)
    print(f"{args.case}: {'PASS' if not problems else 'FAIL'}")
    raise SystemExit(1 if problems else 0)


if __name__ == "__main__":
    main()
