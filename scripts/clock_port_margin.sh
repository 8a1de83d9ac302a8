#!/bin/bash
# Clock-port transition margin
set -euo pipefail

# Usage: clock_port_margin.sh LAYOUT_DB SPEF_DIR WORK LOW_PS HIGH_PS
layout_db=$1
spef_dir=$2
work=$3
low=$4
high=$5
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"

# Time every mode and corner at the four ends of the range
failures=0
for mode in func shift; do
    for corner in SS FF; do
        spef=$spef_dir/$corner.spef
        if [ ! -s "$spef" ]; then
            echo "FAIL  no parasitics at $spef"
            exit 1
        fi
        for clk_transition in "$low" "$high"; do
            for cfg_clk_transition in "$low" "$high"; do
                report=$work/${mode}_${corner}_${clk_transition}_${cfg_clk_transition}.rpt
                rm -f "$report"
                echo "timing $mode $corner with clk at $clk_transition ps and cfg_clk at $cfg_clk_transition ps"
                TIME_DB=$layout_db TIME_SPEF=$spef TIME_CORNER=$corner TIME_SDC=constraints/$mode.sdc \
                    TIME_CLK_TRANSITION=$clk_transition TIME_CFG_CLK_TRANSITION=$cfg_clk_transition \
                    TIME_REPORT=$report $PNR -threads 1 -exit scripts/time_layout.tcl > "$report.log" 2>&1 || {
                    echo "FAIL  timing run stopped, see $report.log"
                    exit 1
                }
                line=$(head -n 1 "$report" 2>/dev/null || true)
                if ! [[ $line =~ setup\ (-?[0-9.]+)\ ps\ \ hold\ (-?[0-9.]+)\ ps$ ]]; then
                    echo "FAIL  no slack line in $report"
                    exit 1
                fi
                echo "$mode $line" >> "$summary"
                setup=${BASH_REMATCH[1]}
                hold=${BASH_REMATCH[2]}
                if [[ $setup == -* || $hold == -* ]]; then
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
echo "clock-port transitions $low to $high ps: $(wc -l < "$summary") runs, $failures with a negative slack"
if [ $failures -ne 0 ]; then
    exit 1
fi
