#!/usr/bin/env bash
# ============================================================================
# run.sh : builds the testbench and runs every entry of runs.txt
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/tb
period_ns=0.943

# ============================================================================
# Build
# ============================================================================

sources=(rtl/dpin_pkg.sv model/dpin_model_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dpin_pkg.sv ] || sources+=("$file")
done
sources+=(sim/*.sv sim/cells/*.v)
sources+=(tb/tb_dpin_pkg.sv tb/tb_adapter_agent.sv tb/tb_dpin_pair.sv)

mkdir -p "$build"
if ! verilator --binary --timing -j 2 --top-module tb_dpin_pair --timescale 1ns/1ps -Wno-SPECIFYIGN \
     -Mdir "$build/obj" -o tb_dpin_pair "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "build failed, 0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | tr -c 'A-Za-z0-9_\n' '_')
  log="$build/run$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/tb_dpin_pair" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-22s %-4s %6.1f s  %s\n" "$plusargs" "$verdict" "$seconds" "$last"
done < tb/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
