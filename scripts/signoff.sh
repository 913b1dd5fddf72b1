#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# A sign-off run holds 6 to 7 GB itself, and with five threads its DRC runs
# several rule decks of 2 to 3 GB each side by side. Five runs at once ran
# out of a 47 GB machine's memory, so at most three go side by side.
threads=${SIGNOFF_THREADS:-5}
slots=${SIGNOFF_SLOTS:-3}
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
passed=0
failed=0
failed_steps=()
log_dir=build/signoff-own
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

run_step() {
  local name=$1
  shift
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo pass >"$log_dir/$name.status"
  else
    echo fail >"$log_dir/$name.status"
  fi
}

report_step() {
  local name=$1
  echo "=== $name"
  if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name: FAIL, last lines of $log_dir/$name.log:"
  fi
  tail -n 12 "$log_dir/$name.log"
}

# SIGN-OFF COMMAND, FROZEN DESIGN, KIT-UPDATE ECO, 133.3 MHZ GRADE, TAPE-OUT DATABASES
eco=build/eco/final/rule_check_engine
grade=build/flow-133m
run_signoffs() {
  local entry
  for entry in signoff:rule_check_engine eco_signoff:rule_check_engine_eco grade_signoff:rule_check_engine_133m \
    timeout_117m_signoff:rule_check_engine_timeout timeout_133m_signoff:rule_check_engine_133m_timeout; do
    while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
      wait -n
    done
    run_step "${entry%%:*}" signoff run "signoff/${entry#*:}.toml" -j "$threads" "${record[@]}" &
  done
  # The density rules on the tape-out databases, in runs of their own
  for entry in 117m:rule_check_engine_timeout_density 133m:rule_check_engine_133m_timeout_density; do
    while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
      wait -n
    done
    run_step "timeout_${entry%%:*}_density" signoff run "signoff/${entry#*:}.toml" --only drc -j "$threads" \
      --out "build/signoff-density-${entry%%:*}" &
  done
  wait
}
run_signoffs &
signoff_job=$!

# OWN CHECKS OF THE RTL
run_step tracker_budget make tracker-budget

# OWN CHECKS OF THE FINAL LAYOUT
run_step floorplan make check_floorplan
run_step clock_report make clock_report
run_step scan_shift python3 scripts/scan_shift.py build/flow/final/rule_check_engine.v \
  --build build/scan-shift-final --log build/flow/place/place.log
run_step reset_x make reset-x-final

# OWN CHECKS OF THE ECO
run_step eco_banned_cells make banned_cells
run_step eco_floorplan make eco_check_floorplan
run_step eco_clock_report make clock_report CLOCK_REPORT_DB=$eco.odb
run_step eco_scan_shift python3 scripts/scan_shift.py $eco.v \
  --build build/scan-shift-eco --log build/flow/place/place.log
run_step eco_reset_x bash tools/reset_x.sh $eco.v "$(realpath build)/reset-x-eco"

# OWN CHECKS OF THE 133.3 MHZ GRADE
run_step grade_banned_cells make banned_cells BANNED_CELLS_DB=$grade/final/rule_check_engine.def
run_step grade_floorplan make grade-133m-check_floorplan
run_step grade_outline make grade-133m-check_outline
run_step grade_clock_report make grade-133m-clock_report
run_step grade_sram_window make grade-133m-sram_window
run_step grade_scan_shift python3 scripts/scan_shift.py $grade/final/rule_check_engine.v \
  --build build/scan-shift-133m --log $grade/place/place.log
run_step grade_reset_x bash tools/reset_x.sh $grade/final/rule_check_engine.v "$(realpath build)/reset-x-133m"

# OWN CHECKS OF THE TAPE-OUT DATABASES
# The line time-out ECOs with spares and fill, and the fill's timing
for grade_name in 117m 133m; do
  for check in check_outline check_floorplan banned_cells clock_report scan_shift reset_x fill_timing; do
    run_step timeout_${grade_name}_$check make tapeout-$grade_name-$check
  done
done
run_step timeout_133m_sram_window make grade-133m-sram_window \
  SRAM_WINDOW_DB=build/line-timeout/tapeout-133m/final/rule_check_engine.odb

# REVISED BENCH ON THE FROZEN BENCH'S RUNS
run_step timeout_locked_bench signoff run signoff/rule_check_engine_timeout.toml -D design=design_timeout_locked.json \
  --only lock,design,bench --out build/signoff-timeout-locked
run_step tracker_budget_634 make tracker-budget-634

wait "$signoff_job"

for step in signoff floorplan clock_report scan_shift reset_x tracker_budget \
  eco_signoff eco_banned_cells eco_floorplan eco_clock_report eco_scan_shift eco_reset_x \
  grade_signoff grade_banned_cells grade_floorplan grade_outline grade_clock_report grade_sram_window grade_scan_shift \
  grade_reset_x timeout_117m_signoff timeout_133m_signoff timeout_117m_density timeout_133m_density \
  timeout_117m_check_outline timeout_117m_check_floorplan timeout_117m_banned_cells timeout_117m_clock_report \
  timeout_117m_scan_shift timeout_117m_reset_x timeout_117m_fill_timing timeout_133m_check_outline \
  timeout_133m_check_floorplan timeout_133m_banned_cells timeout_133m_clock_report timeout_133m_sram_window \
  timeout_133m_scan_shift timeout_133m_reset_x timeout_133m_fill_timing timeout_locked_bench tracker_budget_634; do
  report_step "$step"
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
