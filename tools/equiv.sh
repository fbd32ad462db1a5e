#!/usr/bin/env bash
# ============================================================================
# equiv.sh    Reference, netlist copies and jobs, then eqcheck
# ============================================================================

set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
folder=$(cd "$1" && pwd -P)
cd "$folder"
rm -rf in eqcheck.work.* ref.log findings.txt verdict.txt \
    synthesis.yaml synthesis.json synthesis.log synthesis.out \
    layout.yaml layout.json layout.log layout.out

# One-word verdict, read by CI. It holds ERROR until a step below writes
# the outcome, so that a crash or a kill leaves ERROR.
echo ERROR > verdict.txt
verdict() {
    echo "$1" > verdict.txt
    echo "equiv: verdict $1"
}
mkdir in

netlist=$(ls -t $EQUIV_NETLISTS 2>/dev/null | head -n 1 || true)
if [ -z "$netlist" ]; then
    echo "equiv: the flow has written no netlist yet; run make place, route or final"
    verdict NO-NETLIST
    exit 1
fi

# ============================================================================
# Reference and netlist copies
# ============================================================================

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
    --findings findings.txt -o in/ref.v $EQUIV_SOURCES > ref.log 2>&1 || {
    cat ref.log
    verdict REFERENCE-FAILED
    exit 1
}

# Netlist copies without the same outputs
copy() {
    "$PYTHON" "$tools/equiv_netlist.py" "$1" "in/$2.v" --top "$EQUIV_TOP" --port scan_out
}
copy "$netlist" net

# ============================================================================
# Proofs
# ============================================================================

# One job: its name, the golden and candidate in in/, and the hints
prove() {
    sed -e "s#GOLDEN_FILE#in/$2.v#" -e "s#CANDIDATE_FILE#in/$3.v#" -e "s#JOB_NAME#$1#g" \
        -e "s#LIBERTY_FILES#$lib_list#" -e "s#HINTS#$4#" -e "s#THREADS#$EQUIV_THREADS#" \
        "$tools/equiv.yaml" > "$1.yaml"
    local status=0
    "$EQCHECK" --config "$1.yaml" > "$1.out" 2>&1 || status=$?
    grep -h "Verdict" "$1.out" | tail -n 1 || true
    case $status in
        0) outcome=PROVED ;;
        1) outcome=DIFFERENT ;;
        2) outcome=INCONCLUSIVE ;;
        3|4) outcome=REFUSED ;;
        *) outcome=ERROR ;;
    esac
    if [ "$status" -ne 0 ]; then
        tail -n 30 "$1.out"
        echo "equiv: eqcheck exited with $status on $1, see $folder"
    fi
    outcomes="$outcomes $outcome"
}
outcomes=""

# Synthesis stages, where the flow kept them, guide the search from the RTL
hints=""
if [ -z "${EQUIV_GOLDEN:-}" ] && [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" in/stages
    hints="'in/stages'"
fi

# The flow's netlist is proved against the synthesis netlist, and that
# against the RTL with the synthesis stages as hints. The direct search of
# the gated routed netlist against the RTL ends without an answer, while
# each step of the chain takes about a minute. Mode replace makes a one-way
# claim (every start of the candidate acts as some start of the golden), so
# the two steps together prove the netlist against the RTL.
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    echo "equiv: $netlist against $EQUIV_GOLDEN"
    copy "$EQUIV_GOLDEN" golden
    prove layout golden net ""
elif [ -f "${EQUIV_SYNTH:-}" ]; then
    echo "equiv: $EQUIV_SYNTH against the RTL, then $netlist against it"
    copy "$EQUIV_SYNTH" synth
    prove synthesis ref synth "$hints"
    prove layout synth net ""
else
    echo "equiv: $netlist against the RTL"
    prove layout ref net "$hints"
fi

# ============================================================================
# Verdict
# ============================================================================

# A difference in either step outweighs all else, and a pass needs both.
for word in DIFFERENT REFUSED ERROR INCONCLUSIVE; do
    case " $outcomes " in
        *" $word "*)
            verdict "$word"
            exit 1
            ;;
    esac
done
[ -n "$outcomes" ] || exit 1
verdict PROVED
