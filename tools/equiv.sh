#!/usr/bin/env bash
# ============================================================================
# equiv.sh    Reference, netlist copy and job, then eqcheck
# ============================================================================

set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
folder=$(cd "$1" && pwd -P)
cd "$folder"
rm -rf in job.yaml report.json eqcheck.log eqcheck.out ref.log findings.txt
mkdir in

netlist=$(ls -t $EQUIV_NETLISTS 2>/dev/null | head -n 1 || true)
if [ -z "$netlist" ]; then
    echo "equiv: the flow has written no netlist yet; run make place, route or final"
    exit 1
fi
echo "equiv: $netlist against ${EQUIV_GOLDEN:-the RTL}"

# Reference from the RTL, with the scan outputs taken off
lib_options=()
lib_list=""
for lib in $EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
    lib_list="$lib_list${lib_list:+, }'$lib'"
done
parameter_options=()
set -- $EQUIV_PARAMETERS
while [ $# -ge 2 ]; do
    parameter_options+=(-G "$1=$2")
    shift 2
done
"$GATESYN" ref --top "$EQUIV_TOP" "${lib_options[@]}" "${parameter_options[@]}" \
    --ignore-assertions --remove-port scan_out --threads "$EQUIV_THREADS" \
    --findings findings.txt -o in/ref.v $EQUIV_SOURCES > ref.log 2>&1 || { cat ref.log; exit 1; }

# Netlist copy without the same outputs
"$PYTHON" "$tools/equiv_netlist.py" "$netlist" in/net.v --top "$EQUIV_TOP" --port scan_out

# A golden netlist, where one is given, stands in for the reference; the
# reference run above still writes the macros' boxes.
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    "$PYTHON" "$tools/equiv_netlist.py" "$EQUIV_GOLDEN" in/ref.v --top "$EQUIV_TOP" --port scan_out
fi

# Synthesis stages, where the flow kept them, guide the search
hints=""
if [ -z "${EQUIV_GOLDEN:-}" ] && [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" in/stages
    hints="'in/stages'"
fi

sed -e "s#LIBERTY_FILES#$lib_list#" -e "s#HINTS#$hints#" -e "s#THREADS#$EQUIV_THREADS#" \
    "$tools/equiv.yaml" > job.yaml

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.
status=0
"$EQCHECK" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out | tail -n 1 || true
if [ "$status" -ne 0 ]; then
    tail -n 30 eqcheck.out
    echo "equiv: eqcheck exited with $status, see $folder"
    exit 1
fi
