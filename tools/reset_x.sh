#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
build=${2:-$root/build/reset_x}
shift $(( $# < 2 ? $# : 2 ))
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

cat > "$build/files.f" <<EOF
$netlist
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$root/tests/scan/reset_x_tb.sv
EOF

# Four-state run from X, zero delay: the kit's timing checks are off.
cd "$build"
SECONDS=0
status=0
poppy sim -f files.f --top reset_x_tb --seed 1 -nospecify -DFUNCTIONAL --threads 1 --build-threads 2 \
  --cache "$build/cache" "$@" > run.log 2>&1 || status=$?

grep -E "unknown|released|RESET X|read 0x|no response|beats|rror" run.log | head -40 || true
if [ $status -ne 0 ] || ! grep -q "RESET X PASS" run.log; then
  echo "reset_x: FAIL (exit $status, log $build/run.log)"
  status=1
fi
echo "reset_x: $SECONDS s"
exit $status
