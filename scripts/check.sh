#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
log_dir=build/check
mkdir -p "$log_dir"

run_step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name: FAIL ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
}

# TOOLS
run_step tools bash tools/check_tools.sh

# KIT UPDATE: BANNED CELLS AND SCALED RC FROM THE INSTALLED KIT
run_step eco_kit make eco_kit

# MODEL AND UNIT BENCHES
run_step model python3 tests/test_model.py
run_step unit python3 scripts/run_unit_benches.py --build build/unit

# FUNCTION: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
run_step signoff_function signoff run signoff/rule_check_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# FLOW THROUGH PLACEMENT, EQUIVALENCE, EARLY SIGN-OFF, FLOORPLAN TARGETS
run_step place make place FLOW_THREADS=8
run_step equivalence make equiv
run_step signoff_early make signoff-early
run_step floorplan make check_floorplan
run_step scan_shift make scan-shift
run_step reset_x make reset-x

# 133.3 MHZ GRADE: BENCH AT ITS PERIOD, FLOW THROUGH PLACEMENT, EARLY SIGN-OFF
run_step grade_function signoff run signoff/rule_check_engine_133m.toml --only lock,design,bench --out build/signoff-function-133m
run_step grade_place make grade-133m-place FLOW_THREADS=8
run_step grade_signoff_early signoff run signoff/rule_check_engine_133m.toml --early build/flow-133m/place/placed.def \
  --out build/signoff-early-133m
run_step grade_floorplan make grade-133m-check_floorplan

# LINE TIME-OUT REVISION: PATCHED COPY, MODEL, THE UNIT BENCHES THAT IT CHANGES, BOTH BENCHES
run_step timeout_src make timeout-src
run_step timeout_model python3 build/line-timeout/src/tests/test_model.py
run_step timeout_unit python3 scripts/run_unit_benches.py --root build/line-timeout/src --build build/unit-timeout \
  register_file image_path stream pixel_input tracker
run_step timeout_function signoff run signoff/rule_check_engine_timeout.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-function-timeout
run_step timeout_locked_bench signoff run signoff/rule_check_engine_timeout.toml -D design=design_timeout_locked.json \
  --only lock,design,bench --out build/signoff-timeout-locked
run_step timeout_grade_function signoff run signoff/rule_check_engine_133m_timeout.toml --only lock,design,bench \
  --out build/signoff-function-timeout-133m

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
