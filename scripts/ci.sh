#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "---- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "---- $name FAILED, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# A signoff run passes here only on its own verdict line
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log" && [ $status -eq 0 ]
}

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------
step model_tests python3 -m pytest -q model/test_model.py
step cases_current python3 model/make_cases.py --check

# ------------------------------------------------------------------------------
# Function: lock, design, bench, mutants
# ------------------------------------------------------------------------------
step signoff_top verdict "$out/so_top.txt" signoff/remosaic_top.toml \
  --only lock,design,bench,mutants,coverage -j "$threads" --out "$out/so_top"
step signoff_tile verdict "$out/so_tile.txt" signoff/remosaic_tile.toml \
  --only lock,design,bench -j "$threads" --out "$out/so_tile"

# ------------------------------------------------------------------------------
# Flow through global placement of the tile, and the floorplan check
# ------------------------------------------------------------------------------
step flow_tile make --no-print-directory ci-flow THREADS="$threads"

# ------------------------------------------------------------------------------
# Constraints and taps before routing, at both levels
# ------------------------------------------------------------------------------
step early_tile verdict "$out/early_tile.txt" signoff/remosaic_tile.toml \
  --early build/remosaic_tile/4_1_global.odb -j "$threads" --out "$out/early_tile"
step synth_top make --no-print-directory synth-top THREADS="$threads"
step early_top verdict "$out/early_top.txt" signoff/remosaic_top.toml \
  --early build/remosaic_top/orfs/results/asap7/remosaic_top/base/1_2_yosys.v -j "$threads" --out "$out/early_top"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
