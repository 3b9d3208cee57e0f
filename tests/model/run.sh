#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the reference model self-test
# ============================================================================

set -u

out=build/model
mkdir -p "$out"

verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module model_selftest -Mdir "$out/obj" \
  model/dpin_model_pkg.sv tests/model/model_selftest.sv \
  > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$out/build.log"
  echo "model self-test: build failed"
  exit $status
fi

"$out/obj/Vmodel_selftest" +verilator+quiet | tee "$out/selftest.log"
exit "${PIPESTATUS[0]}"
