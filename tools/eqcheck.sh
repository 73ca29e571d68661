#!/usr/bin/env bash
# =============================================================================
# eqcheck.sh
# Equivalence of a level's netlist against its RTL
# =============================================================================
# eqcheck.sh -top T -netlist NET.v -stages DIR -out DIR [-blackbox M].. [-threads N] -- RTL..
# Only exit 0 of eqcheck passes: 1 is a difference, 2 no answer, 3 and up a
# refused input.
set -euo pipefail

blackboxes=()
threads=4
while [[ $# -gt 0 ]]; do
    case $1 in
        -top)      top=$2; shift 2 ;;
        -netlist)  netlist=$2; shift 2 ;;
        -stages)   stages=$2; shift 2 ;;
        -out)      out_dir=$2; shift 2 ;;
        -blackbox) blackboxes+=(--blackbox "$2"); shift 2 ;;
        -threads)  threads=$2; shift 2 ;;
        --)        shift; break ;;
        *)         echo "eqcheck.sh: unknown word $1" >&2; exit 2 ;;
    esac
done
sources=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs one level below.
mkdir -p "$out_dir"
work=$(readlink -f "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# Scan outputs are tied in the RTL and stitched in the layout, so both sides
# lose them and the comparison holds scan_en and test_mode at 0.
gatesyn ref --top "$top" "${lib_words[@]}" "${blackboxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" 2>"$work/ref.log"
python3 scripts/strip_ports.py "$top" "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open, the netlist may take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck.sh: the RTL leaves values open, so golden_x is dont_care:" >&2
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" >&2
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# The clocks of both levels pass through clock gates, whose enables the
# netlist may build from registers the RTL pairs differently (the lane's
# pk_credits after gating), so the rule on control hazards is off. The gates
# are glitch-free cells, and the sign-off's own equivalence compares each
# register's clock.
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -h "Verdict:" eqcheck.log || tail -n 5 run.log
exit $status
