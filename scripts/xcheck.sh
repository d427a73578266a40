#!/bin/sh
# Four-state reset check of the top in Icarus, with no, some and all lanes unplugged.
set -eu

out=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$out"
for tool in iverilog vvp yosys python3; do
  command -v $tool >/dev/null || { echo "xcheck: $tool not found"; echo "XCHECK FAIL"; exit 1; }
done

# Icarus reads only part of SystemVerilog, so Yosys elaborates the RTL to plain
# Verilog first, keeping the hierarchy and turning every if into a mux, which
# propagates an unknown select instead of taking the else branch.
python3 scripts/cell_models.py "$out/cells.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/pcs_top.json'))['files']))")
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cat > "$out/elaborate.ys" <<SCRIPT
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_verilog -lib rtl/macros/fakeregfile_32x46.v rtl/macros/fakeregfile_128x64.v
read_slang --top pcs_top --ignore-assertions $(ls $files | tr '\n' ' ')
hierarchy -top pcs_top
proc
opt_clean
write_verilog -noattr $out/pcs_top_rtl.v
SCRIPT
yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys"
iverilog -g2012 -s pcs_top_xcheck_tb -o "$out/xcheck.vvp" \
  "$out/cells.v" rtl/macros/*.v "$out/pcs_top_rtl.v" tests/xcheck/pcs_top_xcheck_tb.sv 2> "$out/iverilog.log" ||
  { cat "$out/iverilog.log"; echo "XCHECK FAIL"; exit 1; }

status=0
for lanes in 00 0f ff; do
  vvp -n "$out/xcheck.vvp" +lanes_idle=$lanes > "$out/lanes_$lanes.log" 2>&1 || true
  grep "^xcheck" "$out/lanes_$lanes.log" || true
  tail -n 2 "$out/lanes_$lanes.log" | grep -qx "XCHECK PASS" || status=1
done
if [ $status = 0 ]; then echo "XCHECK PASS"; else echo "XCHECK FAIL"; fi
exit $status
