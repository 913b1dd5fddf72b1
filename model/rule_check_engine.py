import argparse
from dataclasses import dataclass, field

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

    configs = frame_configs(stimulus, reception, axi_resets)
    outputs, ignore = pixel_outputs(reception, configs, core_resets, points)
    analyses, records = frame_records(reception, configs)
    reads, drops, final = register_reads(stimulus, reception, analyses, records, core_resets, axi_resets)
    return Result(reception, outputs, ignore, configs, analyses, records, drops, reads, final)


def frame_configs(stimulus, reception, axi_resets):
    """The configuration that each frame loads at its mark."""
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
    configs = {}
    for _, _, kind, item in sorted(timeline, key=lambda event: event[:2]):
        if kind == "write":
            axi.write(item.address, item.data, item.strobes)
        elif kind == "axi_reset":
            axi.reset()
        else:
            configs[item] = axi.config()
    return configs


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


def frame_records(reception, configs):
    """Component analysis and defect records of every completed frame."""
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
        records[frame.number] = found
    return analyses, records


def register_reads(stimulus, reception, analyses, records, core_resets, axi_resets):
    """Values of the reads in the AXI script, drops per frame and the final register values."""
    frames = reception.frames
    for start, _ in core_resets:
        for frame in frames:
            if not frame.discarded and frame.end < start <= frame.end + PROCESSING_TAIL:
                raise NotPredictable(f"core reset at {start} while frame {frame.number} is closed")

    busy = []
    for frame in frames:
        stop = frame.end if frame.discarded else frame.end + PROCESSING_TAIL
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
    for frame in frames:
        if not frame.discarded:
            events.append((frame.end + PROCESSING_TAIL, 3, "frame_done", frame.number))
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
                reads.append((item, registers.read(item.address, axi, core)))
        else:
            check_quiet(cycle, busy, input_events, None)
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
