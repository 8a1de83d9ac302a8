#!/bin/bash
# Clock-port transition margin
set -uo pipefail

# Usage: clock_port_margin.sh LAYOUT_DEF SPEF_DIR WORK LOW_PS HIGH_PS
# CLOCK_MARGIN_CFG_CLK_SHIFT (ps) moves the cfg_clk port's arrival, for the negative test.
# CLOCK_MARGIN_REPORT_ONLY=1 reports the slacks of a range without judging their sign.
layout_def=$1
spef_dir=$2
work=$3
low=$4
high=$5
rm -rf "$work"
mkdir -p "$work"
pairs="{$low $low} {$low $high} {$high $low} {$high $high}"

# Time every mode and corner, one session each, side by side
sessions=()
for mode in func shift; do
    for corner in SS FF; do
        spef=$spef_dir/$corner.spef
        if [ ! -s "$spef" ]; then
            echo "FAIL  no parasitics at $spef"
            exit 1
        fi
        echo "timing $mode at $corner with clock-port transitions of $low and $high ps"
        TIME_DEF=$layout_def TIME_SPEF=$spef TIME_CORNER=$corner TIME_SDC=constraints/$mode.sdc \
            TIME_TRANSITIONS="$pairs" TIME_REPORTS=$work TIME_CFG_CLK_SHIFT=${CLOCK_MARGIN_CFG_CLK_SHIFT:-0} \
            $OPENROAD -no_init -threads 1 -exit scripts/time_layout.tcl > "$work/${mode}_$corner.log" 2>&1 &
        sessions+=("$!:$mode $corner")
    done
done
for session in "${sessions[@]}"; do
    if ! wait "${session%%:*}"; then
        echo "FAIL  timing of ${session#*:} stopped, see $work"
        exit 1
    fi
done

# Judge the sixteen runs
failures=0
summary=$work/summary.txt
: > "$summary"
for mode in func shift; do
    for corner in SS FF; do
        for clk_transition in "$low" "$high"; do
            for cfg_clk_transition in "$low" "$high"; do
                report=$work/${mode}_${corner}_${clk_transition}_${cfg_clk_transition}.rpt
                line=$(head -n 1 "$report" 2>/dev/null || true)
                if ! [[ $line =~ setup\ (-?[0-9.]+)\ ps\ \ hold\ (-?[0-9.]+)\ ps$ ]]; then
                    echo "FAIL  no slack line in $report"
                    exit 1
                fi
                echo "$mode $line" >> "$summary"
                if [ "${CLOCK_MARGIN_REPORT_ONLY:-0}" = 1 ]; then
                    echo "slack $mode $line"
                elif [[ ${BASH_REMATCH[1]} == -* || ${BASH_REMATCH[2]} == -* ]]; then
                    echo "FAIL  $mode $line"
                    failures=$((failures + 1))
                else
                    echo "pass  $mode $line"
                fi
            done
        done
    done
done

# Report the worst of the range
awk '{ for (i = 1; i < NF; i++) { if ($i == "setup") s = $(i + 1); if ($i == "hold") h = $(i + 1) }
       if (NR == 1 || s < worst_setup) { worst_setup = s; setup_case = $0 }
       if (NR == 1 || h < worst_hold) { worst_hold = h; hold_case = $0 } }
     END { print "worst setup " worst_setup " ps: " setup_case; print "worst hold " worst_hold " ps: " hold_case }' "$summary"
if [ "${CLOCK_MARGIN_REPORT_ONLY:-0}" = 1 ]; then
    echo "clock-port transitions $low to $high ps: $(wc -l < "$summary") runs, reported only"
    exit 0
fi
echo "clock-port transitions $low to $high ps: $(wc -l < "$summary") runs, $failures with a negative slack"
if [ $failures -ne 0 ]; then
    exit 1
fi
