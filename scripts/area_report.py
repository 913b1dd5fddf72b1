#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CLOCK_GATE = "sg13g2_slgcp_1"
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
KINDS = ("reset", "reset+enable", "plain", "enable")


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        text = open(path).read()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        sys.exit("area_report: no cells read from " + path)
    return cells


def read_def_masters(path):
    masters = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit("area_report: no components read from " + path)
    return masters


def unit_of(name, depth_units):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if parts[0] in depth_units and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def flop_kind(name):
    match = re.search(r"\$_(DFFE?)_(\w+?)_$", name)
    if not match:
        return None
    enable = match.group(1) == "DFFE"
    reset = bool(re.search(r"[01]", match.group(2)))
    if reset:
        return "reset+enable" if enable else "reset"
    return "enable" if enable else "plain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--cones", type=int, default=10)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    cells = read_netlist(args.netlist)
    scan_masters = read_def_masters(args.scan_def)
    depth_units = {"u_connectivity_tracker"}

    # NETS
    driver = {}
    readers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                driver[net] = index
            else:
                readers[net].append(index)

    gated_clocks = {pins["GCLK"] for master, name, pins in cells if master == CLOCK_GATE}

    # PER UNIT
    rows = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("RM_IHPSG13"):
            continue
        unit = unit_of(name, depth_units)
        row = rows[unit]
        if master not in areas:
            sys.exit("area_report: no area for " + master)
        row["cells"] += 1
        row["area"] += areas[master]
        after = scan_masters.get(name)
        if after is None:
            missing += 1
            after = master
        row["scan_area"] += areas[after] - areas[master]
        if master == CLOCK_GATE:
            row["gates"] += 1
        if master.startswith("sg13g2_dfrbp"):
            kind = flop_kind(name)
            if kind is None:
                sys.exit("area_report: flop without a kind suffix: " + name)
            row["flops"] += 1
            row[kind] += 1
            row["flop_area"] += areas[master]
            if pins.get("CLK") in gated_clocks:
                row["gated"] += 1
            # feedback cells: read the flop's own Q and feed only its D
            q_net = pins.get("Q")
            d_net = pins.get("D")
            if d_net in driver:
                feedback = driver[d_net]
                feedback_pins = cells[feedback][2]
                inputs = [net for pin, net in feedback_pins.items() if pin not in OUTPUT_PINS]
                if q_net in inputs and len(readers[d_net]) == 1:
                    row["feedback"] += 1
                    row["feedback_area"] += areas[cells[feedback][0]]
    if missing:
        sys.exit("area_report: %d cells of the netlist are not in the scan DEF" % missing)

    # TABLE
    header = ["unit", "cells", "area um2", "flops", "reset", "reset+en", "plain", "enable",
              "gated", "gates", "feedback um2", "scan um2", "after scan um2"]
    lines = []
    total = collections.Counter()
    for unit in sorted(rows, key=lambda u: -rows[u]["area"]):
        row = rows[unit]
        total.update(row)
        lines.append(unit_line(unit, row))
    lines.append(unit_line("total", total))
    widths = [max(len(header[i]), max(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(line[i].ljust(widths[i]) if i == 0 else line[i].rjust(widths[i]) for i in range(len(line))))
    print(rule)
    print()

    # LARGEST CONES
    # fan-in logic of each register input, stopped at registers, macros, gates and ports
    stop = lambda master: master.startswith("sg13g2_dfrbp") or master.startswith("RM_") or master == CLOCK_GATE
    cones = collections.defaultdict(set)
    for master, name, pins in cells:
        if not master.startswith("sg13g2_dfrbp"):
            continue
        word = re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+_$", "", name))
        seen = cones[word]
        stack = [pins.get("D")]
        while stack:
            net = stack.pop()
            index = driver.get(net)
            if index is None or index in seen or stop(cells[index][0]):
                continue
            seen.add(index)
            stack.extend(n for p, n in cells[index][2].items() if p not in OUTPUT_PINS)
    cone_rows = [(sum(areas[cells[i][0]] for i in seen), len(seen), word) for word, seen in cones.items()]
    cone_rows.sort(reverse=True)
    print("Largest cones, by register word")
    print()
    print("=========  =====  " + "=" * 60)
    print("area um2   cells  register")
    print("=========  =====  " + "=" * 60)
    for area, count, name in cone_rows[: args.cones]:
        print("%9.0f  %5d  %s" % (area, count, name))
    print("=========  =====  " + "=" * 60)


def unit_line(unit, row):
    return [unit, "%d" % row["cells"], "%.0f" % row["area"], "%d" % row["flops"], "%d" % row["reset"],
            "%d" % row["reset+enable"], "%d" % row["plain"], "%d" % row["enable"], "%d" % row["gated"],
            "%d" % row["gates"], "%.0f" % row["feedback_area"], "%.0f" % row["scan_area"],
            "%.0f" % (row["area"] + row["scan_area"])]


if __name__ == "__main__":
    main()
