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
    "event_counters_tb|1|"
    "event_counters_tb|2|"
    "profile_table_tb|1|"
    "profile_table_tb|2|"
    "slice_xbar_tb|1|"
    "slice_xbar_tb|2|"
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

# Run the wrap bench on a counter that saturates at 2^32-1, which must fail
mutant=$out/saturate
mkdir -p "$mutant"
sed "s/count <= count + 32'(increment\[k\]);/count <= (33'(count) + 33'(increment[k]) > 33'h0_ffff_ffff) ? '1 : count + 32'(increment[k]);/" \
    rtl/event_counters.sv > "$mutant/event_counters.sv"
if cmp -s rtl/event_counters.sv "$mutant/event_counters.sv"; then
    echo "FAIL negative event_counters_tb: the saturating change no longer applies to rtl/event_counters.sv"
    failed=1
else
    sed "s#^rtl/event_counters.sv\$#$mutant/event_counters.sv#" tests/unit/event_counters_tb.f > "$mutant/event_counters_tb.f"
    log=$mutant/event_counters_tb_1.log
    echo "run event_counters_tb, seed 1, on a saturating counter (must fail)"
    "$sim_hook" "$mutant/event_counters_tb.f" event_counters_tb 1 x "$log" +seed=1
    status=$?

    # Pass only on a failed run that reports a counter stuck at all ones
    if [ $status -ne 0 ] && grep -q "counter [0-5] reads ffffffff, expected" "$log"; then
        echo "PASS negative event_counters_tb: saturating counter caught"
    else
        echo "FAIL negative event_counters_tb: saturating counter not caught (see $log)"
        failed=1
    fi
fi

# Run the profile bench on a table that writes no used mask, which must fail
mutant=$out/no_mask
mkdir -p "$mutant"
sed "s/assign write_data = {64'b0, write_used, engine_wdata};/assign write_data = {96'b0, engine_wdata};/" \
    rtl/profile_table.sv > "$mutant/profile_table.sv"
if cmp -s rtl/profile_table.sv "$mutant/profile_table.sv"; then
    echo "FAIL negative profile_table_tb: the maskless write no longer applies to rtl/profile_table.sv"
    failed=1
else
    sed "s#^rtl/profile_table.sv\$#$mutant/profile_table.sv#" tests/unit/profile_table_tb.f > "$mutant/profile_table_tb.f"
    log=$mutant/profile_table_tb_1.log
    echo "run profile_table_tb, seed 1, on a table without the used mask (must fail)"
    "$sim_hook" "$mutant/profile_table_tb.f" profile_table_tb 1 x "$log" +seed=1
    status=$?

    # Pass only on a failed run that reports a wrong mask at a header read
    if [ $status -ne 0 ] && grep -q "s2_used [0-9a-f]*, expected [0-9a-f]*$" "$log"; then
        echo "PASS negative profile_table_tb: missing used mask caught"
    else
        echo "FAIL negative profile_table_tb: missing used mask not caught (see $log)"
        failed=1
    fi
fi

# Run the crossbar bench with container gates that ignore the mask, which must fail
mutant=$out/no_hold
mkdir -p "$mutant"
sed "s/\.enable      (s2_valid & s2_used\[c\]),/.enable      (s2_valid),/" \
    rtl/slice_xbar.sv > "$mutant/slice_xbar.sv"
if cmp -s rtl/slice_xbar.sv "$mutant/slice_xbar.sv"; then
    echo "FAIL negative slice_xbar_tb: the unmasked gate enable no longer applies to rtl/slice_xbar.sv"
    failed=1
else
    sed "s#^rtl/slice_xbar.sv\$#$mutant/slice_xbar.sv#" tests/unit/slice_xbar_tb.f > "$mutant/slice_xbar_tb.f"
    log=$mutant/slice_xbar_tb_1.log
    echo "run slice_xbar_tb, seed 1, with container gates open on every header (must fail)"
    "$sim_hook" "$mutant/slice_xbar_tb.f" slice_xbar_tb 1 x "$log" +seed=1
    status=$?

    # Pass only on a failed run that reports a held container that changed
    if [ $status -ne 0 ] && grep -q "s3_data container [0-9]* is [0-9a-f]*, expected [0-9a-f]* (held)" "$log"; then
        echo "PASS negative slice_xbar_tb: container loaded past its mask caught"
    else
        echo "FAIL negative slice_xbar_tb: container loaded past its mask not caught (see $log)"
        failed=1
    fi
fi
# Run the crossbar bench with one gate open whenever its container is used, headers or not
# This is sign-off's surviving mutant 7 (s2_valid stuck at 1 in the enable of container 1,
# bands 16 to 23), which no port can see, since a held container is never read.
mutant=$out/valid_stuck
mkdir -p "$mutant"
sed "s/\.enable      (s2_valid & s2_used\[c\]),/.enable      ((s2_valid || (c == 1 \&\& g == 2)) \& s2_used[c]),/" \
    rtl/slice_xbar.sv > "$mutant/slice_xbar.sv"
if cmp -s rtl/slice_xbar.sv "$mutant/slice_xbar.sv"; then
    echo "FAIL negative slice_xbar_tb: the stuck header valid no longer applies to rtl/slice_xbar.sv"
    failed=1
else
    sed "s#^rtl/slice_xbar.sv\$#$mutant/slice_xbar.sv#" tests/unit/slice_xbar_tb.f > "$mutant/slice_xbar_tb.f"
    log=$mutant/slice_xbar_tb_1.log
    echo "run slice_xbar_tb, seed 1, with one container gate open between headers (must fail)"
    "$sim_hook" "$mutant/slice_xbar_tb.f" slice_xbar_tb 1 x "$log" +seed=1
    status=$?

    # Pass only on a failed run that reports container 1 changed while held
    if [ $status -ne 0 ] && grep -q "s3_data container 1 is [0-9a-f]*, expected [0-9a-f]* (held)" "$log"; then
        echo "PASS negative slice_xbar_tb: container 1 loaded between headers caught"
    else
        echo "FAIL negative slice_xbar_tb: container 1 loaded between headers not caught (see $log)"
        failed=1
    fi
fi
exit $failed
