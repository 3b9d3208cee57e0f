#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset check of dpin_pair in Icarus
# ============================================================================

set -u

usage="usage: scripts/reset_xcheck.sh [--patch FILE]..."

cd "$(dirname "$0")/.."

patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || { echo "$usage"; exit 2; }
      patches+=("$2")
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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

out=build/reset_xcheck
report=$out/report.txt
mkdir -p "$out"
rm -f "$report" "$out/sim.vvp"

fail() {
  echo "reset_xcheck: FAIL $*" | tee -a "$report"
  exit 1
}

for tool in iverilog vvp timeout patch; do
  command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done

# Older Icarus releases refuse more of the RTL, so only 13 or later is taken
icarus_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9][0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$icarus_version" ] && [ "$icarus_version" -ge 13 ] \
  || fail "iverilog at $(command -v iverilog) is not version 13 or later"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=()
for lib in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  kit_models+=("$kit/asap7sc7p5t_$lib.v")
done

# A patched run works on a copy, so rtl/ is never touched
rtl=rtl
if [ ${#patches[@]} -gt 0 ]; then
  rtl=$out/patched/rtl
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r rtl "$out/patched/rtl"
  for file in "${patches[@]}"; do
    [ -f "$file" ] || fail "patch $file not found"
    patch -p1 -d "$out/patched" --batch --forward -r - < "$file" >> "$out/patch.log" 2>&1 \
      || fail "patch $file does not apply, log in $out/patch.log"
    echo "reset_xcheck: patch $file applied to $rtl" | tee -a "$report"
  done
fi

sources=(tests/reset_xcheck/tb_reset_xcheck.sv "$rtl/dpin_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/dpin_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/*.sv "${kit_models[@]}")

for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

timeout 300 iverilog -g2012 -s tb_reset_xcheck -o "$out/sim.vvp" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/sim.vvp" ]; then
  # One line per construct that Icarus refuses
  grep -E ': error:' "$out/compile.log" | sort | uniq -c | sort -k2 | tee -a "$report"
  fail "iverilog exited with $status, log in $out/compile.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 300 vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1
status=$?
grep -E '^reset_xcheck:' "$out/run.log" | tee -a "$report"

[ $status -eq 124 ] && fail "simulation timed out after 300 s"
[ $status -ne 0 ] && fail "simulation exited with $status, log in $out/run.log"

verdict=$(grep -E '^RESET_XCHECK (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict" >> "$report"

rows=$(grep -cE '^reset_xcheck: +[a-z0-9_]+ +(-|[0-9]+) +(-|[0-9]+) +([0-9]+ ps|never) +(ok|FAIL.*)$' "$out/run.log")
[ "$rows" -eq 25 ] || fail "$rows of 25 output rows in the table"

if [ ${#patches[@]} -gt 0 ]; then
  scope="patched copy $rtl"
else
  scope="rtl"
fi

case $verdict in
  "RESET_XCHECK PASS")
    echo "reset_xcheck: PASS no control output X after settling ($scope)" | tee -a "$report"
    exit 0
    ;;
  *)
    fail "${verdict#RESET_XCHECK FAIL } X or reset fault ($scope)"
    ;;
esac
