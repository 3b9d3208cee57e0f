#!/usr/bin/env bash
# ============================================================================
# test.sh : the project's test command, step by step
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo
  echo "============================================================================"
  echo "step $name: $*"
  echo "============================================================================"
  local started=$SECONDS
  if "$@" 2>&1 | tee "$log"; then
    passed=$((passed + 1))
    echo "step $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "step $name: FAIL ($((SECONDS - started)) s), log in $log"
  fi
}

# signoff exits 1 on FAIL and 2 on ERROR. PARTIAL is the best verdict of an
# --only or --early run and exits 0.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

ADAPTER_RESULTS=build/flow/dpin_adapter/results/asap7/dpin_adapter/base
PAIR_RESULTS=build/flow/dpin_pair/results/asap7/dpin_pair/base

# Flow of the block to global placement, with lint and bench
step make_ci make lint bench place check-place

# Function at both levels
step adapter_function signoff_step build/ci/adapter_function \
  signoff/dpin_adapter.toml --only lock,design,bench,coverage,mutants
step pair_function signoff_step build/ci/pair_function \
  signoff/dpin_pair.toml --only lock,design,bench,coverage,mutants

# Function of release 1.1, on the patched copy
step eco_source make eco-source
step eco_proof scripts/packet_count_proof.sh
step adapter_1_1_function signoff_step build/ci/adapter_1_1_function \
  signoff/dpin_adapter_1_1.toml --only lock,design,bench
step pair_1_1_function signoff_step build/ci/pair_1_1_function \
  signoff/dpin_pair_1_1.toml --only lock,design,bench

# Constraints and taps before routing
step adapter_early signoff_step build/ci/adapter_early \
  signoff/dpin_adapter.toml --early "$ADAPTER_RESULTS/3_place.odb"
step pair_synth make synth-pair
step pair_early signoff_step build/ci/pair_early \
  signoff/dpin_pair.toml --early "$PAIR_RESULTS/1_2_yosys.v"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
