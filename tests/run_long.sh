#!/bin/bash
# Long testbench run in the simulator
set -u
cd "$(dirname "$0")/.."

# An optional argument names another file list, such as a scratch copy of the design
filelist=${1:-tb/bench.f}
out=build/long
mkdir -p "$out"
sim_hook=tools/bench_sim.sh
log=$out/pair_count.log
rm -f "$log"

# The design starts with every memory and register at one, a legal power-up state, so the
# deferral words that are never written hold both containers of every pair
plusargs=(+test=pair_count +period_ns=1)
echo "run pair_count from $filelist: ${plusargs[*]} (start ones)"
begin=$(date +%s%N)
"$sim_hook" "$filelist" hv_slicer_tb 1 ones "$log" "${plusargs[@]}" &
sim=$!

# Show the progress lines while the run goes on
while [ ! -e "$log" ] && kill -0 $sim 2> /dev/null; do sleep 0.2; done
if [ -e "$log" ]; then
    tail -n +1 -f --pid=$sim "$log" | grep --line-buffered -E '^(pair_count|ERROR)'
fi
wait $sim
status=$?
milliseconds=$((($(date +%s%N) - begin) / 1000000))

# Pass only on exit 0, BENCH PASS as the last line and no error in the log
verdict=PASS
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log" 2> /dev/null)" != "BENCH PASS" ]; then
    verdict=FAIL
elif grep -qE 'BENCH FAIL|^ERROR|[Ee]rror:|[Aa]ssertion' "$log"; then
    verdict=FAIL
fi
cycles=$(sed -n 's/^pair_count: \([0-9]*\) cycles simulated$/\1/p' "$log")
if [ -z "$cycles" ]; then
    verdict=FAIL
    cycles=unknown
fi
printf '%s pair_count: %s cycles in %d.%03d s (log %s)\n' "$verdict" "$cycles" \
    $((milliseconds / 1000)) $((milliseconds % 1000)) "$log"
[ "$verdict" = PASS ]
