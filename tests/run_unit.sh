#!/bin/bash
# Unit benches in the simulator
set -u
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
sim_hook=tools/bench_sim.sh
benches=(sideband_bank_tb)
seeds=(1 2 3)

failed=0
for bench in "${benches[@]}"; do
    for seed in "${seeds[@]}"; do
        log=$out/${bench}_$seed.log
        echo "run $bench, seed $seed"
        "$sim_hook" "tests/unit/$bench.f" "$bench" "$seed" x "$log" "+seed=$seed"
        status=$?

        # Pass only on exit 0 and a last line that reports a pass
        if [ $status -eq 0 ] && tail -n 1 "$log" | grep -q ": PASS$"; then
            echo "PASS $bench seed $seed"
        else
            echo "FAIL $bench seed $seed (see $log)"
            failed=1
        fi
    done
done
exit $failed
