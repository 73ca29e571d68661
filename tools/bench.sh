#!/usr/bin/env bash
# =============================================================================
# bench.sh
# Every run of the top-level testbench in poppy
# =============================================================================
# bench.sh OUT_DIR FILE_LIST TOP PERIOD_NS RUN..
# A run passes when its last line is BENCH PASS and the simulator exits 0.
set -euo pipefail

out_dir=$1
file_list=$2
top=$3
period=$4
shift 4

mkdir -p "$out_dir"
passed=0
failed=0
for run in "$@"; do
    log=$out_dir/$run.log
    start=$SECONDS
    if poppy sim -f "$file_list" --top "$top" "+test=$run" "+period_ns=$period" >"$log" 2>&1 \
        && [[ $(tail -n 1 "$log") == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    printf '%-14s %-5s %4d s  %s\n' "$run" "$verdict" $((SECONDS - start)) "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
