# ==============================================================================
# views.tcl : abstract and timing view of one corner
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output
set design remosaic_$::env(LEVEL)
set corner $::env(CORNER)
set role   [dict get {SS slow TT typical FF fast} $corner]
set views  $work/views
file mkdir $views

read_corner_libraries [list $corner]
read_db $work/7_final.odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Without the port drivers and with the input slew budget
# (write_view_constraints in flow/backend.tcl)
write_view_constraints $constraints $views/${design}_views_$corner.sdc $view_input_slew_limit

set ::clock_tree_built 1
read_spef $work/7_final.spef
read_constraints $views/${design}_views_$corner.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$role $views/${design}_$role.lib
add_input_slew_limit $views/${design}_$role.lib $view_input_slew_limit

# The level above reaches the clock pin early by this much
set insertion [open $views/${design}_$role.insertion w]
puts $insertion [format "%.1f" [mean_clock_arrival clk]]
close $insertion

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
