#!/bin/bash
# The project's test command: function checks at both levels, the lane flow
# through placement, early sign-off at both levels, and the own checks.
set -u
cd "$(dirname "$0")/.."

out=build/test
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$out/$name.log"
    echo "--- $name FAILED in $((SECONDS - started)) s, log $out/$name.log"
  fi
}

# A run of signoff passes on SIGNOFF PASS, OPEN or PARTIAL and fails otherwise.
signoff_step() {
  signoff run "$@"
}

clock_controller() {
  python3 scripts/cell_models.py "$out/cells.v" &&
  iverilog -g2012 -s pcs_clock_ctrl_tb -o "$out/clock_ctrl.vvp" "$out/cells.v" \
    rtl/common/pcs_clock_ctrl.sv rtl/common/pcs_sync2.sv tb/pcs_clock_ctrl_tb.sv &&
  vvp -n "$out/clock_ctrl.vvp" | tee "$out/clock_ctrl.sim" &&
  tail -n 2 "$out/clock_ctrl.sim" | grep -q "^BENCH PASS"
}

step lock signoff lock
step model python3 -m pytest -q model
step clock_controller clock_controller
step capture_check env CAPTURE_BUILD="$out/capture" bash scripts/capture_check.sh
step port_check env PORT_BUILD="$out/port" bash scripts/port_check.sh
step lane_function signoff_step signoff/pcs_lane.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_lane"
step top_function signoff_step signoff/pcs_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
step xcheck sh scripts/xcheck.sh
step lane_flow make ci-flow
step scan_hops env LEVEL=pcs_lane BUILD_DIR=build/pcs_lane CHECK_DB=build/pcs_lane/4_place.odb openroad -exit -no_init -threads 4 scripts/scan_hops.tcl
step lane_early signoff_step signoff/pcs_lane.toml --early build/pcs_lane/4_place.odb
step scan_shift python3 scripts/scan_shift.py --level pcs_lane
step top_synthesis make synth-pcs_top
step top_early signoff_step signoff/pcs_top.toml --early build/pcs_top/1_synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
