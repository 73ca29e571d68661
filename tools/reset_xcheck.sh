#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh
# Four-state reset simulation of a level's netlists in poppy
# =============================================================================
# reset_xcheck.sh [-out DIR] LEVEL NETLIST..
# LEVEL is search_lane or picabo_acq. The top reads its own netlist and the
# lane's. Exit 0 only when the simulator ends cleanly and every control output
# of the level is reported known in and after reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=
if [[ ${1:-} == -out ]]; then
    out_dir=$2
    shift 2
fi
if [[ $# -lt 2 ]]; then
    echo "usage: reset_xcheck.sh [-out DIR] LEVEL NETLIST.." >&2
    exit 2
fi
level=$1
shift
netlists=("$@")
out_dir=${out_dir:-build/gate/$level/reset_xcheck}

case $level in
    search_lane)
        defines=()
        controls=(hyp_credit code_credit rd_valid pk_valid)
        ;;
    picabo_acq)
        defines=(+define+LEVEL_PICABO_ACQ)
        controls=(smp_tready cmd_tready res_tvalid res_tlast)
        ;;
    *)
        echo "reset_xcheck.sh: unknown level $level" >&2
        exit 2
        ;;
esac

for i in "${!netlists[@]}"; do
    if [[ ! -s ${netlists[$i]} ]]; then
        echo "reset_xcheck.sh: no netlist ${netlists[$i]}" >&2
        exit 1
    fi
    netlists[$i]=$(readlink -f "${netlists[$i]}")
done
mkdir -p "$out_dir"
log=$(readlink -f "$out_dir")/reset_xcheck.log

# -----------------------------------------------------------------------------
# Simulation from unknown state
# -----------------------------------------------------------------------------
sim_status=0
(cd "$root" && timeout 1800 poppy sim -f tests/gate/cells.f "${netlists[@]}" tests/gate/reset_xcheck_tb.sv \
    --top reset_xcheck_tb -nospecify --threads 3 "${defines[@]}") >"$log" 2>&1 || sim_status=$?

grep -E '^(cycle|control|data) ' "$log" || true
failed=0
if [[ $sim_status -ne 0 ]]; then
    echo "reset_xcheck.sh: the simulator exited with $sim_status, see $log" >&2
    failed=1
fi
for control in "${controls[@]}"; do
    if ! grep -Eq "^control $control pass" "$log"; then
        echo "reset_xcheck.sh: no pass reported for $control" >&2
        failed=1
    fi
done
if ! grep -qx "XCHECK PASS" "$log"; then
    failed=1
fi

if [[ $failed -eq 0 ]]; then
    echo "reset_xcheck.sh: $level pass"
    exit 0
fi
echo "reset_xcheck.sh: $level FAIL"
exit 1
