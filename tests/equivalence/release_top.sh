#!/usr/bin/env bash
# =============================================================================
# release_top.sh
# Top RTL against a release, register by register
# =============================================================================
# release_top.sh COMMIT RTL_DIR OUT_DIR EXPECTED
# Both tops are read with lanes and banks cut out, the gated clocks as
# register enables, and every register and named net of one paired with the
# same name in the other. The check fails unless every pair is proved equal
# from the common reset, apart from the names that EXPECTED lists.
set -euo pipefail

commit=$1
candidate=$2
out=$3
expected=$4
here=$(dirname "$0")

units="aes_sbox aes_round aes_key_step code_gen snapshot_fft bank_arbiter read_xbar capture_writer
       cmd_parser result_writer acq_sequencer picabo_acq"
common="rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/twiddle_rom.sv"

rm -rf "$out"
mkdir -p "$out/release"

# Shared modules
for file in $common; do
    if ! git diff --quiet "$commit" -- "$file"; then
        echo "release_top: $file differs from $commit" >&2
        exit 1
    fi
done

# Both sides
for unit in $units; do
    git show "$commit:rtl/top/$unit.sv" > "$out/release/$unit.sv"
done

for side in gold gate; do
    if [[ $side == gold ]]; then source_dir=$out/release; else source_dir=$candidate; fi
    files=()
    for unit in $units; do
        files+=("$source_dir/$unit.sv")
    done
    python3 "$here/strip_assertions.py" "$out/$side" "${files[@]}"
    python3 "$here/cut_top.py" "$out/$side/picabo_acq.sv" "$out/$side/cut.sv"
    read_list=("$here/slgcp_model.sv" $common)
    for unit in $units; do
        if [[ $unit != picabo_acq ]]; then read_list+=("$out/$side/$unit.sv"); fi
    done
    read_list+=("$out/$side/cut.sv")
    yosys -q -l "$out/$side.log" -p "read_slang ${read_list[*]} --top picabo_acq; proc; flatten; opt_clean;
        rename picabo_acq $side; write_json $out/$side.json" > /dev/null
    python3 "$here/ungate.py" "$out/$side.json" "$out/${side}_enables.json" "$side"
done

# Proof
python3 "$here/check_aliases.py" "$out/gold_enables.json" "$out/gate_enables.json" "$here/aliases.txt" \
    "$out/aliases.txt"
cat > "$out/proof.ys" <<EOS
read_json $out/gold_enables.json
read_json $out/gate_enables.json
memory_map
opt_clean
equiv_make -blacklist $out/aliases.txt gold gate equiv
hierarchy -top equiv
opt_clean
equiv_struct
equiv_simple -seq 2
equiv_struct
equiv_induct -seq 4
equiv_status
EOS
yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null
python3 "$here/equiv_verdict.py" "$out/proof.log" "$expected"
