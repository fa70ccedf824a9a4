#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : every level to GDS, sign-off and the project's own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff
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

# Only the command's own verdict line counts
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -q "^SIGNOFF PASS" "$log" && [ $status -eq 0 ]
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# The rest reads what the build leaves, so a failed build stops the run
step build make --no-print-directory gds-tile views-tile eco-top THREADS="$threads"
if [ $failed -ne 0 ]; then
  echo "build failed, nothing signed off"
  exit 1
fi

# ------------------------------------------------------------------------------
# Sign-off of each level
# ------------------------------------------------------------------------------
step signoff_tile verdict "$out/remosaic_tile.txt" signoff/remosaic_tile.toml -j "$threads" --out "$out/remosaic_tile"
step signoff_top verdict "$out/remosaic_top.txt" signoff/remosaic_top.toml -j "$threads" --out "$out/remosaic_top"

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
step bumps make --no-print-directory bumps-top THREADS="$threads"
step flat_timing make --no-print-directory flat-timing THREADS="$threads"
step scan_tile env SCAN_ODB=build/remosaic_tile/7_final.odb bash scripts/scan_shift_sim.sh remosaic_tile
step scan_top env SCAN_ODB=build/remosaic_top/8_eco.odb SCAN_TILE_ODB=build/remosaic_tile/7_final.odb bash scripts/scan_shift_sim.sh remosaic_top
step xcheck bash scripts/xcheck_sim.sh
step floorplan_tile make --no-print-directory check-tile TILE_CHECK=build/remosaic_tile/7_final.odb THREADS="$threads"
step floorplan_top make --no-print-directory check-top TOP_CHECK=build/remosaic_top/8_eco.odb THREADS="$threads"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
