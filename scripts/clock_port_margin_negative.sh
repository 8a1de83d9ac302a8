#!/bin/bash
# Clock-port margin, negative test
set -uo pipefail

# Usage: clock_port_margin_negative.sh LAYOUT_DEF SPEF_DIR PASSING_WORK WORK LOW_PS HIGH_PS
# Moves the cfg_clk port's arrival by 5 ps more than the least hold that the passing run
# left on each crossing direction, late to break clk to cfg_clk and early to break cfg_clk
# to clk, so the range must then fail on that direction's hold, on any layout.
layout_def=$1
spef_dir=$2
passing=$3
work=$4
low=$5
high=$6
here=$(dirname "$0")
mkdir -p "$work"
status=0

# Read the least crossing holds of the passing run
least_hold() {
    local from=$1 to=$2
    awk -v from="$from" -v to="$to" '
        $1 == from && $2 == "->" && $3 == to && $4 == "hold" && $6 == "ps" {
            if (n == 0 || $5 + 0 < least) least = $5 + 0; n++ }
        END { if (n) printf "%.1f\n", least }' "$passing"/*.rpt 2>/dev/null
}
if [ ! -s "$passing/summary.txt" ]; then
    echo "FAIL  no passing run of the margin check in $passing"
    exit 1
fi

for direction in "clk cfg_clk late" "cfg_clk clk early"; do
    read -r from to side <<< "$direction"
    hold=$(least_hold "$from" "$to")
    if [ -z "$hold" ]; then
        echo "FAIL  no $from to $to hold in the passing run's reports"
        status=1
        continue
    fi
    shift_ps=$(awk -v h="$hold" -v side="$side" 'BEGIN { s = h + 5.0; if (side == "early") s = -s; printf "%.1f\n", s }')
    case_dir=$work/$side
    echo "timing $low to $high ps with cfg_clk moved $side by $shift_ps ps ($from to $to hold was $hold ps)"
    if CLOCK_MARGIN_CFG_CLK_SHIFT=$shift_ps "$here/clock_port_margin.sh" "$layout_def" "$spef_dir" \
        "$case_dir" "$low" "$high" > "$case_dir.log" 2>&1; then
        echo "FAIL  the margin check passed with cfg_clk moved $side by $shift_ps ps"
        status=1
        continue
    fi

    # Require a negative hold on the guarded direction
    worst=$(awk -v from="$from" -v to="$to" '
        $1 == from && $2 == "->" && $3 == to && $4 == "hold" && $6 == "ps" {
            if (n == 0 || $5 + 0 < least) least = $5 + 0; n++ }
        END { if (n) printf "%.1f\n", least }' "$case_dir"/*.rpt 2>/dev/null)
    if [ -n "$worst" ] && awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
        echo "pass  the margin check fails with cfg_clk moved $side by $shift_ps ps: $from to $to hold $worst ps"
    else
        echo "FAIL  the margin check failed with cfg_clk moved $side, but $from to $to hold is ${worst:-missing} ps"
        status=1
    fi
done
exit $status
