#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: prove_mutant.sh RTL_DIR MODULE WORK_DIR OLD_TEXT NEW_TEXT [SECONDS]" >&2
  exit 2
fi
rtl=$(realpath "$1")
module=$2
work=$3
old=$4
new=$5
seconds=${6:-600}
engine=${PROOF_ENGINE:-abc pdr}
depth=${PROOF_DEPTH:-40}
root=$(cd "$(dirname "$0")/.." && pwd)
source_file=$rtl/$module.v

# COPIES
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
if [ ! -f "$source_file" ]; then
  echo "prove_mutant: no file $source_file" >&2
  exit 2
fi
python3 - "$source_file" "$module" "$old" "$new" "$work" <<'PYTHON' || exit 2
import re, sys
path, module, old, new, work = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"prove_mutant: the text to change occurs {text.count(old)} times in {path}")
pattern = re.compile(r"\bmodule\s+" + re.escape(module) + r"\b")
open(f"{work}/gold.v", "w").write(pattern.sub("module gold", text, count=1))
open(f"{work}/gate.v", "w").write(pattern.sub("module gate", text.replace(old, new), count=1))
PYTHON

# MITER
# Both copies share every input, the clock included, and each output must
# match in every step. Registers and latches start at zero, as after the
# reset that the benches apply first.
cat > "$work/miter.ys" <<YOSYS
read_slang --ignore-assertions $work/gold.v $work/gate.v $rtl/clock_gate.v $root/tb/models/sg13g2_slgcp_1.v --top gold --top gate
proc
opt_clean
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
setundef -zero -init
write_rtlil $work/miter.il
YOSYS
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || { tail -20 "$work/miter.log"; exit 2; }

cat > "$work/proof.sby" <<SBY
[options]
mode prove
multiclock on
depth $depth

[engines]
$engine

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
SBY
# PROOF
# Exit 0 is a proof, 1 a counterexample and 2 a run that decided nothing,
# which counts as a failure.
( cd "$work" && timeout "$seconds" sby -f proof.sby > sby.log 2>&1 )
status=$?
grep -h "DONE\|summary" "$work/sby.log" | tail -3
if grep -q "DONE (PASS" "$work/sby.log"; then
  echo "prove_mutant: PROVED, the mutant changes no output of $module"
  exit 0
fi
if grep -q "DONE (FAIL" "$work/sby.log"; then
  echo "prove_mutant: COUNTEREXAMPLE, the mutant changes an output of $module ($work/proof)"
  exit 1
fi
echo "prove_mutant: UNDECIDED (exit $status), see $work/sby.log"
exit 2
