# ==============================================================================
# pdn.tcl : tile power grid, M1 and M2 rails with M5 and M6 straps
# ==============================================================================

source flow/common.tcl
source flow/tile/settings.tcl

read_libraries $macro_lefs $macro_libs
read_db $work/2_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The tile is fed over every M6 strap, which are its power pins. At about
# 30 mW over 58 x 116 um, a 4.32 um pitch on M5 and M6 keeps a sheet
# estimate of rails, straps and via stacks near 0.1% of the supply, a
# quarter of the tile's 0.4% share, while the straps take about one M5 and
# M6 track in seven.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_supplies
write_stage $work/3_pdn.odb
