#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -ne 3 ]; then
    echo "run_scan: usage: run_scan.sh NETLIST CHAIN_REPORT OUTPUT_FOLDER"
    exit 2
fi
netlist=$1
report=$2
out=$3
chains=16

fail() {
    echo "run_scan: $*"
    echo "run_scan: FAIL"
    exit 1
}

# Check the inputs and the simulator
[ -n "${SIM4:-}" ] || fail "SIM4 names no simulator (run through make)"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$report" ] || fail "chain report $report not found"
mkdir -p "$out"

# Read the chain lengths, refusing any line that is not a chain
declare -a lengths
while read -r chain scan_in scan_out flops first last rest; do
    [[ -z "$chain" || "$chain" == \#* ]] && continue
    if ! [[ "$chain" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ && "$scan_in" == "scan_in[$chain]" \
            && "$scan_out" == "scan_out[$chain]" && -n "$last" && -z "$rest" ]]; then
        fail "unparsed line in $report: $chain $scan_in $scan_out $flops $first $last $rest"
    fi
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain is listed twice in $report"
    lengths[$chain]=$flops
done < "$report"
[ ${#lengths[@]} -eq $chains ] || fail "$report lists ${#lengths[@]} chains, not $chains"

# Check the balance and that every scan flop of the netlist is on a chain
shortest=${lengths[0]}
longest=${lengths[0]}
total=0
plusargs=()
for chain in $(seq 0 $((chains - 1))); do
    [ -n "${lengths[$chain]:-}" ] || fail "$report has no chain $chain"
    length=${lengths[$chain]}
    (( length < shortest )) && shortest=$length
    (( length > longest )) && longest=$length
    total=$((total + length))
    plusargs+=("+chain$chain=$length")
done
echo "run_scan: $chains chains of $shortest to $longest flops, $total in all"
(( longest - shortest <= 1 )) || fail "chains differ by $((longest - shortest)) flops, more than one"
scan_flops=$(grep -c -E '^\s*SDF[HL]x[0-9]_ASAP7_75t_\w+\s' "$netlist")
[ "$scan_flops" -eq "$total" ] || fail "the netlist has $scan_flops scan flops, the chains $total"

# Build the file list
tclsh tests/gates/cell_models.tcl "$out/cells.v" || fail "no cell models"
{
    echo "$netlist"
    echo "$out/cells.v"
    ls tests/models/*.sv
    echo tests/scan/ptw_scan_tb.sv
} > "$out/files.f"

# Shift through every chain
echo "run_scan: simulating $netlist, log in $out/scan.log"
start=$(date +%s)
"$SIM4" "$out/files.f" ptw_scan_tb "${plusargs[@]}" > "$out/scan.log" 2>&1
status=$?
grep -E '^(scan:|ERROR)' "$out/scan.log" | grep -v -E '^scan: cycle' | sed 's/^/    /'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/scan.log" | tail -n 1)
echo "run_scan: simulation took $(( $(date +%s) - start ))s"
if [ $status -ne 0 ] || [ "$summary" != "$chains passed, 0 failed" ]; then
    fail "simulation exit $status, '${summary:-no summary}'"
fi
echo "run_scan: PASS"
