#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb/models/sg13g2_slgcp_1.v")
BENCH = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
CHAINS = 8

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_\w+")
INVERTER = re.compile(r"sg13g2_inv_\w+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells.append((cell, net_name(name), pins))
    assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(text)]
    return cells, assigns


# The chain from scan_in[i] is followed through buffers and inverters from
# each flop's Q to the one scan input that it reaches. A Q net also feeds
# the logic, and that fanout is ignored.
def trace_chains(cells, assigns):
    loads = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin, pins))
    for left, right in assigns:
        loads.setdefault(right, []).append(("assign", left, "A", {"A": right, "X": left}))
    flops = sum(1 for cell, _, _ in cells if SCAN_FLOP.fullmatch(cell))

    def next_stops(net, inverted):
        stops = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out["):
                stops.append(("port", current, parity))
            for cell, name, pin, pins in loads.get(current, []):
                if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                    stops.append(("flop", name, parity))
                elif (BUFFER.fullmatch(cell) or cell == "assign") and pin == "A":
                    pending.append((pins["X"], parity))
                elif INVERTER.fullmatch(cell) and pin == "A":
                    pending.append((pins["Y"], not parity))
        return stops

    q_net = {name: pins.get("Q") for cell, name, pins in cells if SCAN_FLOP.fullmatch(cell)}
    chains = []
    for index in range(CHAINS):
        order = []
        inverted = False
        problem = ""
        stops = next_stops(f"scan_in[{index}]", False)
        while True:
            flops_next = [stop for stop in stops if stop[0] == "flop"]
            ports_next = [stop for stop in stops if stop[0] == "port"]
            if len(flops_next) > 1:
                problem = f"{len(flops_next)} scan inputs after {order[-1] if order else 'scan_in'}"
                break
            if flops_next:
                _, name, inverted = flops_next[0]
                if name in order:
                    problem = f"loop at {name}"
                    break
                order.append(name)
                stops = next_stops(q_net[name], inverted)
                continue
            if ports_next and ports_next[0][1] != f"scan_out[{index}]":
                problem = f"ends at {ports_next[0][1]}"
            elif not ports_next:
                problem = f"ends at {order[-1] if order else 'scan_in'} without reaching scan_out[{index}]"
            else:
                inverted = ports_next[0][2]
            break
        chains.append((order, inverted, problem))
    return chains, flops


def lengths_from_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Scan: chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"{path} does not give the length of all {CHAINS} chains")
    return [lengths[index] for index in range(CHAINS)]


def cell_models(build):
    path = os.path.join(build, "cell_models.v")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(CELL_LIBERTY):
        return path
    # Clock gates have no function in the Liberty, so they are skipped here
    # and the project's own model is compiled instead.
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {path}"]
    subprocess.run(command, check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return path


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in shift mode.")
    parser.add_argument("netlist")
    parser.add_argument("--log", default=os.path.join(ROOT, "build/flow/place/place.log"),
                        help="placement log that states each chain's length; 'trace' takes the traced lengths")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_shift"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="name prefix of spare flops, which must stay off the chains")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    # TRACE
    cells, assigns = read_netlist(args.netlist)
    chains, flops = trace_chains(cells, assigns)
    traced = [len(order) for order, _, _ in chains]
    trace_ok = True
    for index, (order, inverted, problem) in enumerate(chains):
        ends = f"{order[0]} to {order[-1]}" if order else "no flop"
        note = f", {problem}" if problem else (", inverted" if inverted else "")
        print(f"trace: chain {index} holds {len(order)} flops, {ends}{note}")
        trace_ok = trace_ok and not problem
    print(f"trace: {flops} scan flops in the netlist, {sum(traced)} on chains")
    if args.spares:
        # Spare flops hold a constant and stay off the chains.
        spares = {name for cell, name, _ in cells if SCAN_FLOP.fullmatch(cell) and name.startswith(args.spares)}
        chained = spares & {flop for order, _, _ in chains for flop in order}
        if chained:
            print(f"trace: {len(chained)} spare flops on a chain, such as {sorted(chained)[0]}")
            trace_ok = False
        flops -= len(spares)
        print(f"trace: {len(spares)} spare flops left out of the count")
    trace_ok = trace_ok and sum(traced) == flops

    if args.log == "trace":
        lengths = traced
    else:
        lengths = lengths_from_log(args.log)
        for index in range(CHAINS):
            if lengths[index] != traced[index]:
                print(f"trace: chain {index} holds {traced[index]} flops where the log states {lengths[index]}")
                trace_ok = False
        if sum(lengths) != flops:
            print(f"trace: the log's chains hold {sum(lengths)} flops, the netlist has {flops}")
            trace_ok = False
    invert = sum(1 << index for index, (_, inverted, _) in enumerate(chains) if inverted)
    print(f"expected lengths: {' '.join(str(length) for length in lengths)}"
          f" ({'traced' if args.log == 'trace' else args.log})")
    traced_at = time.time()

    # BUILD
    sources = [args.netlist, cell_models(args.build), CLOCK_GATE_MODEL]
    sources += [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    sources.append(BENCH)
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.build, "obj"), "-o", "scan_shift",
        "--timescale", "1ns/1ps",
    ] + sources
    print(" ".join(command), flush=True)
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.build, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-4000:])
        print("SCAN SHIFT FAIL: the bench did not build")
        return 1
    built_at = time.time()

    # RUN
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    plusargs += [f"+invert={invert:x}", f"+seed={args.seed}", "+verilator+rand+reset+2",
                 f"+verilator+seed+{args.seed}"]
    run = subprocess.run([os.path.join(args.build, "obj", "scan_shift")] + plusargs,
                         capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    with open(os.path.join(args.build, "run.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith(("chain", "SCAN", "%Error", "%Fatal")):
            print(line)
    passed = run.returncode == 0 and "SCAN SHIFT PASS" in output and trace_ok
    if not trace_ok:
        print("SCAN SHIFT FAIL: the traced chains differ from the expected ones")
    print(f"time: trace {traced_at - started:.1f} s, build {built_at - traced_at:.1f} s, "
          f"run {time.time() - built_at:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
