#!/usr/bin/env bash
# ============================================================================
# packet_count_proof.sh : formal proof of the 32-bit CNT_PKT counter
# ============================================================================

set -u

usage="usage: scripts/packet_count_proof.sh [--src DIR] [--patch FILE]..."

cd "$(dirname "$0")/.."

# --src names the copy whose RTL is proved (default build/eco/src, the 1.1
# copy); release 1.2 gives build/release_1_2/src. The 1.0 task always reads
# rtl/ of this repository.
src=build/eco/src
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --src)
      [ $# -ge 2 ] || { echo "$usage"; exit 2; }
      src=$2
      shift 2
      ;;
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

job=tests/cases/packet_count_saturation.sby
out=build/eco/formal
report=$out/report.txt
mkdir -p "$out"
rm -f "$report"

fail() {
  echo "packet_count_proof: FAIL $*" | tee -a "$report"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 patch; do
  command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done
[ -f "$src/rtl/register_file.sv" ] || fail "$src has no RTL, run make release-source (or make eco-source at ce71f43) first"

# The job takes its paths from the repository root. A patched run builds a
# root of its own with a patched copy of build/eco/src/rtl, so the shared
# copy is never touched, and runs the 1.1 proof alone.
root=.
tasks=(eco eco_cover release_1_0)
if [ "$src" != build/eco/src ] && [ ${#patches[@]} -eq 0 ]; then
  # Another copy: a root of its own holds it as build/eco/src and the 1.0 RTL
  root=$out/copy
  rm -rf "$root"
  mkdir -p "$root/build/eco/src" "$root/tests/cases"
  cp -r "$src/rtl" "$root/build/eco/src/rtl"
  cp -r rtl "$root/rtl"
  cp tests/cases/packet_count_saturation.sv "$job" "$root/tests/cases/"
  echo "packet_count_proof: proving $src/rtl" | tee -a "$report"
elif [ ${#patches[@]} -gt 0 ]; then
  root=$out/patched
  tasks=(eco)
  rm -rf "$root"
  mkdir -p "$root/build/eco/src" "$root/tests/cases"
  cp -r "$src/rtl" "$root/build/eco/src/rtl"
  cp tests/cases/packet_count_saturation.sv "$job" "$root/tests/cases/"
  for file in "${patches[@]}"; do
    [ -f "$file" ] || fail "patch $file not found"
    patch -p1 -d "$root/build/eco/src" --batch --forward -r - < "$file" >> "$out/patch.log" 2>&1 \
      || fail "patch $file does not apply, log in $out/patch.log"
    echo "packet_count_proof: patch $file applied to $root/build/eco/src/rtl" | tee -a "$report"
  done
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

prefix=$PWD/$out/packet_count_saturation
(cd "$root" && sby -f -j 2 --prefix "$prefix" "$job" "${tasks[@]}") > "$out/sby.log" 2>&1

# An undecided or missing result fails like a counterexample
verdict() {
  local status=${prefix}_$1/status
  if [ -f "$status" ]; then
    awk '{print $1; exit}' "$status"
  else
    echo MISSING
  fi
}

failed=0
for task in "${tasks[@]}"; do
  result=$(verdict "$task")
  expected=PASS
  [ "$task" = release_1_0 ] && expected=FAIL
  if [ "$result" = "$expected" ]; then
    echo "packet_count_proof: $task $result as required" | tee -a "$report"
  else
    echo "packet_count_proof: $task $result where $expected is required, log in ${prefix}_$task/logfile.txt" | tee -a "$report"
    failed=1
  fi
done

[ $failed -eq 0 ] || fail "see $report"
echo "packet_count_proof: PASS" | tee -a "$report"
