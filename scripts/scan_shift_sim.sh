#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh : scan shift simulation of a placed level
# ==============================================================================
# Usage: scripts/scan_shift_sim.sh remosaic_tile|remosaic_top
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
  remosaic_tile) define= ;;
  remosaic_top)  define=-DLEVEL_TOP ;;
  *) echo "usage: $0 remosaic_tile|remosaic_top" >&2; exit 2 ;;
esac

export TMPDIR=/tmp
platform=$FLOW_HOME/platforms/asap7
out=build/dft/$level
odb=${SCAN_ODB:-build/$level/4_2_place.odb}
chain_list=${SCAN_CHAINS:-build/$level/scan_chains.txt}
mkdir -p "$out"

for input in "$odb" "$chain_list"; do
  [ -s "$input" ] || { echo "scan_shift: FAIL $input is missing" >&2; exit 1; }
done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Yosys turns the Liberty functions into Verilog. It leaves the clock gates
# out, and tests/scan/icg_cells.v models those.
models=build/dft/asap7_cells.v
if [ ! -s "$models" ]; then
  reads=
  for vt in LVT RVT SLVT; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_nldm_2*.lib*; do
      reads="$reads read_liberty -ignore_miss_func $lib;"
    done
  done
  yosys -q -l build/dft/asap7_cells.log -p "$reads write_verilog -noattr $models.tmp"
  mv "$models.tmp" "$models"
fi

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Physical cells have no ports and no model, so they are left out
write_netlist() {
  cat > "$2.tcl" <<EOF
read_db $1
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[\$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} \$master]} {
    lappend physical \$master
  }
}
write_verilog -remove_cells \$physical $2
EOF
  openroad -exit -no_init -threads 2 "$2.tcl" > "$2.log" 2>&1 || {
    echo "scan_shift: FAIL writing $2 from $1, see $2.log" >&2
    exit 1
  }
}

netlists=("$out/netlist.v")
write_netlist "$odb" "$out/netlist.v"
if [ "$level" = remosaic_top ]; then
  tile_odb=${SCAN_TILE_ODB:-build/remosaic_tile/4_2_place.odb}
  [ -s "$tile_odb" ] || { echo "scan_shift: FAIL $tile_odb is missing" >&2; exit 1; }
  write_netlist "$tile_odb" "$out/tile_netlist.v"
  netlists+=("$out/tile_netlist.v" tests/scan/sram_stub.v)
fi

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------
awk '$1 == "chain" { print $5, $6 }' "$chain_list" > "$out/chains.txt"
echo "scan_shift: $(wc -l < "$out/chains.txt") chains from $chain_list"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
iverilog -g2012 $define -o "$out/shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv tests/scan/icg_cells.v "$models" "${netlists[@]}" \
  > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log" >&2
  echo "scan_shift: FAIL compile" >&2
  exit 1
}
vvp -n "$out/shift.vvp" +chains="$out/chains.txt" | tee "$out/shift.log"
grep -q "^scan_shift: PASS" "$out/shift.log"
