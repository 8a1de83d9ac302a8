#!/bin/bash
# Container usage on the workload
set -u
cd "$(dirname "$0")/.."

out=build/usage
mkdir -p "$out"
sim_hook=tools/bench_sim.sh
failed=0

# Find the measured window
echo "run workload for its measured window"
"$sim_hook" tests/usage/usage.f usage_tb 1 x "$out/window.log" +test=workload
from=$(sed -n 's/^FIGURE workload_from_ns \(.*\)$/\1/p' "$out/window.log")
to=$(sed -n 's/^FIGURE workload_to_ns \(.*\)$/\1/p' "$out/window.log")
if [ -z "$from" ] || [ -z "$to" ] || ! grep -q "^BENCH PASS" "$out/window.log"; then
    echo "FAIL no measured window in $out/window.log"
    exit 1
fi

# Count the used containers in the window
echo "run workload, counting from $from to $to ns"
"$sim_hook" tests/usage/usage.f usage_tb 1 x "$out/usage.log" +test=workload +from_ns="$from" +to_ns="$to"
status=$?
line=$(grep "^USAGE " "$out/usage.log")
if [ $status -eq 0 ] && [ -n "$line" ] && grep -q "^BENCH PASS" "$out/usage.log"; then
    echo "$line" | tee "$out/usage.txt"
else
    echo "FAIL no usage figures (see $out/usage.log)"
    failed=1
fi

# Count in a window after the workload, which must fail
echo "run workload, counting after its end (must fail)"
"$sim_hook" tests/usage/usage.f usage_tb 1 x "$out/negative.log" +test=workload +from_ns=1.0e9
status=$?
if [ $status -ne 0 ] && grep -q "no header vector between" "$out/negative.log"; then
    echo "PASS negative usage: an empty window is refused"
else
    echo "FAIL negative usage: an empty window gave figures (see $out/negative.log)"
    failed=1
fi
exit $failed
