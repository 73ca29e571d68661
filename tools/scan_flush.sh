#!/usr/bin/env bash
# =============================================================================
# scan_flush.sh
# Scan shift simulation of a level's netlists in poppy
# =============================================================================
# scan_flush.sh [-out DIR] LEVEL NETLIST..
# LEVEL is search_lane or picabo_acq. The top reads its own netlist and the
# lane's. Exit 0 only when every chain traces in the netlist and flushes in
# the simulation.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=
if [[ ${1:-} == -out ]]; then
    out_dir=$2
    shift 2
fi
if [[ $# -lt 2 ]]; then
    echo "usage: scan_flush.sh [-out DIR] LEVEL NETLIST.." >&2
    exit 2
fi
level=$1
shift
netlists=("$@")
out_dir=${out_dir:-build/gate/$level/scan_flush}

case $level in
    search_lane) defines=() ;;
    picabo_acq)  defines=(+define+LEVEL_PICABO_ACQ) ;;
    *)           echo "scan_flush.sh: unknown level $level" >&2; exit 2 ;;
esac

for i in "${!netlists[@]}"; do
    if [[ ! -s ${netlists[$i]} ]]; then
        echo "scan_flush.sh: no netlist ${netlists[$i]}" >&2
        exit 1
    fi
    netlists[$i]=$(readlink -f "${netlists[$i]}")
done
mkdir -p "$out_dir"
out_dir=$(readlink -f "$out_dir")

# -----------------------------------------------------------------------------
# Chains in the netlist
# -----------------------------------------------------------------------------
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
trace_status=0
rm -f "$out_dir/chains.mem"
python3 "$root/scripts/scan_chains.py" "${netlists[@]}" --top "$level" --cells "$cells" \
    --memory "$out_dir/chains.mem" >"$out_dir/chains.txt" 2>&1 || trace_status=$?
if [[ ! -s $out_dir/chains.mem ]]; then
    cat "$out_dir/chains.txt" >&2
    echo "scan_flush.sh: the chain trace wrote no table" >&2
    exit 1
fi

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------
log=$out_dir/scan_flush.log
sim_status=0
(cd "$root" && timeout 1800 poppy sim -f tests/gate/cells.f "${netlists[@]}" tests/gate/scan_flush_tb.sv \
    --top scan_flush_tb -nospecify --threads 3 "${defines[@]}" "+chains=$out_dir/chains.mem") \
    >"$log" 2>&1 || sim_status=$?

grep -E '^chain|^ +scan_out' "$log" || true
grep -E '^module [^:]*: [0-9]' "$out_dir/chains.txt" || true
if [[ $trace_status -ne 0 ]]; then
    echo "scan_flush.sh: $level chain trace:" >&2
    grep -E 'broken|no chain' "$out_dir/chains.txt" >&2 || cat "$out_dir/chains.txt" >&2
fi
if [[ $sim_status -ne 0 ]]; then
    echo "scan_flush.sh: the simulator exited with $sim_status, see $log" >&2
fi
if [[ $trace_status -eq 0 && $sim_status -eq 0 ]] && grep -qx "SCAN PASS" "$log"; then
    echo "scan_flush.sh: $level pass"
    exit 0
fi
echo "scan_flush.sh: $level FAIL"
exit 1
