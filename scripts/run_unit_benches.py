#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = [os.path.join(KIT_SRAM, name) for name in (
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]
TRACKER_FILES = [
    "rtl/tracker_forward.v", "rtl/tracker_op_buffer.v", "rtl/tracker_sequencer.v",
    "rtl/tracker_resolver.v", "rtl/tracker_statistics.v", "rtl/connectivity_tracker.v",
    "rtl/sram_1p_512x64.v", "rtl/sram_2p_512x16.v", "rtl/clock_gate.v", "tb/models/sg13g2_slgcp_1.v",
]

# BENCHES
# Each has its sources, an optional vector generator and the pattern of its
# failure lines that a row of signoff/pending may list as a known miss.
BENCHES = {
    "register_file": {
        "top": "register_file_tb",
        "sources": ["tests/unit/register_file_tb.sv", "rtl/register_file.v", "rtl/reset_synchronizer.v",
                    "rtl/clock_gate.v", "tb/models/sg13g2_slgcp_1.v"],
    },
    "classifier": {
        "top": "classifier_tb",
        "sources": ["tests/unit/classifier_tb.sv", "rtl/defect_classifier.v", "rtl/clock_gate.v",
                    "tb/models/sg13g2_slgcp_1.v", "rtl/reset_synchronizer.v"],
    },
    "tracker": {
        "top": "tracker_tb",
        "sources": ["tests/unit/tracker_tb.sv"] + TRACKER_FILES + SRAM_MODELS,
        "vectors": ["python3", "tests/unit/tracker_ref.py", "{vectors}", "1"],
        "listed": {"tracker_row_budget": r"^FAIL row \d+: \d+ cycles for \d+ runs"},
    },
    # a frame whose free labels run out, so the tracker stalls for good
    "tracker_labels": {
        "top": "tracker_tb",
        "sources": ["tests/unit/tracker_tb.sv"] + TRACKER_FILES + SRAM_MODELS,
        "vectors": ["python3", "tests/unit/tracker_ref.py", "{vectors}", "1", "--set", "labels"],
        "listed": {"tracker_row_budget": r"^FAIL row \d+: \d+ cycles for \d+ runs",
                   "tracker_label_starvation": r"^FAIL row \d+: stalled for \d+ cycles"},
    },
    # stretches of 1,000 worst rows, run with --long
    "tracker_long": {
        "top": "tracker_tb",
        "sources": ["tests/unit/tracker_tb.sv"] + TRACKER_FILES + SRAM_MODELS,
        "vectors": ["python3", "tests/unit/tracker_ref.py", "{vectors}", "1", "--set", "long"],
        "listed": {"tracker_row_budget": r"^FAIL row \d+: \d+ cycles for \d+ runs"},
        "long": True,
    },
    "stream": {
        "top": "stream_tb",
        "sources": ["tests/unit/stream_tb.sv", "rtl/pixel_input.v", "rtl/line_sequencer.v", "rtl/row_buffer.v",
                    "rtl/run_extractor.v", "rtl/sram_2p_512x32.v"] + TRACKER_FILES + SRAM_MODELS,
        "vectors": ["python3", "tests/unit/tracker_ref.py", "{vectors}", "1", "--stream", "--rows", "24"],
        "plusargs": ["+rows=40"],
        "listed": {"tracker_row_budget": r"^FAIL (row \d+: \d+ cycles for \d+ runs|track lag in case)"},
    },
    "extractor": {
        "top": "extractor_tb",
        "sources": ["tests/unit/extractor_tb.sv", "rtl/run_extractor.v", "rtl/clock_gate.v",
                    "tb/models/sg13g2_slgcp_1.v"],
        "plusargs": ["+seed=1"],
    },
    "image_path": {
        "script": "tests/unit/run_image_path.sh",
        "arguments": ["20"],
    },
    # the pixel input's line time-out, in the revised tree only
    "pixel_input": {
        "script": "tests/unit/run_pixel_input.sh",
        "revision": True,
    },
}


def pending_keys():
    keys = set()
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def run_script(name, bench, build):
    folder = os.path.join(build, name)
    result = subprocess.run(["bash", bench["script"], folder] + bench.get("arguments", []),
                            capture_output=True, text=True, timeout=1200)
    for line in result.stdout.splitlines():
        if "FAIL" in line:
            print("    " + line)
    tally = [line for line in result.stdout.splitlines() if re.search(r"\d+ passed, \d+ failed", line)]
    ok = result.returncode == 0
    print(f"{'pass' if ok else 'FAIL'} {name}: {tally[-1] if tally else 'no tally'}", flush=True)
    return ok


def build_bench(bench, folder, defines=()):
    """Compile a bench into folder/obj/bench; defines are NAME=VALUE."""
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += ["-D" + define for define in defines]
    return subprocess.run(command + bench["sources"], capture_output=True, text=True)


def run_bench(name, bench, build, listed_keys):
    if "script" in bench:
        return run_script(name, bench, build)
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    plusargs = list(bench.get("plusargs", []))
    if "vectors" in bench:
        vectors = os.path.join(folder, "vectors")
        os.makedirs(vectors, exist_ok=True)
        command = [word.format(vectors=vectors) for word in bench["vectors"]]
        subprocess.run(command, check=True, capture_output=True)
        plusargs.append(f"+vectors={vectors}")
    built = build_bench(bench, folder)
    if built.returncode != 0:
        print(built.stderr[-3000:])
        print(f"FAIL {name}: build")
        return False
    result = subprocess.run([os.path.join(folder, "obj", "bench")] + plusargs,
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(folder, "bench.log"), "w") as handle:
        handle.write(result.stdout)
    failures = [line for line in result.stdout.splitlines() if "FAIL" in line or "%Error" in line]
    misses = {}
    for key, pattern in bench.get("listed", {}).items():
        if key in listed_keys:
            misses[key] = [line for line in failures if re.search(pattern, line)]
            failures = [line for line in failures if not re.search(pattern, line)]
    tally = [line for line in result.stdout.splitlines() if re.search(r"\d+ passed, \d+ failed", line)]
    for line in failures[:20]:
        print("    " + line)
    for key, lines in misses.items():
        if lines:
            print(f"    listed miss {key}: {len(lines)} lines, first: {lines[0]}")
    ok = not failures and result.returncode == 0
    if result.returncode != 0 and not failures:
        print(f"    exit code {result.returncode}")
        print(result.stdout[-1500:])
    print(f"{'pass' if ok else 'FAIL'} {name}: {tally[-1] if tally else 'no tally'}", flush=True)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/unit")
    parser.add_argument("--long", action="store_true", help="also run the benches marked long")
    parser.add_argument("--root", help="tree of the line time-out revision's sources, which adds its benches")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    listed_keys = pending_keys()
    names = args.names or [name for name in BENCHES if (args.long or not BENCHES[name].get("long"))
                           and (args.root or not BENCHES[name].get("revision"))]
    if args.root:
        args.build = os.path.abspath(args.build)
        if not os.path.isdir(os.path.join(args.root, "rtl")):
            print(f"no tree at {args.root}")
            return 1
        os.chdir(args.root)
    results = [run_bench(name, BENCHES[name], args.build, listed_keys) for name in names]
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
