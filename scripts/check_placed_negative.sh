#!/bin/bash
# Negative test of the placed design check
# Each damaged copy of the placed design, and a constraint file with a name that matches
# nothing, must make the check fail; the unchanged inputs must pass.
set -u
: "${PNR:?PNR names the place-and-route command}"
placed=$1
sdc=$2
work=$3
mkdir -p "$work"

run_check() {
    local db=$1 constraints=$2 log=$3
    CHECK_DB=$db CHECK_SDC=$constraints $PNR -exit scripts/check_placed.tcl > "$log" 2>&1
    local status=$?
    if grep -q "not found" "$log"; then
        status=1
    fi
    return $status
}

failed=0

# Check the unchanged design passes
if run_check "$placed" "$sdc" "$work/clean.log"; then
    echo "PASS clean design accepted"
else
    echo "FAIL clean design rejected (see $work/clean.log)"
    failed=1
fi

# Check each damaged design fails
for damage in macro_turned macro_outside supply_open; do
    DAMAGE_INPUT=$placed DAMAGE_OUTPUT=$work/$damage.odb DAMAGE_KIND=$damage \
        $PNR -exit scripts/damage_placed.tcl > "$work/$damage.damage.log" 2>&1 || {
        echo "FAIL could not damage the design ($damage)"
        failed=1
        continue
    }
    if run_check "$work/$damage.odb" "$sdc" "$work/$damage.log"; then
        echo "FAIL damaged design accepted: $damage"
        failed=1
    else
        echo "PASS damaged design rejected: $damage"
    fi
done

# Check a constraint that matches nothing fails
{ cat "$sdc"; echo "set_load 10 [get_ports no_such_port]"; } > "$work/unmatched.sdc"
if run_check "$placed" "$work/unmatched.sdc" "$work/unmatched.log"; then
    echo "FAIL unmatched constraint accepted"
    failed=1
else
    echo "PASS unmatched constraint rejected"
fi

# Check a missing port arrival difference fails
grep -v "set_clock_uncertainty -from" "$sdc" > "$work/no_port_difference.sdc"
if run_check "$placed" "$work/no_port_difference.sdc" "$work/no_port_difference.log"; then
    echo "FAIL missing clock port arrival difference accepted"
    failed=1
else
    echo "PASS missing clock port arrival difference rejected"
fi

# Check an unconstrained endpoint fails
grep -v "set_output_delay" "$sdc" > "$work/unconstrained.sdc"
if run_check "$placed" "$work/unconstrained.sdc" "$work/unconstrained.log"; then
    echo "FAIL unconstrained outputs accepted"
    failed=1
else
    echo "PASS unconstrained outputs rejected"
fi

exit $failed
