#!/usr/bin/env bash
# ==============================================================================
# xcheck_sim.sh : four-state reset check of remosaic_top in Icarus
# ==============================================================================
# Usage: scripts/xcheck_sim.sh [RTL_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/dft/xcheck
export TMPDIR=/tmp
mkdir -p "$out"

sources=$(ls "$rtl"/common/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv | sort | tr '\n' ' ')
[ -n "$sources" ] || { echo "xcheck: FAIL no RTL in $rtl" >&2; exit 1; }

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
# Icarus cannot parse parts of the RTL (struct literals, unpacked array
# parameters), so the synthesis front end elaborates it first. proc and
# pmuxtree keep every if and case as a ?: multiplexer, which passes an
# unknown select on as X where Icarus would take the else branch. Flops
# keep no initial value and start at X.
cat > "$out/elaborate.ys" <<EOF
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top remosaic_top --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module fakeram_256x128 $sources tests/xcheck/cell_models.v
setattr -unset init
proc
pmuxtree
bwmuxmap
memory_collect
opt_clean
write_verilog -noattr $out/design.v
EOF
yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" || {
  echo "xcheck: FAIL elaboration, see $out/elaborate.log" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.sv tests/xcheck/cell_models.v "$out/design.v" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log" >&2
  echo "xcheck: FAIL compile" >&2
  exit 1
}
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^xcheck: PASS" "$out/xcheck.log"
