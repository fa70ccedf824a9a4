#!/usr/bin/env bash
# ==============================================================================
# flat_timing_reference.sh : flat timing must fail without a port reference
# ==============================================================================
# Usage: tests/flat_timing_reference.sh [CORNER]
# scripts/flat_timing.tcl refers the port budgets to the top's registers by
# replacing each at_mean_arrival call of the mode's SDC. A mode SDC without
# such a call would leave the budgets on the clock edge unseen, so the
# session must stop. This reads flat_shift.sdc alone as the mode's SDC.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
corner=${1:-SS}
out=${FLAT_OUT:-build/flat}
log=$out/reference_$corner.log
mkdir -p "$out"

export TOP_NET=${TOP_NET:-build/remosaic_top/8_eco.v}
export TOP_SPEF=${TOP_SPEF:-build/remosaic_top/8_eco.spef}
export TILE_NET=${TILE_NET:-build/remosaic_tile/7_final.v}
export TILE_SPEF=${TILE_SPEF:-build/remosaic_tile/7_final.spef}
for input in "$TOP_NET" "$TOP_SPEF" "$TILE_NET" "$TILE_SPEF"; do
  [ -s "$input" ] || { echo "flat_timing_reference: FAIL $input is missing" >&2; exit 1; }
done
command -v sta > /dev/null || { echo "flat_timing_reference: FAIL no sta" >&2; exit 1; }

MODE=shift CORNER=$corner SDC=constraints/flat_shift.sdc FLAT_OUT=$out \
  sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
status=$?

if [ "$status" -eq 1 ] &&
   grep -q "^flat_timing: constraints/flat_shift.sdc has no at_mean_arrival call" "$log"; then
  echo "flat_timing_reference: PASS, the session stopped with status 1 without a port reference"
  exit 0
fi
echo "flat_timing_reference: FAIL, status $status without the reference failure, see $log" >&2
exit 1
