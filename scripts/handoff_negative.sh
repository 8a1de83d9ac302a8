#!/bin/bash
# Negative tests of the hand-off checks
# Usage: scripts/handoff_negative.sh HANDOFF_DIR WORK TOLERANCE_PS SIGNOFF_REPORT
set -uo pipefail

handoff=$1
work=$2
tolerance=$3
report=$4
PYTHON=${PYTHON:-python3}
STA=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

failures=0
expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed on a bad input (log $work/$name.log)"
        failures=$((failures + 1))
    else
        echo "pass  $name: the check failed as it must"
        tail -n 2 "$work/$name.log" | sed 's/^/      /'
    fi
}
expect_text() {
    local name=$1 text=$2
    if grep -q -- "$text" "$work/$name.log"; then
        echo "pass  $name: the log says '$text'"
    else
        echo "FAIL  $name: the log does not say '$text'"
        failures=$((failures + 1))
    fi
}

arrivals=("$handoff"/arrivals/func_SS.txt "$handoff"/arrivals/func_TT.txt "$handoff"/arrivals/func_FF.txt)

# Constraints that source another file cannot stand alone
sed '/^# Clock uncertainty$/i source constraints/extra.tcl' constraints/func.sdc > "$work/sources_file.sdc"
expect_failure sources_file $PYTHON scripts/handoff_constraints.py --sdc "$work/sources_file.sdc" --mode func \
    --arrivals "${arrivals[@]}" --out "$work/sources_file_out.sdc"
expect_text sources_file "cannot stand alone"

# A budget that counts from a clock the arrivals do not hold
sed 's/{\*}\$clk_arrival -max 450/{*}$virtual_arrival -max 450/' constraints/func.sdc > "$work/unknown_clock.sdc"
expect_failure unknown_clock $PYTHON scripts/handoff_constraints.py --sdc "$work/unknown_clock.sdc" --mode func \
    --arrivals "${arrivals[@]}" --out "$work/unknown_clock_out.sdc"
expect_text unknown_clock "no clock of the block"

# Arrivals of one corner missing
expect_failure missing_corner $PYTHON scripts/handoff_constraints.py --sdc constraints/func.sdc --mode func \
    --arrivals "${arrivals[0]}" "${arrivals[2]}" --out "$work/missing_corner_out.sdc"
expect_text missing_corner "no mean arrival"

# The stand-alone constraints stop without a corner, or with an unknown one, before any command
for mode in func shift; do
    echo "source $handoff/hv_slicer_$mode.sdc" > "$work/read_$mode.tcl"
    expect_failure "no_corner_$mode" tclsh "$work/read_$mode.tcl"
    expect_text "no_corner_$mode" "set hv_slicer_corner to one of SS TT FF"
    { echo "set hv_slicer_corner WC"; cat "$work/read_$mode.tcl"; } > "$work/unknown_corner_$mode.tcl"
    expect_failure "unknown_corner_$mode" tclsh "$work/unknown_corner_$mode.tcl"
    expect_text "unknown_corner_$mode" "set hv_slicer_corner to one of SS TT FF"
    # With a known corner the file gets past the guard, to the first timing command
    { echo "set hv_slicer_corner FF"; cat "$work/read_$mode.tcl"; } > "$work/known_corner_$mode.tcl"
    expect_failure "known_corner_$mode" tclsh "$work/known_corner_$mode.tcl"
    expect_text "known_corner_$mode" 'invalid command name "get_ports"'
done

# A model whose output arcs lost their clock edge, and a model cut short
sed 's/timing_type : rising_edge;//' "$handoff/hv_slicer_SS.lib" > "$work/no_clock_edge.lib"
expect_failure no_clock_edge env CHECK_MODEL="$work/no_clock_edge.lib" CHECK_WORK="$work/no_clock_edge" \
    $STA -no_init -exit scripts/check_liberty_model.tcl
expect_text no_clock_edge "FAIL  0 'Reg Clk to Q' arcs from clk to flit_data"
head -c 3000000 "$handoff/hv_slicer_SS.lib" > "$work/cut_short.lib"
expect_failure cut_short env CHECK_MODEL="$work/cut_short.lib" CHECK_WORK="$work/cut_short" \
    $STA -no_init -exit scripts/check_liberty_model.tcl
expect_text cut_short "FAIL  the model loads"

# A stand-alone output setup slack 5 ps off that with constraints/
mkdir -p "$work/timing"
cp "$handoff"/timing/*_constraints.txt "$handoff"/timing/*_handoff.txt "$work/timing/"
awk '{ $13 = sprintf("%.3f", $13 - 5) } 1' "$handoff/timing/func_FF_handoff.txt" > "$work/timing/func_FF_handoff.txt"
expect_failure slack_moved $PYTHON scripts/compare_slacks.py --results "$work"/timing/*.txt --signoff-report "$report" \
    --tolerance-ps "$tolerance"
expect_text slack_moved "FAIL"

# A result that cannot be read
echo "func SS handoff setup none" > "$work/timing/func_SS_handoff.txt"
expect_failure unread_result $PYTHON scripts/compare_slacks.py --results "$work"/timing/*.txt --signoff-report "$report" \
    --tolerance-ps "$tolerance"
expect_text unread_result "cannot read"

if [ $failures -ne 0 ]; then
    echo "handoff_negative: $failures negative tests did not fail as they must"
    exit 1
fi
echo "handoff_negative: every check failed on its bad input"
