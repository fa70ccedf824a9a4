#!/usr/bin/env bash
# ==============================================================================
# flat_timing_unclocked.sh : flat timing must fail on unclocked registers
# ==============================================================================
# Usage: tests/flat_timing_unclocked.sh [CORNER]
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
corner=${1:-SS}
out=${FLAT_OUT:-build/flat}
log=$out/unclocked_shift_$corner.log
mkdir -p "$out"

export TOP_NET=${TOP_NET:-build/remosaic_top/8_eco.v}
export TOP_SPEF=${TOP_SPEF:-build/remosaic_top/8_eco.spef}
export TILE_NET=${TILE_NET:-build/remosaic_tile/7_final.v}
export TILE_SPEF=${TILE_SPEF:-build/remosaic_tile/7_final.spef}
for input in "$TOP_NET" "$TOP_SPEF" "$TILE_NET" "$TILE_SPEF"; do
  [ -s "$input" ] || { echo "flat_timing_unclocked: FAIL $input is missing" >&2; exit 1; }
done
command -v sta > /dev/null || { echo "flat_timing_unclocked: FAIL no sta" >&2; exit 1; }

# Shift constraints alone, without flat_shift.sdc: scan_en stays held at 1
# and every register behind a clock gate loses its rising edge.
MODE=shift CORNER=$corner SDC=constraints/remosaic_top_shift.sdc \
  sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
status=$?

# The session must reach its verdict, so that a crash does not pass
grep "^flat_timing:" "$log"
if [ "$status" -eq 1 ] && ! grep -q "^Error" "$log" &&
   grep -q "^flat_timing: [0-9]* registers have no clock arrival" "$log" &&
   grep -q "^flat_timing: FAIL on .*unclocked registers" "$log"; then
  echo "flat_timing_unclocked: PASS, the session failed with status 1 on unclocked registers"
  exit 0
fi
echo "flat_timing_unclocked: FAIL, status $status without the unclocked register failure, see $log" >&2
exit 1
