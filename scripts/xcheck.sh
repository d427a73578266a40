#!/bin/sh
# Four-state reset check of the top in Icarus, with some and with all lanes unplugged.
set -eu

out=build/xcheck
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "xcheck: iverilog not found"; exit 1; }

python3 scripts/cell_models.py "$out/cells.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/pcs_top.json'))['files']))")
iverilog -g2012 -s pcs_top_xcheck_tb -o "$out/xcheck.vvp" \
  "$out/cells.v" rtl/macros/*.v $files tests/xcheck/pcs_top_xcheck_tb.sv

status=0
for lanes in 00 0f ff; do
  vvp -n "$out/xcheck.vvp" +lanes_idle=$lanes > "$out/lanes_$lanes.log" 2>&1 || true
  cat "$out/lanes_$lanes.log"
  tail -n 1 "$out/lanes_$lanes.log" | grep -qx "XCHECK PASS" || status=1
done
exit $status
