#!/bin/bash
# Testbench run in Poppy
set -u

# Arguments: file list, top, seed, start state (x, random:N or ones), log, plusargs

filelist=$1
top=$2
seed=$3
start=$4
log=$5
shift 5

sim=${SIM:-poppy}
options=(-f "$filelist" --timescale 1ns/1ps --top "$top" --seed "$seed")

# Start state of the design
case "$start" in
    x) ;;
    random:*) options+=("--two-state=$start" --two-state-module hv_slicer) ;;
    ones) options+=(--two-state=1 --two-state-module hv_slicer) ;;
    *) echo "bench_sim: unknown start state $start" >&2; exit 2 ;;
esac

"$sim" sim "${options[@]}" "$@" > "$log" 2>&1
