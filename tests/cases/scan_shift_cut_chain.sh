#!/usr/bin/env bash
# ============================================================================
# scan_shift_cut_chain.sh : routed netlist with chain 3 cut at its input
# ============================================================================

# The pin that scan_in[3] drives is tied low instead, so chain 3 shifts only
# zeros. scan_shift must fail and name that chain.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/dpin_adapter/results/asap7/dpin_adapter/base/6_final.v}
chains=${2:-build/flow/dpin_adapter/reports/asap7/dpin_adapter/base/scan_chains.rpt}
out=${MEASURE_OUT:-build/measure}/scan_shift_cut_chain
mkdir -p "$out"

[ -f "$netlist" ] || { echo "scan shift case: FAIL $netlist not found"; exit 1; }
sed '0,/(scan_in\[3\])/s//(1'"'"'b0)/' "$netlist" > "$out/cut_chain.v"
cmp -s "$netlist" "$out/cut_chain.v" && { echo "scan shift case: FAIL no pin on scan_in[3]"; exit 1; }

scripts/scan_shift --netlist "$out/cut_chain.v" --chains "$chains" --out "$out/run" > "$out/scan_shift.log" 2>&1
status=$?
grep '^scan shift: FAIL' "$out/scan_shift.log"
if [ $status -ne 0 ] && grep -q '^scan shift: FAIL chain  3 ' "$out/scan_shift.log"; then
  echo "scan shift case: the cut chain was rejected"
  exit 0
fi
echo "scan shift case: FAIL the cut chain was not caught"
exit 1
