#!/usr/bin/env bash
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout python3; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "found $tool at $(command -v "$tool")"
  else
    echo "missing $tool"
    status=1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "missing the IHP SG13G2 kit under PDK_ROOT"
  status=1
fi
exit $status
