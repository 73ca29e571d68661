#!/usr/bin/env bash
# =============================================================================
# bank_read_path_proof.sh
# Bank read path mutant proof with a macro model
# =============================================================================
# bank_read_path_proof.sh MUTANT_DIR
# Exit 0 is equivalent, 1 is different and 2 is no answer. The proof runs
# with sby rather than the equivalence check, because these mutants differ
# in registers that match only through the macro's held A_DOUT, and that
# check cuts the macro out and finds no register relation.
set -euo pipefail

# A step that breaks is no answer, never a difference
trap 'exit 2' ERR

mutant=$(readlink -f "$1")
cd "$(dirname "$0")/../.."
root=$(pwd)
work=$mutant/formal
depth=10
budget=1800

rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Mutation inside the unit
# -----------------------------------------------------------------------------
# The unit holds picabo_acq.sv only in part, so a mutation elsewhere in the
# level would go unseen. Both sides share the gate and reset synchronizer.
unit_files=" rtl/top/read_xbar.sv rtl/common/sram_1p_512x64.sv rtl/top/picabo_acq.sv "
level_files=$(python3 scripts/design_files.py designs/picabo_acq.json files)
for file in $level_files; do
    [[ $unit_files == *" $file "* ]] && continue
    if ! cmp -s "$file" "$mutant/rtl/$file"; then
        echo "bank_read_path_proof: the mutant changes $file, outside the unit" >&2
        exit 2
    fi
done

placed='/^  sram_1p_512x64( #\(.*\))? u_bank[0-3] \(/,/^  \);/ { print; next }
        /^  assign bank_read = / { print; next }
        /^  read_xbar u_read_xbar \(/,/^  \);/ { print; next }'
rest='/^  sram_1p_512x64( #\(.*\))? u_bank[0-3] \(/,/^  \);/ { next }
      /^  assign bank_read = / { next }
      /^  read_xbar u_read_xbar \(/,/^  \);/ { next }
      { print }'

awk "$rest" rtl/top/picabo_acq.sv > "$work/golden_rest.sv"
awk "$rest" "$mutant/rtl/rtl/top/picabo_acq.sv" > "$work/mutated_rest.sv"
if ! cmp -s "$work/golden_rest.sv" "$work/mutated_rest.sv"; then
    echo "bank_read_path_proof: the mutant changes picabo_acq.sv outside the unit" >&2
    exit 2
fi

# -----------------------------------------------------------------------------
# Units of both sides
# -----------------------------------------------------------------------------
awk "$placed" rtl/top/picabo_acq.sv > "$work/golden_placed.sv"
awk "$placed" "$mutant/rtl/rtl/top/picabo_acq.sv" > "$work/mutated_placed.sv"
for side in golden mutated; do
    test "$(grep -cE '^  sram_1p_512x64( #\(.*\))? u_bank[0-3] \(' "$work/${side}_placed.sv")" -eq 4
    test "$(grep -c '^  assign bank_read = ' "$work/${side}_placed.sv")" -eq 1
    test "$(grep -c '^  read_xbar u_read_xbar (' "$work/${side}_placed.sv")" -eq 1
    echo >> "$work/${side}_placed.sv"
done

sed "/^  \/\/ Banks and crossbar from picabo_acq$/r $work/golden_placed.sv" \
    tests/mutants/bank_read_path.sv > "$work/golden_unit.sv"
sed "/^  \/\/ Banks and crossbar from picabo_acq$/r $work/mutated_placed.sv" \
    tests/mutants/bank_read_path.sv | sed -E 's/\<(bank_read_path|sram_1p_512x64|read_xbar)\>/&_mutated/' \
    > "$work/mutated_unit.sv"
sed -E 's/\<sram_1p_512x64\>/&_mutated/' "$mutant/rtl/rtl/common/sram_1p_512x64.sv" > "$work/mutated_wrapper.sv"
sed -E 's/\<read_xbar\>/&_mutated/' "$mutant/rtl/rtl/top/read_xbar.sv" > "$work/mutated_xbar.sv"
grep -q '^  read_xbar u_read_xbar (' "$work/golden_unit.sv"
grep -q '^  read_xbar_mutated u_read_xbar (' "$work/mutated_unit.sv"

# -----------------------------------------------------------------------------
# Miter with gated clocks as enables
# -----------------------------------------------------------------------------
sources=("$root/tests/equivalence/slgcp_model.sv" "$root/rtl/common/clock_gate.sv"
         "$root/rtl/common/reset_sync.sv" "$root/tests/mutants/sram_macro_model.sv"
         "$root/rtl/common/sram_1p_512x64.sv" "$root/rtl/top/read_xbar.sv" "$work/golden_unit.sv"
         "$work/mutated_wrapper.sv" "$work/mutated_xbar.sv" "$work/mutated_unit.sv"
         "$root/tests/mutants/bank_read_path_miter.sv")

# Each bank's array word is one free input that both sides read
ties=
for bank in 0 1 2 3; do
    word=u_bank$bank.u_sram.stored_word
    ties+="connect -set mutated.$word golden.$word; expose -input w:golden.$word; "
done
yosys -q -l "$work/read.log" -p "read_slang ${sources[*]} --top bank_read_path_miter;
    proc; flatten; dffunmap -ce-only; opt_clean; $ties opt_clean; check -assert;
    write_json $work/miter.json" > /dev/null
python3 tests/equivalence/ungate.py "$work/miter.json" "$work/enables.json" bank_read_path_miter \
    > "$work/ungate.log"

# -----------------------------------------------------------------------------
# Difference search, then proof
# -----------------------------------------------------------------------------
cat > "$work/miter.sby" <<EOS
[tasks]
search
prove

[options]
search: mode bmc
search: depth $depth
prove: mode prove
timeout $budget

[engines]
search: smtbmc yices
prove: abc pdr

[script]
read_json enables.json
prep -top bank_read_path_miter

[files]
$work/enables.json
EOS

cd "$work"
sby -f miter.sby search > search.log 2>&1 || true
if grep -q 'DONE (FAIL' search.log; then
    grep -m1 'Assert failed' search.log || true
    echo "bank_read_path_proof: outputs differ"
    exit 1
fi
if ! grep -q 'DONE (PASS' search.log; then
    tail -n 5 search.log
    echo "bank_read_path_proof: no answer from the difference search"
    exit 2
fi

sby -f miter.sby prove > prove.log 2>&1 || true
if grep -q 'DONE (PASS' prove.log; then
    echo "bank_read_path_proof: equivalent, proof closed"
    exit 0
fi
grep -E 'Assert failed|summary' prove.log | head -n 5 || true
echo "bank_read_path_proof: no answer from the proof"
exit 2
