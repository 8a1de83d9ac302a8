#!/bin/bash
# Unit benches in the simulator
set -u
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
sim_hook=tools/bench_sim.sh
# Bench, seed and plusargs of each run
runs=(
    "sideband_bank_tb|1|"
    "sideband_bank_tb|2|"
    "sideband_bank_tb|3|"
    "cfg_engine_tb|1|+phase=0"
    "cfg_engine_tb|2|+phase=1"
)

failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r bench seed plusargs <<< "$run"
    log=$out/${bench}_$seed.log
    echo "run $bench, seed $seed $plusargs"
    # shellcheck disable=SC2086
    "$sim_hook" "tests/unit/$bench.f" "$bench" "$seed" x "$log" "+seed=$seed" $plusargs
    status=$?

    # Pass only on exit 0 and a last line that reports a pass
    if [ $status -eq 0 ] && tail -n 1 "$log" | grep -qE "(^|: )PASS$"; then
        echo "PASS $bench seed $seed"
    else
        echo "FAIL $bench seed $seed (see $log)"
        failed=1
    fi
done
exit $failed
