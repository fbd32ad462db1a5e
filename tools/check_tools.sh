#!/usr/bin/env bash
# ============================================================================
# check_tools.sh    Fail early when an installed tool is missing
# ============================================================================

set -u
missing=0

for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done

if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
    echo "missing flow platform: ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
    missing=1
fi

exit $missing
