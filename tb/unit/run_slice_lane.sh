#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_slice_lane.sh  Runs the lane-stage testbench in both simulators
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/junco/unit_stage}/slice_lane
seed=${SEED:-1}

sources=(
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/junco_clock_gate.sv"
  "$root/rtl/slice_input.sv"
  "$root/tb/unit/slice_lane_tb.sv"
)

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL: missing $file" >&2
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build/verilator" "$build/sim4"
printf '%s\n' "${sources[@]}" > "$build/files.f"

# Verilator
verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb \
  -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator/build.log" 2>&1 \
  || { tail -n 30 "$build/verilator/build.log"; echo "FAIL: verilator build"; exit 1; }
"$build/verilator/Vtb" +seed="$seed" > "$build/verilator/run.log" 2>&1 \
  || { tail -n 30 "$build/verilator/run.log"; echo "FAIL: verilator run"; exit 1; }
grep -q "slice_lane_tb PASSED" "$build/verilator/run.log" \
  || { tail -n 30 "$build/verilator/run.log"; echo "FAIL: verilator run did not pass"; exit 1; }
grep "^compared" "$build/verilator/run.log" || true

# Four-state simulation
(cd "$build/sim4" && "$root/tools/sim4.sh" "$build/files.f" tb "$seed" +seed="$seed") \
  > "$build/sim4/run.log" 2>&1 \
  || { tail -n 30 "$build/sim4/run.log"; echo "FAIL: four-state run"; exit 1; }
grep -q "slice_lane_tb PASSED" "$build/sim4/run.log" \
  || { tail -n 30 "$build/sim4/run.log"; echo "FAIL: four-state run did not pass"; exit 1; }
grep "^compared" "$build/sim4/run.log" || true

echo "PASS: slice_lane_tb (seed $seed)"
