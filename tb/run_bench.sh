#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh  Builds and runs the top-level testbench
# ----------------------------------------------------------------------------
#
# Usage: tb/run_bench.sh SLICES TEST [PLUSARGS...]
#   SLICES  6, 7 or 8 to build the design with that NUM_SLICES, or "default"
#           for the design's own default, as the sign-off bench runs it
#   TEST    a test of the bench (workload, chunks, packing, eviction,
#           backtoback, wrport, mdport, apb, reset, bist, bist_fault, backlog,
#           slots, apb_reset_entry, crossing_reset, crossing_bist,
#           crossing_job, crossing_clear_start, crossing_apb_reset,
#           status_latency, start_reset_sweep, start_after_reset) or "all"
# The build adds the monitors inside the slices (tb/junco_tb_probes.sv) and
# the synchroniser model (tb/junco_tb_sync_skew.sv), both named in tb/bench.f,
# which the sign-off bench leaves out.
# SIM=four-state runs the four-state simulator (tools/sim4.sh) instead of
# Verilator.
# BENCH_DIR sets the build folder (default /var/cache/junco/bench).

set -euo pipefail

if [ $# -lt 2 ]; then
  sed -n '6,20p' "$0"
  exit 2
fi

slices=$1
test=$2
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_DIR:-/var/cache/junco/bench}/$slices
mkdir -p "$build"

# ============================================================================
# Sources
# ============================================================================

python3 - > "$build/files.f" <<'EOF'
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
EOF
ls tb/models/*.sv >> "$build/files.f"
cat tb/bench.f >> "$build/files.f"

defines=()
if [ "$slices" != "default" ]; then
  defines=(-DJUNCO_BENCH_SLICES "-GSLICES=$slices")
fi

if [ "$test" = "all" ]; then
  tests=(workload chunks packing eviction backtoback wrport mdport apb reset bist
         "bist_fault +sram_fault=fakeram_256x64 +sram_fault_writes=10" backlog slots apb_reset_entry crossing_reset
         "crossing_bist +sram_fault=fakeram_256x64" crossing_job crossing_clear_start crossing_apb_reset)
else
  tests=("$test $*")
fi

# ============================================================================
# Four-state simulator
# ============================================================================

if [ "${SIM:-verilator}" = "four-state" ]; then
  for entry in "${tests[@]}"; do
    read -r name rest <<< "$entry"
    echo "== $name $rest"
    SIM_OPTIONS="--timescale 1ns/1ps ${defines[*]}" tools/sim4.sh "$build/files.f" junco_drw_tb "${SEED:-1}" \
      "+test=$name" $rest +period_ns=1.0
  done
  exit 0
fi

# ============================================================================
# Verilator
# ============================================================================

# The split functions let the C++ compile use all four threads
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --timescale 1ns/1ps --top-module junco_drw_tb -j 4 --output-split-cfuncs 1000 --output-groups 4 \
  --Mdir "$build/obj" -o Vjunco_drw_tb \
  "${defines[@]}" -f "$build/files.f" > "$build/build.log" 2>&1 || {
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
}

status=0
for entry in "${tests[@]}"; do
  read -r name rest <<< "$entry"
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/Vjunco_drw_tb" "+test=$name" $rest +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf '%-12s %-30s %6.1f s  %s\n' "$name" "$rest" "$seconds" "${verdict:-no verdict}"
  grep -E "^FIGURE" "$log" | sed 's/^/    /' || true
  if [ "$(tail -1 "$log")" != "BENCH PASS" ] && ! grep -q "^BENCH PASS" "$log"; then
    grep -E "^ERROR" "$log" | head -5 | sed 's/^/    /' || true
    status=1
  fi
done
exit $status
