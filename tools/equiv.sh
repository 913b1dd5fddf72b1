#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json
db=
netlist=
stages=
work=
threads=4
wall=300
scan_out=scan_out

while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$(realpath "$2"); shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --stages) stages=$(realpath "$2"); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --design) design=$(realpath "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    *) echo "equiv: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$work" ] || [ -z "$stages" ] || { [ -z "$db" ] && [ -z "$netlist" ]; }; then
  echo "usage: equiv.sh (--db PLACED.odb | --netlist NETLIST.v) --stages DIR --work DIR" \
    "[--design design.json] [--threads N] [--wall SECONDS]" >&2
  exit 2
fi
if [ ! -f "$stages/hints.lec" ]; then
  echo "equiv: $stages holds no hints.lec (synthesize -stages)" >&2
  exit 2
fi

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# DESIGN AND LIBRARIES
read -r top < <(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t sources < <(python3 -c '
import json, os, sys
d = json.load(open(sys.argv[1]))
for f in d["files"]:
    print(os.path.join(os.path.dirname(sys.argv[1]), f))' "$design")
mapfile -t macros < <(python3 -c '
import json, sys
for m in json.load(open(sys.argv[1]))["macros"]:
    print(m)' "$design")
read -r clocks < <(python3 -c '
import json, sys
print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
  libraries+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# NETLIST
# The placed database is written as Verilog, and its copy loses the scan
# outputs, which the chains drive. A netlist given as a file is used as it is.
if [ -n "$db" ]; then
  cat > netlist.tcl <<EOF
read_db $db
write_verilog $work/netlist.v
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "${scan_out}\\\\\[*" [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog $work/in/net.v
EOF
  EDA_NO_STAMP=1 laypnr -threads "$threads" -no_splash -exit netlist.tcl > netlist.log 2>&1 \
    || { tail -20 netlist.log; exit 1; }
else
  cp "$netlist" in/net.v
fi

# REFERENCE
# The reference loses the scan outputs where the netlist has none.
remove=()
if ! grep -qE "^\s*output\s+(\[[0-9]+:[0-9]+\]\s*)?${scan_out}\s*;" in/net.v; then
  remove=(--remove-port "$scan_out")
fi
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done
EDA_NO_STAMP=1 gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }
cp -r "$stages" in/stages

# An x of the reference is never let match: the netlist has to agree for every
# value it could hold, so a read past the end of an array fails the proof
# instead of passing unseen. The findings that can hold an x are listed here.
golden_x=free
grep -hE '^(x|undriven|full_case|parallel_case) |can pass the end' in/ref.findings \
  | sed 's/^/equiv: reference finding: /' || true

# JOB
# With both clocks listed, the clock-domain and glitch rule is off. The
# scan enable and test mode are held low. No reset is named, so the claim
# holds from any power-up state of the netlist.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# CHECK
# Only exit 0 is a proof. A real difference can also end as 2, no answer.
started=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -hE "Found difference for|suspect:|Verdict:" eqcheck.out || tail -20 eqcheck.out

# SUMMARY
# One line in plain words for the run records, which name no tool: the result,
# the compare points and whether an x of the reference could match.
python3 - "$work/report.json" "$top" "$status" "$((SECONDS - started))" "$work" <<'PY' || echo "equiv: $top, exit $status, no report"
import json, sys
path, top, status, seconds, work = sys.argv[1:]
report = json.load(open(path))
result = {"0": "equal", "1": "different", "2": "no answer"}.get(status, "not run")
comparison = report.get("comparison", {})
compared = comparison.get("compare_points_compared", 0)
comparable = comparison.get("compare_points_comparable", 0)
x_matched = any("golden_x" in text for text in report.get("assumes", []))
x_words = "an x of the RTL may match any value" if x_matched else "no x of the RTL may match"
print(f"equiv: {top}, {result} (exit {status}) after {seconds} s, {compared} of {comparable} compare points, "
      f"{x_words}, in {work}")
PY
exit "$status"
