#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_drw_distributor_equiv.sh  Compares the distributor with its reference
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/junco/h_equiv}/drw_distributor_equiv
seeds=${SEEDS:-1 2 3}
cycles=${CYCLES:-30000}
unit=${UNIT:-$root/rtl/drw_distributor.sv}
reference=$root/tb/ref/drw_distributor_ref.sv
bad=${BAD:-0}
mkdir -p "$build"

# Reference against its commit
reference_commit=f391f83
if ! git -C "$root" show "$reference_commit:rtl/drw_distributor.sv" > "$build/reference_source.sv"; then
  echo "FAIL: commit $reference_commit of the distributor cannot be read"
  exit 1
fi
if ! diff -q <(tail -n +7 "$reference") \
    <(sed '1,3d; s/^module drw_distributor #/module drw_distributor_ref #/' "$build/reference_source.sv") > /dev/null; then
  echo "FAIL: $reference differs from the distributor of commit $reference_commit"
  exit 1
fi

# BAD=1 compares against a copy of the reference whose mirror matches a
# piece by its tile alone, and passes only if every run stops on a mismatch.
# The internal check of the terms is changed with it, so that the comparison
# is what catches the copy.
if [[ $bad == 1 ]]; then
  sed -e 's/ && (open_row\[lane\]\[s\] == [a-z_01]*\[lane\])//' \
      -e 's/ && (head_row1\{0,1\}\[lane\] == ahead_row1\{0,1\}\[lane\])//' \
      "$reference" > "$build/drw_distributor_bad.sv"
  if cmp -s "$reference" "$build/drw_distributor_bad.sv"; then
    echo "FAIL: the bad copy of the reference is unchanged"
    exit 1
  fi
  reference=$build/drw_distributor_bad.sv
fi

sources=(
  "$root/rtl/junco_clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/drw_lz_port.sv"
  "$root/rtl/drw_tile_mapper.sv"
  "$root/rtl/drw_lane_stage.sv"
  "$root/rtl/drw_job_control.sv"
  "$unit"
  "$reference"
  "$root/tb/unit/drw_distributor_equiv_tb.sv"
)
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" > "$build/files.f"

# A run passes on PASS, or in the bad case on a mismatch
judge() {
  local name=$1 log=$2 result=$3
  if [[ $bad == 1 ]]; then
    if [[ $result != 0 ]] && grep -q "^MISMATCH" "$log"; then
      echo "$name: caught, $(grep -m 1 '^MISMATCH' "$log")"
    else
      echo "$name: NOT CAUGHT (see $log)"
      status=1
    fi
  elif [[ $result == 0 ]] && grep -q "^PASS" "$log"; then
    echo "$name: $(grep '^PASS' "$log")"
    echo "$name: $(grep '^cases' "$log")"
  else
    echo "$name: FAIL (see $log)"
    grep -m 3 "^MISMATCH\|^ERROR\|Assertion\|FAIL" "$log" || true
    status=1
  fi
}

status=0
for slices in 6 7 8; do
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module drw_distributor_equiv_tb -GNUM_SLICES=$slices \
      --Mdir "$build/verilator_$slices" -o sim "${sources[@]}" > "$build/verilator_$slices.build.log" 2>&1; then
    echo "verilator N=$slices: FAIL to build (see $build/verilator_$slices.build.log)"
    status=1
    continue
  fi

  for seed in $seeds; do
    log=$build/verilator_${slices}_$seed.log
    result=0
    "$build/verilator_$slices/sim" +verilator+seed+$seed +cycles=$cycles > "$log" 2>&1 || result=$?
    judge "verilator N=$slices seed $seed" "$log" $result

    log=$build/sim4_${slices}_$seed.log
    result=0
    mkdir -p "$build/sim4_$slices"
    (cd "$build/sim4_$slices" && "$root/tools/sim4.sh" "$build/files.f" drw_distributor_equiv_tb $seed \
      NUM_SLICES=$slices +cycles=$cycles) > "$log" 2>&1 || result=$?
    judge "sim4      N=$slices seed $seed" "$log" $result
  done
done
exit $status
