#!/bin/bash
# Usage: tests/unit/run_image_path.sh OUT_DIR [RING_POINTS] [CASE ...]
set -e
cd "$(dirname "$0")/../.."

OUT=${1:?output folder}
POINTS=${2:-24}
shift 2 || shift $#
CASES=${*:-main reset reset_mid long frames stall drain drain_560}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES="tests/unit/image_path_tb.sv rtl/pixel_input.v rtl/line_sequencer.v rtl/row_buffer.v
  rtl/probe_window.v rtl/probe_array.v rtl/flag_output.v rtl/run_extractor.v
  rtl/sram_2p_512x32.v rtl/clock_gate.v tb/models/sg13g2_slgcp_1.v
  $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
mkdir -p "$OUT"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module image_path_tb -GRING_POINTS="$POINTS" --Mdir "$OUT/verilator" -o image_path_tb \
  $SOURCES > "$OUT/verilator.log" 2>&1
iverilog -g2012 -DFUNCTIONAL -Pimage_path_tb.RING_POINTS="$POINTS" -s image_path_tb \
  -o "$OUT/iverilog.out" $SOURCES

failed=0
for case in $CASES; do
  python3 tests/unit/image_ref.py --out "$OUT/$case" --points "$POINTS" --case "$case" > /dev/null
  for simulator in verilator iverilog; do
    if [ $simulator = verilator ]; then
      "$OUT/verilator/image_path_tb" +vectors="$OUT/$case" > "$OUT/$case.$simulator.log" 2>&1 || true
    else
      vvp -n "$OUT/iverilog.out" +vectors="$OUT/$case" > "$OUT/$case.$simulator.log" 2>&1 || true
    fi
    result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$OUT/$case.$simulator.log" || echo "0 passed, 1 failed")
    if [ "${result#*, }" != "0 failed" ] || grep -q "^ERROR" "$OUT/$case.$simulator.log"; then
      failed=$((failed + 1))
      echo "$case $simulator: FAIL ($result)"
    else
      echo "$case $simulator: pass"
    fi
  done
done

if python3 tests/unit/image_ref.py --points "$POINTS" --check-ring "$OUT/main.verilator.log" > "$OUT/ring.log"; then
  echo "ring table: pass"
else
  failed=$((failed + 1))
  echo "ring table: FAIL"
fi

total=$(( $(echo $CASES | wc -w) * 2 + 1 ))
echo "$((total - failed)) passed, $failed failed"
[ $failed -eq 0 ]
