# ==============================================================================
# abstract.tcl : tile LEF and slow-corner Liberty for the top
# ==============================================================================

source flow/common.tcl
source flow/tile/settings.tcl

read_libraries $macro_lefs $macro_libs
read_db $work/4_2_place.odb

# The port drivers are left out of the view, because write_timing_model
# would add the clock port's driver to every arc
set views $work/abstract
file mkdir $views
set source [open $constraints]
set filtered [open $views/remosaic_tile_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_constraints $views/remosaic_tile_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $views/remosaic_tile.lef
write_timing_model -library_name remosaic_tile_SS $views/remosaic_tile_SS.lib
