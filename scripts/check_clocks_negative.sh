#!/bin/bash
# Negative test of the clock tree check

set -u
: "${PNR:?PNR names the place-and-route command}"
routed=$1
work=$2
mkdir -p "$work"
failed=0

# Run the check on one layout and compare with the expected verdict
run_check() {
    local name=$1 db=$2 expected=$3
    local log=$work/$name.log
    echo "Checking $name"
    if CHECK_CLOCKS_DB=$db CHECK_CLOCKS_WORK=$work/$name $PNR -exit scripts/check_clocks.tcl > "$log" 2>&1; then
        if [[ $expected == pass ]]; then
            echo "PASS $name: the check passes"
        else
            echo "FAIL $name: the check passed, see $log"
            failed=1
        fi
    elif [[ $expected != pass ]] && grep -q "^FAIL  .*$expected" "$log"; then
        echo "PASS $name: $(grep -m1 "^FAIL  .*$expected" "$log")"
    else
        echo "FAIL $name: unexpected verdict, see $log"
        failed=1
    fi
}

# The unchanged layout must pass, or the faults below prove nothing
run_check unchanged "$routed" pass

# The register tree made slower, which takes the macros too far ahead, and the cfg_clk
# chain made slower, which takes cfg_clk off its clk partners
for damage in registers_late:"clk macros" cfg_chain_slow:"cfg_clk registers"; do
    kind=${damage%%:*}
    expected=${damage#*:}
    DAMAGE_INPUT=$routed DAMAGE_OUTPUT=$work/$kind.odb DAMAGE_KIND=$kind \
        $PNR -exit scripts/damage_clocks.tcl > "$work/$kind.damage.log" 2>&1 || {
        echo "FAIL could not damage the layout ($kind)"
        failed=1
        continue
    }
    run_check "$kind" "$work/$kind.odb" "$expected"
done

if ((failed)); then
    echo "check_clocks_negative: some cases went wrong"
    exit 1
fi
echo "check_clocks_negative: every fault was caught"
