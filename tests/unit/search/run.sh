#!/bin/bash
# Search-path unit testbenches, built with Verilator and run from the repository root
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit/search
threads=${THREADS:-4}
passed=0
failed=0

run() {
  local name=$1 top=$2
  shift 2
  local dir=$build/$name
  mkdir -p "$dir"
  if verilator --binary --timing -Wno-fatal --top-module "$top" --Mdir "$dir" -o sim \
       -j "$threads" -f "tests/unit/search/$top.f" "$@" > "$dir/build.log" 2>&1 \
     && "$dir/sim" > "$dir/run.log" 2>&1 && grep -q "PASS" "$dir/run.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $dir)"
    failed=$((failed + 1))
  fi
}

run agc dms_agc_tb
run sorter dms_sorter_tb
for lanes in 6 8 12; do
  run corr_sorter_lanes$lanes dms_corr_sorter_tb -GLANES=$lanes
done
run capture dms_capture_tb
run dwell dms_dwell_tb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
