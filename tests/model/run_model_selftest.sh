#!/bin/sh
# Build and run the reference model self-test
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SELFTEST_OUT:-$root/build/tb/model_selftest}
mkdir -p "$out"

echo "building model self-test"
verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module model_selftest \
  --Mdir "$out" -o model_selftest \
  "$root/model/wfst_model.sv" "$root/tests/model/model_selftest.sv" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

echo "running model self-test"
"$out/model_selftest" | tee "$out/run.log" | grep -v '^- '
grep -q '^SELFTEST PASS' "$out/run.log"
