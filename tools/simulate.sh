#!/bin/bash
set -uo pipefail
mode=$1
top=$2
file_list=$3
log=$4
shift 4

# poppy sim runs in four states unless told otherwise, and both the scan and the reset
# benches rely on every register starting unknown.
options=(sim -f "$file_list" --top "$top" --threads "${SIM_THREADS:-4}")

# Gate-level runs have no delays, so the cell models' specify blocks are left out.
case $mode in
  rtl) ;;
  gates) options+=(-nospecify) ;;
  *) echo "unknown mode $mode" >&2; exit 2 ;;
esac

timeout "${SIM_TIMEOUT:-1800}" poppy "${options[@]}" "$@" > "$log" 2>&1
