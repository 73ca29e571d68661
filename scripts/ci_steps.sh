#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh
# Runs make targets one after another for the continuous integration
# =============================================================================
# Usage: scripts/ci_steps.sh MAKE TIMES STEP...
#
# Every step runs, even after a failure. Each one adds a line "STEP VERDICT
# SECONDS" to TIMES, where VERDICT is passed, FAILED, or listed for a failed
# step that signoff/pending names. The exit status is 1 if any step FAILED.
set -uo pipefail

make_command=$1
times=$2
shift 2

failed=0
for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if $make_command --no-print-directory "$step" < /dev/null; then
        verdict=passed
    elif grep -q "^$step " signoff/pending; then
        verdict=listed
    else
        verdict=FAILED
        failed=1
    fi
    seconds=$(( $(date +%s) - start ))
    echo "=== $step $verdict in $seconds s"
    printf '%-20s %-7s %6d s\n' "$step" "$verdict" "$seconds" >> "$times"
done
exit $failed
