#!/bin/bash
# Usage: scripts/correlate_timing.sh FINAL_DIR SIGNOFF_DIR OUT_DIR [GRADE]
set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
final=$(realpath "$1")
signoff=$(realpath "$2")
out=$(realpath -m "$3")
threads=${FLOW_THREADS:-4}
export GRADE=${4:-117m}
mkdir -p "$out/spef" "$out/lef"
export DEF=$final/rule_check_engine.def

# STEP INPUTS
# name session slow-spef fast-spef order scan_en checks 1P-liberty
parasitics=$signoff/parasitics
liberty=$signoff/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# PER-CORNER EXTRACTION
# A flow on the kit update writes one SPEF a corner, with the corner's own
# rules and the LEF's vias, as the sign-off extracts. Only the extraction
# itself, the SDC's order and the session then differ.
scale() { sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $2 PF/" "$1" > "$3"; }
total() { awk '$1 == "*D_NET" { sum += $3 } END { printf "%.6f", sum }' "$1"; }
if [ -s "$final/rule_check_engine_slow.spef" ]; then

  # Step b scales the flow's capacitance to the sign-off's total at each
  # corner, to show whether the extractions differ in anything else.
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    side=${corner%%_*}
    flow_total=$(total "$final/rule_check_engine_$side.spef")
    signoff_total=$(total "$parasitics/$corner.spef")
    factor=$(awk -v a="$signoff_total" -v b="$flow_total" 'BEGIN { printf "%.4f", a / b }')
    echo "capacitance $side flow $flow_total pF sign-off $signoff_total pF factor $factor"
    scale "$final/rule_check_engine_$side.spef" "$factor" "$out/spef/flow_$side.spef"
    awk -f "$repo/scripts/compare_spef.awk" "$final/rule_check_engine_$side.spef" "$parasitics/$corner.spef" \
      > "$out/spef/compare_$side.txt"
  done

  steps="
a both $final/rule_check_engine_slow.spef $final/rule_check_engine_fast.spef flow free default $sram
b both $out/spef/flow_slow.spef $out/spef/flow_fast.spef flow free default $sram
d both $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef flow free default $sram
e both $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef signoff held default $sram
f1 slow $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef signoff held signoff $liberty
f2 fast $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef signoff held signoff $liberty
"
fi

# SCALED AND RE-EXTRACTED PARASITICS
if [ -z "${steps:-}" ]; then
  scale "$final/rule_check_engine.spef" 1.12 "$out/spef/flow_slow.spef"
  scale "$final/rule_check_engine.spef" 0.88 "$out/spef/flow_fast.spef"

  # Every via at a tenth of its LEF resistance, the figures of setRC.tcl.
  awk '$1 == "RESISTANCE" && $2 ~ /^[0-9.]+$/ { printf "  RESISTANCE %g ;\n", $2 / 10; next } { print }' \
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" > "$out/lef/sg13g2_tech_light_vias.lef"
  if [ ! -s "$out/spef/light_vias.spef" ]; then
    TECH_LEF=$out/lef/sg13g2_tech_light_vias.lef SPEF_OUT=$out/spef/light_vias.spef \
      CUT_OHMS="Cont 22.0 Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22" \
      openroad -no_splash -no_init -threads "$threads" -exit "$repo/scripts/extract_openrcx.tcl" > "$out/spef/light_vias.log" 2>&1
  fi
  scale "$out/spef/light_vias.spef" 1.12 "$out/spef/light_vias_slow.spef"
  scale "$out/spef/light_vias.spef" 0.88 "$out/spef/light_vias_fast.spef"

  flow_spef=$final/rule_check_engine.spef
  light=$out/spef/light_vias.spef
  steps="
a both $flow_spef $flow_spef flow free default $sram
b both $out/spef/flow_slow.spef $out/spef/flow_fast.spef flow free default $sram
c both $out/spef/light_vias_slow.spef $out/spef/light_vias_fast.spef flow free default $sram
d both $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef flow free default $sram
e both $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef signoff held default $sram
f1 slow $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef signoff held signoff $liberty
f2 fast $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef signoff held signoff $liberty
n1 both $light $light flow free default $sram
n2 both $parasitics/typ_1p20V_25C.spef $parasitics/typ_1p20V_25C.spef flow free default $sram
"
fi

# STEPS
echo "$steps" | while read -r name session slow fast order scan_en checks sram_1p; do
  [ -n "$name" ] || continue
  OUT=$out/$name SESSION=$session SPEF_SLOW=$slow SPEF_FAST=$fast ORDER=$order SCAN_EN=$scan_en \
    CHECKS=$checks SRAM_1P_DIR=$sram_1p \
    openroad -no_splash -no_init -threads "$threads" -exit "$repo/scripts/correlate_timing.tcl" > "$out/$name.log" 2>&1
  sed "s/^/$name /" "$out/$name/slacks.txt"
done
