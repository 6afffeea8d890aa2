#!/bin/bash
# Builds a bench once as an executable, for benches that run many times with different
# plusargs. poppy verilate takes Verilator's options, the ones the sign-off command builds
# the same bench with, so the bench behaves alike in both.
#   tools/build_bench.sh TOP FILE_LIST OBJ_DIR LOG
set -uo pipefail
top=$1
file_list=$2
obj=$3
log=$4

options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
         -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
         --top-module "$top" -o bench --x-initial unique --x-assign unique --Mdir "$obj" -f "$file_list")

{
  timeout "${SIM_TIMEOUT:-1800}" poppy verilate "${options[@]}" || exit 1
  timeout "${SIM_TIMEOUT:-1800}" make -s -C "$obj" -f Vbench.mk -j "${SIM_THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 || exit 1
  test -x "$obj/bench" || { echo "no bench executable in $obj"; exit 1; }
} > "$log" 2>&1
