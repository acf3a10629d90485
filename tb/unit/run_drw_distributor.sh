#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_drw_distributor.sh  Runs the distributor testbench in both simulators
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/junco/unit_west}/drw_distributor
seed=${SEED:-1}
mkdir -p "$build"

sources=(
  "$root/rtl/junco_clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/drw_lz_port.sv"
  "$root/rtl/drw_tile_mapper.sv"
  "$root/rtl/drw_lane_stage.sv"
  "$root/rtl/drw_distributor.sv"
  "$root/rtl/drw_job_control.sv"
  "$root/tb/unit/drw_distributor_tb.sv"
)
printf '%s\n' "${sources[@]}" > "$build/files.f"

status=0
for slices in 6 7 8; do
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module drw_distributor_tb -GNUM_SLICES=$slices \
    --Mdir "$build/verilator_$slices" -o sim "${sources[@]}" > "$build/verilator_$slices.build.log" 2>&1
  if "$build/verilator_$slices/sim" +verilator+seed+$seed > "$build/verilator_$slices.log" 2>&1 \
      && grep -q "^PASS" "$build/verilator_$slices.log"; then
    echo "verilator N=$slices: $(grep '^PASS' "$build/verilator_$slices.log")"
  else
    echo "verilator N=$slices: FAIL (see $build/verilator_$slices.log)"
    status=1
  fi

  if "$root/tools/sim4.sh" "$build/files.f" drw_distributor_tb $seed NUM_SLICES=$slices > "$build/sim4_$slices.log" 2>&1 \
      && grep -q "^PASS" "$build/sim4_$slices.log"; then
    echo "sim4      N=$slices: $(grep '^PASS' "$build/sim4_$slices.log")"
  else
    echo "sim4      N=$slices: FAIL (see $build/sim4_$slices.log)"
    status=1
  fi
done
exit $status
