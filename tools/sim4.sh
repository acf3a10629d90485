#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim4.sh  Four-state simulation of a testbench with Poppy
# ----------------------------------------------------------------------------
# Usage: tools/sim4.sh FILELIST TOP SEED [NAME=VALUE ...] [+PLUSARG ...]
# NAME=VALUE sets a parameter of TOP; SIM_THREADS sets the thread count, and
# SIM_OPTIONS adds options of the simulator (such as defines or a timescale)
# and SIM_INIT the start value of every register.
set -euo pipefail

files=$1
top=$2
seed=$3
shift 3

params=()
plusargs=()
for arg in "$@"; do
  case $arg in
    +*)  plusargs+=("$arg") ;;
    *=*) params+=(-G "$arg") ;;
    *)   echo "sim4.sh: unexpected argument '$arg'" >&2; exit 2 ;;
  esac
done

threads=${SIM_THREADS:-2}
read -r -a options <<< "${SIM_OPTIONS:-}"
# SIM_INIT starts every register from a value (random:SEED, or 0 or 1)
if [ -n "${SIM_INIT:-}" ]; then
  options+=(-initreg "$SIM_INIT")
fi
exec poppy sim -f "$files" --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "${options[@]}" "${params[@]}" "${plusargs[@]}"
