#!/bin/bash
# Testbench runs in the simulator
set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"
sim_hook=tools/bench_sim.sh
filelist=tb/bench.f

# Name, start state and plusargs of each run; a start state other than x draws
# every register and memory of the design at random, or sets them to ones
runs=(
    "workload|x|+test=workload"
    "swap|x|+test=swap"
    "swap_phase1|x|+test=swap +cfg_phase=1 +seed=2"
    "sideband|x|+test=sideband"
    "axi|x|+test=axi"
    "core_reset|x|+test=core_reset"
    "core_reset_phase1|x|+test=core_reset +cfg_phase=1 +seed=4"
    "cfg_reset|x|+test=cfg_reset"
    "cfg_reset_phase1|x|+test=cfg_reset +cfg_phase=1 +seed=5"
    "min_reset_write|x|+test=min_reset +xfer=write"
    "min_reset_swap|x|+test=min_reset +xfer=swap +cfg_phase=1 +seed=6"
    "restart|x|+test=restart +cfg_phase=1 +seed=7"
    "flush_reset|x|+test=flush_reset"
    "flush_reset_phase1|x|+test=flush_reset +cfg_phase=1 +seed=8"
    "restart_random1|random:1|+test=restart +seed=11"
    "restart_random2|random:2|+test=restart +cfg_phase=1 +seed=12"
    "restart_random3|random:3|+test=restart +seed=13"
    "restart_ones|ones|+test=restart +cfg_phase=1 +seed=14"
    "min_reset_random4|random:4|+test=min_reset +xfer=swap +seed=15"
)

# The file list must name the design's sources
if ! diff <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') tb/rtl.f > /dev/null; then
    echo "FAIL tb/rtl.f differs from the files in design.json"
    exit 1
fi

failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r name start plusargs <<< "$run"
    log=$out/$name.log
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    seed=${seed:-1}
    echo "run $name: $plusargs (start $start)"
    begin=$(date +%s%N)

    # shellcheck disable=SC2086
    "$sim_hook" "$filelist" hv_slicer_tb "$seed" "$start" "$log" $plusargs +period_ns=1
    status=$?
    milliseconds=$((($(date +%s%N) - begin) / 1000000))

    # Pass only on exit 0, BENCH PASS as the last line and no error in the log
    verdict=PASS
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log" 2>/dev/null)" != "BENCH PASS" ]; then
        verdict=FAIL
    elif grep -qE 'BENCH FAIL|^ERROR|[Ee]rror:|[Aa]ssertion' "$log"; then
        verdict=FAIL
    fi
    printf '%s %s (%d.%03d s)\n' "$verdict" "$name" $((milliseconds / 1000)) $((milliseconds % 1000))
    if [ "$verdict" != PASS ]; then
        failed=$((failed + 1))
        grep -E 'ERROR|Error|FAIL' "$log" | head -n 5
    fi
done

# Run flush_reset on a design that keeps the flush's drops across a core reset, which must fail
log=$out/flush_reset_kept.log
echo "run flush_reset_kept: +test=flush_reset +fault=flush_count_kept (must fail)"
"$sim_hook" "$filelist" hv_slicer_tb 1 x "$log" +test=flush_reset +fault=flush_count_kept +period_ns=1
status=$?

# Pass only where each round with the count due after the reset is caught, and nothing else is
late=$(grep -sc "flush count may fall due after it" "$log")
caught=$(grep -scE "^ERROR .*FLUSH_DROP_COUNT reads [1-9][0-9]* after a core reset" "$log")
other=$(grep -sE "^ERROR cycle" "$log" | grep -cvE "FLUSH_DROP_COUNT reads [1-9][0-9]* after a core reset|counter 4 read [1-9][0-9]* between")
late=${late:-0}
caught=${caught:-0}
if [ $status -ne 0 ] && [ "$(tail -n 1 "$log" 2> /dev/null)" != "BENCH PASS" ] && [ "$late" -gt 0 ] \
    && [ "$caught" -eq "$late" ] && [ "$other" -eq 0 ]; then
    echo "PASS flush_reset_kept: the kept count is caught in all $caught rounds"
else
    echo "FAIL flush_reset_kept: $caught of $late rounds caught, $other other errors (see $log)"
    failed=$((failed + 1))
fi

echo "$failed of $((${#runs[@]} + 1)) runs failed"
[ $failed -eq 0 ]
