#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODELS = ["tb/models/sg13g2_slgcp_1.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/bench-local")
    parser.add_argument("--only", nargs="*", help="plusargs entries to run, by +test= name")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    sources = design["files"] + CELL_MODELS + [os.path.join(KIT_SRAM, name) for name in SRAM_MODELS] + bench["files"]
    os.makedirs(args.build, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", bench["top"], "--Mdir", args.build, "-o", "bench",
        "--timescale", bench.get("timescale", "1ns/1ps"),
    ] + sources
    print(" ".join(command), flush=True)
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        print(build.stderr[-4000:])
        print("bench build failed")
        return 1

    runs = bench["plusargs"]
    if args.only:
        runs = [run for run in runs if any(f"+test={name}" in run.split() for name in args.only)]
    failures = 0
    for run in runs:
        started = time.time()
        result = subprocess.run([os.path.join(args.build, "bench")] + run.split() + [f"+period_ns={period_ns}"],
                                capture_output=True, text=True, timeout=600)
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        ok = result.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
        failures += 0 if ok else 1
        for line in lines:
            if line.startswith("FIGURE") or "FAIL" in line or "Error" in line or "error" in line:
                print("    " + line)
        print(f"{'pass' if ok else 'FAIL'} {run} ({time.time() - started:.1f} s)", flush=True)
    print(f"{len(runs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
