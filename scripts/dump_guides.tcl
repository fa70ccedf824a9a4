# ==============================================================================
# dump_guides.tcl : global-route guides and track pitches for the congestion map
# ==============================================================================
# Usage: DB=x.odb OUT=x.txt openroad -exit scripts/dump_guides.tcl

read_db $env(DB)
set block [ord::get_db_block]
set out [open $env(OUT) w]

# Die, gcell size and routing layers
set die [$block getDieArea]
set grid_x [[$block getGCellGrid] getGridX]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
}

# One line a guide box
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "guide [$net getId] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $out
if {$guides == 0} {
  puts stderr "dump_guides: no guides in $env(DB); run it on a globally routed database"
  exit 1
}
