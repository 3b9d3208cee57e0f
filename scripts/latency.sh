#!/usr/bin/env bash
# ============================================================================
# latency.sh : slot latency of dpin_adapter in simulation
# ============================================================================

set -u

usage="usage: scripts/latency.sh [--limit N] [--settings FILE]"

cd "$(dirname "$0")/.."

limit=9
while [ $# -gt 0 ]; do
  case $1 in
    --limit)
      limit=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --settings)
      # A settings file is shell text that may set limit
      [ -f "${2:-}" ] || { echo "latency: FAIL settings file '${2:-}' not found"; exit 1; }
      . "$2"
      shift 2
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    *)
      echo "$usage"
      exit 2
      ;;
  esac
done

if ! [[ $limit =~ ^[0-9]+$ ]]; then
  echo "latency: FAIL limit '$limit' is not a whole number"
  exit 1
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

out=build/latency
report=$out/report.txt
mkdir -p "$out"
rm -f "$report"

fail() {
  echo "latency: FAIL $*" | tee -a "$report"
  exit 1
}

for tool in verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done

# The warning names and --timing behaviour below are those of 5.046
verilator_version=$(verilator --version 2>&1 | sed -n 's/^Verilator \([0-9][0-9]*\)\.\([0-9][0-9]*\).*/\1 \2/p')
read -r major minor <<< "$verilator_version"
[ -n "${minor:-}" ] && [ $((10#$major * 1000 + 10#$minor)) -ge 5046 ] \
  || fail "verilator at $(command -v verilator) is older than 5.046"

cell_models=()
for file in sim/cells/*.v; do
  cell_models+=(-v "$file")
done

sources=(model/dpin_model_pkg.sv rtl/dpin_pkg.sv)
for file in rtl/*.sv; do
  case $file in
    rtl/dpin_pkg.sv|rtl/dpin_pair.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv tests/latency/tb_latency.sv)

for file in "${sources[@]}" "${cell_models[@]}"; do
  [ "$file" = "-v" ] && continue
  [ -f "$file" ] || fail "missing file $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rm -rf "$out/obj"
timeout 600 verilator --binary --timing -j 2 --top-module tb_latency -Mdir "$out/obj" \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  "${sources[@]}" "${cell_models[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/Vtb_latency" ]; then
  grep -E '^%Error' "$out/build.log" | head -20
  fail "build exited with $status, log in $out/build.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 120 "$out/obj/Vtb_latency" +verilator+quiet +limit="$limit" > "$out/run.log" 2>&1
status=$?
grep -E '^latency:' "$out/run.log" | tee -a "$report"

[ $status -eq 124 ] && fail "simulation timed out after 120 s"
[ $status -ne 0 ] && fail "simulation exited with $status, log in $out/run.log"

verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict" >> "$report"

rows=$(grep -cE '^latency: +[0-7] +[0-9]+ +[0-9]+ +[0-9]+$' "$out/run.log")
[ "$rows" -eq 8 ] || fail "$rows of 8 slot rows in the table"

case $verdict in
  "LATENCY PASS"*)
    echo "latency: PASS ${verdict#LATENCY PASS }" | tee -a "$report"
    exit 0
    ;;
  *)
    fail "${verdict#LATENCY FAIL }"
    ;;
esac
