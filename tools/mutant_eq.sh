#!/usr/bin/env bash
# =============================================================================
# mutant_eq.sh
# Equivalence of a mutated module against its RTL
# =============================================================================
# mutant_eq.sh -top T -sdc FILE -out DIR [-hold NAME=V].. [-key 'KEY: VALUE'].. [-threads N]
#              [-wall S] -golden FILE.. -mutated FILE..
# The mutated RTL is synthesized as the level is, and the netlist is compared
# with a reference of the unchanged RTL. Only exit 0 of eqcheck passes.
set -euo pipefail

holds=()
keys=()
threads=1
wall=900
golden=()
mutated=()
target=
while [[ $# -gt 0 ]]; do
    case $1 in
        -top)     top=$2; shift 2 ;;
        -sdc)     sdc=$2; shift 2 ;;
        -out)     out_dir=$2; shift 2 ;;
        -hold)    holds+=("$2"); shift 2 ;;
        -key)     keys+=("$2"); shift 2 ;;
        -threads) threads=$2; shift 2 ;;
        -wall)    wall=$2; shift 2 ;;
        -golden)  target=golden; shift ;;
        -mutated) target=mutated; shift ;;
        -*)       echo "mutant_eq.sh: unknown word $1" >&2; exit 2 ;;
        *)        if [[ $target == golden ]]; then golden+=("$1"); elif [[ $target == mutated ]]; then mutated+=("$1");
                  else echo "mutant_eq.sh: $1 outside -golden and -mutated" >&2; exit 2; fi
                  shift ;;
    esac
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# -----------------------------------------------------------------------------
# Mutated netlist and reference
# -----------------------------------------------------------------------------
mkdir -p "$out_dir"
work=$(readlink -f "$out_dir")
rm -rf "$work/in" "$work/synth"
mkdir -p "$work/in"

gatesyn tools/synth.tcl -top "$top" -out "$work/synth" -sdc "$sdc" -threads "$threads" -- "${mutated[@]}" \
    > "$work/synth.log" 2>&1
cp "$work/synth/$top.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

gatesyn ref --top "$top" "${lib_words[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    "${golden[@]}" 2>"$work/ref.log"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

constants=
for hold in "${holds[@]}"; do
    constants+="${hold%%=*}: ${hold#*=}, "
done

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
quoted_libs=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted_libs%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    [[ -n $constants ]] && echo "constants: {${constants%, }}"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    for key in "${keys[@]}"; do echo "$key"; done
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $wall"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -h "Verdict:" eqcheck.log || tail -n 5 run.log
exit $status
