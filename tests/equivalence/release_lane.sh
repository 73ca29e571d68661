#!/usr/bin/env bash
# =============================================================================
# release_lane.sh
# Lane RTL against a release, register by register
# =============================================================================
# release_lane.sh COMMIT RTL_DIR OUT_DIR EXPECTED
# Both lanes are read with the memories modelled and the gated clocks as
# register enables, and every register, output and memory pin of one is
# paired with the same name in the other. The check fails unless every pair
# is proved equal in every cycle from reset, apart from the names that
# EXPECTED lists, which must be equal wherever their condition holds.
# The pairs are proved in the states in which release 1.1 holds its peak
# list invariant, so the check also fails unless each lane is proved to hold
# that invariant from reset. LANE_INVARIANT_ONLY=1 stops after that proof.
set -euo pipefail

commit=$1
candidate=$2
out=$3
expected=$4
here=$(dirname "$0")

units="butterfly fft_engine product_port power_unit peak_tracker code_loader lane_ctrl search_lane"
common="rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/twiddle_rom.sv"

rm -rf "$out"
mkdir -p "$out/release"

# Shared modules
for file in $common rtl/common/sram_2p_512x32.sv rtl/common/sram_1p_512x64.sv; do
    if ! git diff --quiet "$commit" -- "$file"; then
        echo "release_lane: $file differs from $commit" >&2
        exit 1
    fi
done

# Both sides
for unit in $units; do
    git show "$commit:rtl/lane/$unit.sv" > "$out/release/$unit.sv"
done

for side in gold gate; do
    if [[ $side == gold ]]; then source_dir=$out/release; else source_dir=$candidate; fi
    files=()
    for unit in $units; do
        files+=("$source_dir/$unit.sv")
    done
    python3 "$here/strip_assertions.py" "$out/$side" "${files[@]}"
    python3 "$here/cut_lane.py" "$out/$side/search_lane.sv" "$out/$side/cut.sv"
    read_list=("$here/slgcp_model.sv" "$here/sram_2p_model.sv" "$here/sram_1p_model.sv" $common)
    for unit in $units; do
        if [[ $unit != search_lane ]]; then read_list+=("$out/$side/$unit.sv"); fi
    done
    read_list+=("$out/$side/cut.sv" "$here/lane_invariant.sv")
    yosys -q -l "$out/$side.log" -p "read_slang ${read_list[*]} --top search_lane; proc; flatten;
        expose -input w:u_fft_engine.u_wm*.word w:u_power_unit.u_acc.word;
        expose w:u_fft_engine.u_wm*.seen_* w:u_power_unit.u_acc.seen_*;
        expose w:u_lane_invariant.holds w:u_lane_invariant.broken_*; opt_clean;
        rename search_lane $side; write_json $out/$side.json" > /dev/null
    python3 "$here/ungate.py" "$out/$side.json" "$out/${side}_enables.json" "$side"
done

# Invariant of each side
# A failed invariant does not stop the run, so that the pair verdicts of a
# bad copy are still reported.
invariant=0
proofs=()
for side in gold gate; do
    python3 "$here/invariant_proof.py" "$out/${side}_enables.json" "$side" "$out/invariant_$side" \
        > "$out/invariant_$side.txt" 2>&1 &
    proofs+=($!)
done
for job in "${proofs[@]}"; do
    wait "$job" || invariant=1
done
cat "$out/invariant_gold.txt" "$out/invariant_gate.txt"
if [[ ${LANE_INVARIANT_ONLY:-0} == 1 ]]; then
    exit "$invariant"
fi

# Miter
yosys -q -l "$out/sides.log" -p "read_json $out/gold_enables.json; read_json $out/gate_enables.json;
    memory_map; opt_clean; write_json $out/sides.json" > /dev/null
python3 "$here/lane_miter.py" "$out/sides.json" "$expected" u_reset_sync.sync_stage u_lane_invariant.holds \
    "$out/miter.json" "$out/checks.txt"
yosys -q -l "$out/aiger.log" -p "read_json $out/miter.json; hierarchy -top miter; setundef -anyseq;
    opt_clean; techmap; opt -fast -nodffe -nosdff; dffunmap; aigmap; opt_clean;
    write_aiger -zinit $out/miter.aig" > /dev/null 2>&1

# Proof
pairs=0
python3 "$here/lane_proof.py" "$out/miter.aig" "$out/checks.txt" "$out/proof" || pairs=1
if (( invariant )); then
    echo "release_lane: FAIL, the peak list invariant is not proved on both sides"
fi
exit $(( invariant || pairs ))
