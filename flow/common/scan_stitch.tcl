# ==============================================================================
# scan_stitch.tcl : stitch scan chains by placement
# ==============================================================================

set stitch_block [ord::get_db_block]
set stitch_units [$stitch_block getDbUnitsPerMicron]
if {![info exists scan_max_length]} {
  set scan_max_length 3200
}
if {![info exists scan_chain_file]} {
  set scan_chain_file $work/scan_chains.txt
}
if {![info exists scan_tile_chain_file]} {
  set scan_tile_chain_file build/remosaic_tile/scan_chains.txt
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock source port of a net, through buffers and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "unknown at [$inst getName]"
    }
  }
  return unknown
}

# Net behind an input port and any port buffers
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [$bterm getName] has no net"
  }
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of the given width across one axis, walked in turn, each band run
# the opposite way to the one before
proc scan_serpentine {insts axis band descending} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    if {$axis eq "x"} {
      set major $x
      set minor $y
    } else {
      set major $y
      set minor $x
    }
    set index [expr {int(floor(double($major) / $band))}]
    if {$descending} {
      set index [expr {-$index}]
    }
    if {$index % 2} {
      set minor [expr {-$minor}]
    }
    lappend keyed [list $index $minor $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_sort_by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [scan_center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Equal slices of a list, the first ones one longer where it does not divide
proc scan_slices {items count} {
  set total [llength $items]
  set slices {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count)}]
    lappend slices [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $slices
}

proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

proc scan_place_at {inst near} {
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc scan_vt {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# A lockup latch is a DLLx1, open while the launching clock is low, so the
# capturing flop on the other clock sees the bit half a cycle later.
proc scan_lockup {block flop data_net name} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_[scan_vt $flop]] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  scan_place_at $latch $flop
  return $latch
}

# The RTL ties each scan output low, and synthesis may share one tie between
# several port buffers. The walk goes back from the port through buffers to
# the tie, and the last load on that path gets a net of its own, which the
# chain then drives. A tie left without loads is removed.
#
# Synthesis can also name the shared constant net after the port and hang
# other constant pins on it (tile_index at the top). That net is renamed
# before the port leaves it, because write_verilog would otherwise drive the
# port from both the tie and the chain.
proc scan_untie {block bterm} {
  set net [$bterm getNet]
  set load $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: [$bterm getName] is undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set port [$bterm getName]
      $load disconnect
      if {[$net getITermCount] + [$net getBTermCount] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      } elseif {[$net getName] eq $port} {
        $net rename "[string map {[ _ ] {}} $port]_tie"
      }
      if {$load eq $bterm && [$block findNet $port] eq "NULL"} {
        set own [odb::dbNet_create $block $port]
      } else {
        set own [odb::dbNet_create $block "scan_chain_end_$port"]
      }
      $load connect $own
      return $own
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a tie"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan_stitch: no tie found behind [$bterm getName]"
}

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------
set scan_flops {}
set scan_root {}
foreach inst [$stitch_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    dict set scan_root $inst [scan_clock_root [[$inst findITerm CLK] getNet]]
  }
}
set scan_domains [lsort -unique [dict values $scan_root]]
foreach root $scan_domains {
  puts "scan_stitch: clock $root reaches [dict size [dict filter $scan_root value $root]] scan flops"
  if {[string match un* $root]} {
    error "scan_stitch: scan flops on an unresolved clock ($root)"
  }
}

# ------------------------------------------------------------------------------
# Chains and their ports
# ------------------------------------------------------------------------------
# At the top each scan_in bit reaches one tile's scan_in pin in the RTL,
# which names the tile and its chain for that top chain.
set scan_chain_count 0
while {[$stitch_block findBTerm "scan_in\[$scan_chain_count\]"] ne "NULL"} {
  incr scan_chain_count
}
if {!$scan_chain_count} {
  error "scan_stitch: no scan_in port"
}

set scan_tiles {}
set scan_tile_domain ""
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port_net [scan_input_net [$stitch_block findBTerm "scan_in\[$chain\]"]]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> tile_chain
      dict set scan_tiles $chain [list $inst $tile_chain]
      set scan_tile_domain [scan_clock_root [[$inst findITerm clk] getNet]]
    }
  }
}
set scan_top [expr {[dict size $scan_tiles] > 0}]
if {$scan_top && [dict size $scan_tiles] != $scan_chain_count} {
  error "scan_stitch: [dict size $scan_tiles] of $scan_chain_count scan inputs reach a tile"
}

# Tile chain lengths, stitched and written earlier by the tile's own run
set scan_tile_chains {}
if {$scan_top} {
  if {![file readable $scan_tile_chain_file]} {
    error "scan_stitch: tile chain list $scan_tile_chain_file is missing"
  }
  set stream [open $scan_tile_chain_file]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set scan_tile_chains [lindex $line 1] [lrange $line 4 5]
    }
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Tile: the flops are cut west to east into one slice a chain. Each slice
# is walked down its western half and back up its eastern half in bands of
# eight rows, so a chain starts and ends at the north edge with the pins.
#
# Top: the chains are ranked by the position of their tile and take slices
# of the top's flops from west to east in that rank. Inside a slice the
# reg_clk flops come first, then a lockup latch, then the clk flops, which
# end next to the tile's own clk chain. Bands there are 10 um wide columns.
set scan_order {}
set scan_row_band [expr {int(8 * 0.27 * $stitch_units)}]
set scan_column_band [expr {int(10 * $stitch_units)}]
if {!$scan_top} {
  set chain 0
  foreach slice [scan_slices [scan_sort_by_x $scan_flops] $scan_chain_count] {
    lassign [scan_slices $slice 2] down up
    dict set scan_order $chain [concat \
      [scan_serpentine $down y $scan_row_band 1] \
      [scan_serpentine $up y $scan_row_band 0]]
    incr chain
  }
} else {
  set ranked {}
  dict for {chain tile} $scan_tiles {
    lassign $tile inst tile_chain
    lappend ranked [list [lindex [scan_center $inst] 0] $tile_chain $chain]
  }
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
  set slices [scan_slices [scan_sort_by_x $scan_flops] $scan_chain_count]
  foreach item $ranked slice $slices {
    set chain [lindex $item 2]
    set others {}
    set own {}
    foreach inst $slice {
      if {[dict get $scan_root $inst] eq $scan_tile_domain} {
        lappend own $inst
      } else {
        dict lappend others [dict get $scan_root $inst] $inst
      }
    }
    set ordered {}
    foreach root [lsort [dict keys $others]] {
      set ordered [concat $ordered [scan_serpentine [dict get $others $root] x $scan_column_band 0]]
    }
    dict set scan_order $chain [concat $ordered [scan_serpentine $own x $scan_column_band 0]]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set scan_report {}
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_latch_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set lines {}
  set previous_net [scan_input_net [$stitch_block findBTerm "scan_in\[$chain\]"]]
  set previous_flop NULL
  set previous_root ""
  set inversions 0
  set wire 0

  foreach flop [dict get $scan_order $chain] {
    set root [dict get $scan_root $flop]
    if {$previous_flop ne "NULL" && $root ne $previous_root} {
      set latch [scan_lockup $stitch_block $previous_flop $previous_net scan_lockup_$scan_latch_count]
      set previous_net [scan_output_net $stitch_block $latch Q]
      lappend lines "latch [$latch getName]"
      incr scan_latch_count
    }
    [$flop findITerm SI] connect $previous_net
    if {$previous_flop ne "NULL"} {
      lassign [scan_center $previous_flop] x0 y0
      lassign [scan_center $flop] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous_net [scan_output_net $stitch_block $flop QN]
    set previous_flop $flop
    set previous_root $root
    lappend lines "flop [$flop getName]"
    incr inversions
  }
  set length [llength [dict get $scan_order $chain]]

  set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
  set tied [scan_untie $stitch_block $scan_out]
  if {$scan_top} {
    # The top segment feeds the tile's chain, which drives scan_out
    lassign [dict get $scan_tiles $chain] tile tile_chain
    if {$previous_root ne "" && $previous_root ne $scan_tile_domain} {
      set latch [scan_lockup $stitch_block $previous_flop $previous_net scan_lockup_$scan_latch_count]
      set previous_net [scan_output_net $stitch_block $latch Q]
      lappend lines "latch [$latch getName]"
      incr scan_latch_count
    }
    set tile_in [$tile findITerm "scan_in\[$tile_chain\]"]
    $tile_in disconnect
    $tile_in connect $previous_net
    set tile_out [$tile findITerm "scan_out\[$tile_chain\]"]
    set dangling [$tile_out getNet]
    if {$dangling ne "NULL"} {
      $tile_out disconnect
      if {[$dangling getITermCount] + [$dangling getBTermCount] == 0} {
        odb::dbNet_destroy $dangling
      }
    }
    $tile_out connect $tied
    if {![dict exists $scan_tile_chains $tile_chain]} {
      error "scan_stitch: $scan_tile_chain_file has no chain $tile_chain"
    }
    lassign [dict get $scan_tile_chains $tile_chain] tile_length tile_inverted
    lappend lines "tile [$tile getName] $tile_chain $tile_length $tile_inverted"
    incr length $tile_length
    incr inversions $tile_inverted
  } else {
    set buffer [odb::dbInst_create $stitch_block \
      [[ord::get_db] findMaster $scan_buffer_master] "scan_out_driver_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $tied
    scan_place_at $buffer $previous_flop
  }

  set inverted [expr {$inversions % 2}]
  dict set scan_report $chain [list $length $inverted $lines]
  puts [format "scan_stitch: chain %2d  length %5d  inverted %d  stitch wire %.0f um" \
    $chain $length $inverted [expr {double($wire) / $stitch_units}]]
}

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
file mkdir [file dirname $scan_chain_file]
set stream [open $scan_chain_file w]
puts $stream "# [file tail $scan_chain_file] : [$stitch_block getName] scan chains in shift order"
puts $stream "# chain INDEX scan_in scan_out LENGTH INVERTED, then flop, latch and tile lines"
dict for {chain record} $scan_report {
  lassign $record length inverted lines
  puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $inverted"
  foreach line $lines {
    puts $stream "  $line"
  }
  puts $stream "end"
}
close $stream
puts "scan_stitch: $scan_latch_count lockup latches, chain list in $scan_chain_file"

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
set lengths [lmap record [dict values $scan_report] {lindex $record 0}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: chains hold $shortest to $longest flops"
if {$longest > $scan_max_length} {
  error "scan_stitch: a chain holds $longest flops, above $scan_max_length"
}
