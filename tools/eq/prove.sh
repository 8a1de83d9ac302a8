#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

usage="usage: prove.sh --work DIR --top TOP --netlist FILE --libs 'LIBERTY...' [--stages DIR] [--stitched] RTL..."
stages=""
stitched=0
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --libs) libs=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --stitched) stitched=1; shift ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [[ -z ${work:-} || -z ${top:-} || -z ${netlist:-} || -z ${libs:-} || $# -eq 0 ]]; then
    echo "$usage" >&2
    exit 2
fi
synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-3600}
here=$(cd "$(dirname "$0")" && pwd)

# Work in a real folder with the inputs one level below, as the checker requires
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
echo "prove: $netlist against the RTL in $work"

# Write the reference from the RTL
lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$lib")
done
remove=()
if [[ $stitched -eq 1 ]]; then
    remove=(--remove-port scan_out)
fi
"$synth" ref --top "$top" "${lib_flags[@]}" "${remove[@]}" --threads "$threads" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; echo "prove: FAIL, no reference written"; exit 1; }

# Let an x of the reference match any value only where the RTL leaves values open
golden_x=free
open_kinds=$(awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/ {print $1}' "$work/in/reference.findings" | sort -u | tr '\n' ' ')
if [[ -n $open_kinds ]]; then
    golden_x=dont_care
    echo "prove: the RTL leaves values open ($open_kinds), so x of the reference matches any value"
fi

# Copy the netlist, without scan_out once the chains are stitched
if [[ $stitched -eq 1 ]]; then
    python3 "$here/drop_scan_out.py" "$top" "$netlist" "$work/in/netlist.v"
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Copy the synthesis stages as hints
hints=""
if [[ -n $stages ]]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

# Fill in the job
liberty=$(printf "'%s', " $libs)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET_S@|$budget|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# Run the check; only exit 0 is a proof
cd "$work"
start=$(date +%s)
status=0
timeout $((budget + 300)) "$eqcheck" --config job.yaml > run.log 2>&1 || status=$?
echo "prove: $(grep -h 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict: //' || true)"
echo "prove: eqcheck exit $status after $(( $(date +%s) - start )) s"
if [[ $status -ne 0 ]]; then
    echo "prove: FAIL"
    exit 1
fi
echo "prove: PASS"
