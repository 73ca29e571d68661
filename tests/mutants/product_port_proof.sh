#!/usr/bin/env bash
# =============================================================================
# product_port_proof.sh
# Product port mutant proof by k-induction
# =============================================================================
# product_port_proof.sh MUTANT_DIR
# Exit 0 is equivalent, 1 is different and 2 is no answer. A difference is
# searched with the outputs alone, and the proof adds the lemmas.
set -euo pipefail

# A step that breaks is no answer, never a difference
trap 'exit 2' ERR

mutant=$(readlink -f "$1")
cd "$(dirname "$0")/../.."
root=$(pwd)
work=$mutant/formal
depth=24

rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Mutated copy under its own module names
# -----------------------------------------------------------------------------
# Both sides share the gate and reset synchronizer modules, so the mutation
# must leave them alone.
for file in rtl/common/clock_gate.sv rtl/common/reset_sync.sv; do
    if ! cmp -s "$file" "$mutant/rtl/$file"; then
        echo "product_port_proof: the mutant changes $file" >&2
        exit 2
    fi
done

awk '/^module product_port_synced /,/^endmodule/' tests/mutants/harness.sv > "$work/golden_harness.sv"
grep -q '^endmodule' "$work/golden_harness.sv"
sed -E 's/\<product_port(_synced)?\>/&_mutated/' "$work/golden_harness.sv" > "$work/mutated_harness.sv"
sed -E 's/\<product_port\>/&_mutated/' "$mutant/rtl/rtl/lane/product_port.sv" > "$work/mutated_port.sv"

# -----------------------------------------------------------------------------
# Miters with gated clocks as enables
# -----------------------------------------------------------------------------
sources=("$root/tests/equivalence/slgcp_model.sv" "$root/rtl/common/clock_gate.sv"
         "$root/rtl/common/reset_sync.sv" "$root/rtl/lane/product_port.sv" "$work/golden_harness.sv"
         "$work/mutated_port.sv" "$work/mutated_harness.sv" "$root/tests/mutants/product_port_miter.sv")

for task in search prove; do
    defines=
    [[ $task == prove ]] && defines="-D LEMMAS"
    yosys -q -l "$work/read_$task.log" -p "read_slang $defines ${sources[*]} --top product_port_miter;
        proc; flatten; dffunmap -ce-only; opt_clean; write_json $work/miter_$task.json" > /dev/null
    python3 tests/equivalence/ungate.py "$work/miter_$task.json" "$work/enables_$task.json" product_port_miter \
        >> "$work/ungate.log"
done

# -----------------------------------------------------------------------------
# Difference search, then proof
# -----------------------------------------------------------------------------
cat > "$work/miter.sby" <<EOS
[tasks]
search
prove

[options]
search: mode bmc
prove: mode prove
depth $depth

[engines]
smtbmc yices

[script]
search: read_json enables_search.json
prove: read_json enables_prove.json
prep -top product_port_miter

[files]
$work/enables_search.json
$work/enables_prove.json
EOS

cd "$work"
sby -f miter.sby search > search.log 2>&1 || true
if grep -q 'DONE (FAIL' search.log; then
    grep -m1 'Assert failed' search.log || true
    echo "product_port_proof: outputs differ"
    exit 1
fi
if ! grep -q 'DONE (PASS' search.log; then
    tail -n 5 search.log
    echo "product_port_proof: no answer from the difference search"
    exit 2
fi

sby -f miter.sby prove > prove.log 2>&1 || true
if grep -q 'DONE (PASS' prove.log; then
    echo "product_port_proof: equivalent, induction closed"
    exit 0
fi
grep -E 'Assert failed|summary' prove.log | head -n 5 || true
echo "product_port_proof: no answer from the proof"
exit 2
