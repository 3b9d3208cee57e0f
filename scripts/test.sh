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

# Each lane runs its steps in order and writes one line per step to its
# status file. The lanes run side by side: the flow to placement is mostly
# single-threaded, and each sign-off run of function takes about as long.
step() {
  local lane=$1
  local name=$2
  shift 2
  local log=build/ci/$name.log
  local started=$SECONDS
  echo "step $name: $*" >"$log"
  if "$@" >>"$log" 2>&1; then
    echo "$name pass $((SECONDS - started))" >>"build/ci/$lane.status"
  else
    echo "$name FAIL $((SECONDS - started))" >>"build/ci/$lane.status"
  fi
}

# signoff exits 1 on FAIL and 2 on ERROR. PARTIAL is the best verdict of an
# --only or --early run and exits 0.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$SIGNOFF_CORES" --out "$out"
}

# Three threads for each of the two sign-off runs and eight for the flow
# (NUM_CORES) keep 14 of the 15 cores busy.
SIGNOFF_CORES=${SIGNOFF_CORES:-3}
ADAPTER_RESULTS=build/flow/dpin_adapter/results/asap7/dpin_adapter/rel_1_2
PAIR_RESULTS=build/flow/dpin_pair/results/asap7/dpin_pair/rel_1_2

# CI follows release 1.2, the current one. The copy is made before the lanes
# start, because every lane reads it.
lanes=(source flow adapter pair)
rm -f build/ci/*.status
for lane in "${lanes[@]}"; do
  : >"build/ci/$lane.status"
done

step source release_source make release-source

# Flow of the block to global placement, with lint and bench, then the
# constraints and taps before routing
flow_lane() {
  step flow lint make release-lint
  step flow bench make release-bench
  step flow place make release-place release-check-place
  step flow adapter_early signoff_step build/ci/adapter_early \
    signoff/dpin_adapter_1_2.toml --early "$ADAPTER_RESULTS/3_place.odb"
  step flow pair_synth make release-pair-synth
  step flow pair_early signoff_step build/ci/pair_early \
    signoff/dpin_pair_1_2.toml --early "$PAIR_RESULTS/1_2_yosys.v"
}

# Function of release 1.2 at both levels, and the proof of its 32-bit
# packet counter, in two lanes of their own beside the flow
adapter_lane() {
  step adapter adapter_function signoff_step build/ci/adapter_function \
    signoff/dpin_adapter_1_2.toml --only lock,design,bench,coverage,mutants
}

pair_lane() {
  step pair pair_function signoff_step build/ci/pair_function \
    signoff/dpin_pair_1_2.toml --only lock,design,bench,coverage,mutants
  step pair count_proof scripts/packet_count_proof.sh --src build/release_1_2/src
}

flow_lane &
adapter_lane &
pair_lane &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
failed_steps=()
for lane in "${lanes[@]}"; do
  while read -r name verdict seconds; do
    echo
    echo "============================================================================"
    echo "step $name ($lane): $verdict in $seconds s"
    echo "============================================================================"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
      tail -n 20 "build/ci/$name.log"
    else
      failed=$((failed + 1))
      failed_steps+=("$name")
      cat "build/ci/$name.log"
    fi
  done <"build/ci/$lane.status"
done

# Ten steps are expected. A lane that stopped early leaves fewer lines.
if [ $((passed + failed)) -ne 10 ]; then
  echo "only $((passed + failed)) of 10 steps reported"
  failed=$((failed + 1))
fi

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
