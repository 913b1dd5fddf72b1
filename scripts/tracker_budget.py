#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "unit"))
from run_unit_benches import BENCHES, build_bench  # noqa: E402
from tracker_ref import BUDGET_CASES, LONG_PARTS, NOTE_CASES  # noqa: E402

KEY = "tracker_row_budget"
LINE_CYCLES = 560
STRETCH_ROWS = 1000
INLINE_CASES = ["zigzag", "zigzag_narrow", "rrl", "finding2", "finding3", "random", "random_narrow", "sparse",
                "edges", "changes"]
SHORT_FRAMES = {"frames%d" % length: length for length in range(1, 7)}


def stretch_rows(name):
    """Short frames run 1,000 frames, every other case 1,000 rows."""
    return STRETCH_ROWS * SHORT_FRAMES.get(name, 1)


def cases():
    listed = [("stream", name) for name in INLINE_CASES + list(BUDGET_CASES) + list(NOTE_CASES)]
    listed += [("tracker", name) for name in LONG_PARTS]
    return listed


# LINE PERIOD OF THE RTL
# The frozen RTL counts exactly 560 cycles a line and ignores a later line as
# an orphan, so for another line the stream bench is built on copies of the
# pixel input and the line sequencer with that period. Their 12-bit due count
# holds five periods, so a line of the copies takes at most 819 cycles. The
# revised RTL, a patched copy given by --root, accepts lines from 560 cycles up
# to its line time-out, which the stream bench drives at the longest period as
# a frame mark loads it from LINE_TIMEOUT.
LONGEST_LINE = 819
LONGEST_TIMEOUT = 4095
REVISION_MARK = ("rtl/pixel_input.v", r"\bframe_timeout\b")
PERIOD_CONSTANTS = {
    "rtl/pixel_input.v": r"(localparam \[9:0\] LINE_PERIOD = 10'd)560;",
    "rtl/line_sequencer.v": r"(localparam \[11:0\] LINE_PERIOD = 12'd)560;",
}


def rooted(root, path):
    """A bench file of the tree at root; the frozen tree's own paths are left as they are."""
    if root is None or os.path.isabs(path):
        return path
    return os.path.join(root, path)


def revised(root):
    """True when the RTL takes a line time-out."""
    path, pattern = REVISION_MARK
    with open(rooted(root, path)) as handle:
        return re.search(pattern, handle.read()) is not None


def line_sources(sources, folder, line):
    """Sources with the line-period units copied for line; None if a constant is not found."""
    os.makedirs(folder, exist_ok=True)
    changed = []
    for source in sources:
        unit = next((name for name in PERIOD_CONSTANTS if source.endswith(name)), None)
        if unit is not None:
            with open(source) as handle:
                text, count = re.subn(PERIOD_CONSTANTS[unit], r"\g<1>%d;" % line, handle.read())
            if count != 1:
                return None
            source = os.path.join(folder, os.path.basename(source))
            with open(source, "w") as handle:
                handle.write(text)
        changed.append(source)
    if len(set(changed) - set(sources)) != len(PERIOD_CONSTANTS):
        return None
    return changed


# RUNS
def run(command, log, timeout):
    """Run a command into a log; None on timeout."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    return result


def stream_case(name, build, timeout, line, root):
    folder = os.path.join(build, "stream", name)
    os.makedirs(folder, exist_ok=True)
    rows = stretch_rows(name)
    plusargs = ["+case=" + name, "+rows=%d" % rows, "+limit=%d" % (2 * line * rows + 200000)]
    if name not in INLINE_CASES:
        made = run(["python3", rooted(root, "tests/unit/tracker_ref.py"), folder, "1", "--stream", "--cases", name,
                    "--rows", str(rows)], os.path.join(folder, "vectors.log"), timeout)
        if made is None or made.returncode != 0:
            return {"error": "vectors not written"}
        plusargs.append("+vectors=" + folder)
    result = run([os.path.join(build, "stream", "obj", "bench")] + plusargs, os.path.join(folder, "bench.log"),
                 timeout)
    if result is None:
        return {"error": "timeout after %d s" % timeout}
    return parse_stream(result)


def parse_stream(result):
    lines = result.stdout.splitlines()
    backlog = [line for line in lines if line.startswith("BACKLOG ")]
    worst = [line for line in lines if line.startswith("WORST ")]
    tally = [line for line in lines if re.match(r"\d+ passed, \d+ failed", line)]
    if result.returncode != 0 or not backlog or not worst or not tally:
        return {"error": "unparsed output, exit code %d" % result.returncode}
    fields = dict(item.split("=", 1) for item in backlog[-1].split()[1:])
    rows = [dict(item.split("=", 1) for item in line.split()[1:]) for line in worst]
    figures = {
        "worst": max(int(row["max"]) for row in rows if row["kind"] != "first"),
        "pace": float(fields["pace"]),
        "rows": int(fields["rows"]),
        "survived": int(fields["survived"]),
        "chases": max(int(row["chases"]) for row in rows),
        "label_waits": max(int(row["label_waits"]) for row in rows),
        "fails": [line for line in lines if line.startswith("FAIL")],
    }
    if int(tally[-1].split()[2]) != 0 and not figures["fails"]:
        figures["fails"] = [tally[-1]]
    return figures


def tracker_part(name, build, timeout, root):
    folder = os.path.join(build, "tracker", name)
    os.makedirs(folder, exist_ok=True)
    made = run(["python3", rooted(root, "tests/unit/tracker_ref.py"), folder, "1", "--set", "long", "--part", name,
                "--rows", str(stretch_rows(name))], os.path.join(folder, "vectors.log"), timeout)
    if made is None or made.returncode != 0:
        return {"error": "vectors not written"}
    result = run([os.path.join(build, "tracker", "obj", "bench"), "+vectors=" + folder],
                 os.path.join(folder, "bench.log"), timeout)
    if result is None:
        return {"error": "timeout after %d s" % timeout}
    return parse_tracker(result)


def parse_tracker(result):
    lines = result.stdout.splitlines()
    stretch = [line for line in lines if line.startswith("STRETCH ")]
    tally = [line for line in lines if re.match(r"\d+ passed, \d+ failed", line)]
    if result.returncode != 0 or len(stretch) != 1 or not tally:
        return {"error": "unparsed output, exit code %d" % result.returncode}
    found = re.search(r": (\d+) rows in \d+ cycles, ([\d.]+) a row, worst (\d+);", stretch[0])
    if not found:
        return {"error": "unparsed stretch line"}
    rows = int(found.group(1))
    lasts = re.search(r"lasts (\d+) consecutive rows \(measured\)", stretch[0])
    chases = [int(value) for value in re.findall(r"at most (\d+) chase steps", result.stdout)]
    waits = [int(value) for value in re.findall(r"and (\d+) wait cycles in a row", result.stdout)]
    figures = {
        "worst": int(found.group(3)),
        "pace": float(found.group(2)),
        "rows": rows,
        "survived": int(lasts.group(1)) if lasts else rows,
        "chases": max(chases, default=0),
        "label_waits": max(waits, default=0),
        "fails": [line for line in lines if line.startswith("FAIL")],
    }
    if int(tally[-1].split()[2]) != 0 and not figures["fails"]:
        figures["fails"] = [tally[-1]]
    return figures


# SUMMARY
def verdict(figures, budget):
    if "error" in figures:
        return False, figures["error"]
    reasons = []
    if figures["worst"] > budget:
        reasons.append("rows over %d" % budget)
    if figures["survived"] < figures["rows"]:
        reasons.append("TRACK_LAG")
    others = [line for line in figures["fails"]
              if not re.search(r"cycles for \d+ runs|track lag in case", line)]
    if others:
        reasons.append("%d other failures, first: %s" % (len(others), others[0]))
    if figures["fails"] and not reasons:
        reasons.append(figures["fails"][0])
    return not reasons, ", ".join(reasons)


def summary(title, bench, name, figures, line):
    ok, reasons = verdict(figures, line)
    label = "%s %s" % (bench, name)
    if "error" in figures:
        return ok, "%s %-28s cannot run: %s  FAIL" % (title, label, reasons)
    return ok, ("%s %-28s worst %4d  pace %6.1f  survived %5d of %5d rows  chase %4d  label waits %4d  %s%s"
                % (title, label, figures["worst"], figures["pace"], figures["survived"], figures["rows"],
                   figures["chases"], figures["label_waits"], "PASS" if ok else "FAIL",
                   "" if ok else " (%s)" % reasons))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/tracker-budget")
    parser.add_argument("--jobs", type=int, default=1, choices=range(1, 7), help="cases run side by side")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a case may take")
    parser.add_argument("--define", action="append", default=[],
                        help="NAME=VALUE for both benches, to lower a bound and see its check fire")
    parser.add_argument("--line-cycles", default=str(LINE_CYCLES),
                        help="cycles of a camera line, or of even and odd lines as EVEN,ODD; the shorter is the "
                             "budget of every row (%(default)s)")
    parser.add_argument("--root", help="tree whose rtl/, tests/unit/ and tb/models/ the benches take, relative to the "
                                       "repository (the frozen tree by default)")
    parser.add_argument("names", nargs="*", help="cases to run, all by default")
    args = parser.parse_args()
    try:
        periods = [int(value) for value in args.line_cycles.split(",")]
    except ValueError:
        parser.error("--line-cycles takes one or two whole numbers")
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if args.root is not None and not os.path.isdir(args.root):
        parser.error("no tree at %s" % args.root)
    on_revision = revised(args.root)
    longest = LONGEST_TIMEOUT if on_revision else LONGEST_LINE
    if len(periods) > 2 or not all(LINE_CYCLES <= period <= longest for period in periods):
        parser.error("a line takes %d to %d cycles" % (LINE_CYCLES, longest))
    if len(set(periods)) > 1 and not on_revision:
        parser.error("lines of two periods need the RTL's line time-out")
    line = min(periods)
    even, odd = periods[0], periods[-1]
    title = KEY if periods == [LINE_CYCLES] else "%s line %s" % (KEY, "/".join(str(value) for value in periods))
    started = time.time()

    built = {}
    defines = ["LINE_CYCLES=%d" % line] + args.define
    for bench, top in (("stream", "stream"), ("tracker", "tracker_long")):
        folder = os.path.join(args.build, bench)
        os.makedirs(folder, exist_ok=True)
        sources = [rooted(args.root, source) for source in BENCHES[top]["sources"]]
        bench_defines = defines
        if bench == "stream" and on_revision:
            bench_defines = ["LINE_CYCLES=%d" % even, "LINE_CYCLES_ODD=%d" % odd,
                             "LINE_TIMEOUT=%d" % max(periods)] + args.define
        elif bench == "stream" and line != LINE_CYCLES:
            sources = line_sources(sources, os.path.join(folder, "rtl"), line)
        if sources is None:
            print("no LINE_PERIOD of 560 to change in %s" % ", ".join(PERIOD_CONSTANTS))
            built[bench] = False
            continue
        result = build_bench(dict(BENCHES[top], sources=sources), folder, bench_defines)
        built[bench] = result.returncode == 0
        if not built[bench]:
            print(result.stderr[-3000:])

    chosen = [item for item in cases() if not args.names or item[1] in args.names]

    def work(item):
        bench, name = item
        if not built[bench]:
            return item, {"error": "bench does not build"}
        if bench == "stream":
            return item, stream_case(name, args.build, args.timeout, max(periods), args.root)
        return item, tracker_part(name, args.build, args.timeout, args.root)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for item, figures in pool.map(work, chosen):
            results[item] = figures

    failed = 0
    for item in chosen:
        ok, text = summary(title, item[0], item[1], results[item], line)
        failed += 0 if ok else 1
        print(text, flush=True)
    print("%s: %d cases, %d pass, %d fail, %.0f s" % (title, len(chosen), len(chosen) - failed, failed,
                                                      time.time() - started))
    print("%s: %s" % (title, "PASS" if failed == 0 and chosen else "FAIL"))
    return 0 if failed == 0 and chosen else 1


if __name__ == "__main__":
    sys.exit(main())
