#!/bin/bash
# Scan shift run in Poppy
set -u

# Arguments: file list, top, log, threads

filelist=$1
top=$2
log=$3
threads=$4

# The cell models' specify blocks are left out, so the netlist runs with zero delay but
# for the clock-to-output delay that the generated cell wrappers give each flop.
sim=${SIM:-poppy}
"$sim" sim -f "$filelist" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 \
    --threads "$threads" --build-threads "$threads" > "$log" 2>&1
