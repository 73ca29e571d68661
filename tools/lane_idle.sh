#!/usr/bin/env bash
# =============================================================================
# lane_idle.sh
# One run of the lane idle testbench in poppy
# =============================================================================
# lane_idle.sh LOG FILE_LIST THREADS [PLUSARG..]
# Exits 0 when the run passed, 1 when it failed with its summary line, and 2
# when it ended without one (not built, or stopped by the simulator).
set -uo pipefail

log=$1
file_list=$2
threads=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$SECONDS
poppy sim -f "$file_list" --top lane_idle_tb --threads "$threads" "$@" >"$log" 2>&1
status=$?
summary=$(grep -E '^lane_idle_tb: [0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
echo "${summary:-no summary line in $log} ($((SECONDS - start)) s)"

if [[ -z $summary ]]; then
    exit 2
fi
if [[ $status -eq 0 && $(tail -n 1 "$log") == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    exit 0
fi
exit 1
