#!/bin/bash
# Negative test of the bus plan

set -u
: "${PNR:?PNR names the place-and-route command}"
routed=$1
work=$2
mkdir -p "$work"
failed=0

# Run the bus plan on one input and expect it to stop with the given message
expect_failure() {
    local name=$1 db=$2 expected=$3
    local log=$work/$name.log
    local doc=$work/$name.rst
    rm -f "$doc"
    echo "Running the bus plan on $name"
    if BUS_PLAN_DB=$db BUS_PLAN_DOC=$doc BUS_PLAN_WORK=$work/$name $PNR -exit scripts/bus_plan.tcl > "$log" 2>&1; then
        echo "FAIL $name: the bus plan passed, see $log"
        failed=1
    elif [[ -e $doc ]]; then
        echo "FAIL $name: the bus plan failed but wrote $doc"
        failed=1
    elif grep -q "^BUS PLAN FAIL: .*$expected" "$log"; then
        echo "PASS $name: $(grep -m1 "^BUS PLAN FAIL: " "$log")"
    else
        echo "FAIL $name: the bus plan failed for another reason, see $log"
        failed=1
    fi
}

# Layout without the profile macros, so no read select is left
DAMAGE_INPUT=$routed DAMAGE_OUTPUT=$work/no_profile.odb $PNR -exit scripts/damage_bus_plan.tcl \
    > "$work/no_profile.damage.log" 2>&1 || {
    echo "FAIL could not remove the profile macros, see $work/no_profile.damage.log"
    exit 1
}
expect_failure no_profile "$work/no_profile.odb" "no cell selects between the read data of two macros"

# Trace limit below the widest wire of the layout
BUS_PLAN_TRACE_LIMIT=1000 expect_failure trace_limit "$routed" "passes more than 1000 cells"

if ((failed)); then
    echo "bus_plan_negative: some cases went wrong"
    exit 1
fi
echo "bus_plan_negative: every fault was caught"
