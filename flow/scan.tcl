# ==============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ==============================================================================

# Instances whose name matches one of these patterns stay plain flops
set scan_exclude {}

proc scan_flop_master {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------
# DFFHQN and SDFH share CLK, D and QN, so each flop is rebuilt in place with
# its nets and its enable on scan_en. SI stays open until the chains are
# stitched after global placement.
proc replace_scan_flops {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set scan_master [scan_flop_master $master]
    set name [$inst getName]
    if {$scan_master eq "NULL" || [scan_excluded $name]} {
      if {![string match SDFH* [$master getName]]} {
        lappend kept "$name ([$master getName])"
      }
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced, [llength $kept] sequential cells kept"
  foreach line $kept {
    puts "scan: kept $line"
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Flops are ordered in a serpentine over bands of 5.4 um, west to east in
# one band and back in the next, and cut into chains of equal length. SDFH
# has only QN, so a chain inverts once for each flop.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine_order {insts} {
  set band [expr {int(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {int([$box yMin] / $band)}]
    set x [$box xMin]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Links SI of each flop to the net before it and returns the last net
proc link_segment {net flops} {
  set block [ord::get_db_block]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set net [$output getNet]
  }
  return $net
}

# The net after a port's buffer, where the chain starts
proc port_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Drives an output port from the net, through the port's buffer if it has
# one, in place of the tie cell that held it
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set load $bterm
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set load [$driver findITerm A]
    }
  }
  $load disconnect
  $load connect $net
}

proc split_chains {flops chains} {
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  set parts {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend parts [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
  return $parts
}

proc write_chain_table {file lengths} {
  set out [open $file w]
  foreach length $lengths {
    puts $out "$length [expr {$length % 2}]"
  }
  close $out
}

# Tile: each chain runs from its scan_in bit to its scan_out bit, which is
# taken off the tie cell that held it in the RTL
proc stitch_scan_chains {chains table} {
  set block [ord::get_db_block]
  set lengths {}
  set chain 0
  foreach members [split_chains [serpentine_order [scan_flops]] $chains] {
    set net [link_segment [port_input_net "scan_in\[$chain\]"] $members]
    drive_port "scan_out\[$chain\]" $net
    puts "scan: chain $chain holds [llength $members] flops"
    lappend lengths [llength $members]
    incr chain
  }
  remove_dangling_ties
  write_chain_table $table $lengths
}

# Top: chain 2t + c runs from scan_in through a segment of top flops into
# chain c of tile t, whose scan_out pin then drives the top's scan_out bit.
# The reg_clk flops open chain 0 and hand over to the clk flops through a
# lockup latch that is open while reg_clk is low.
proc stitch_top_scan_chains {tiles tile_table table} {
  set block [ord::get_db_block]
  set register_flops {}
  foreach cell [all_registers -clock reg_clk -cells] {
    set flop [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$flop getMaster] getName]]} {
      lappend register_flops $flop
    }
  }
  set core_flops {}
  foreach flop [scan_flops] {
    if {$flop ni $register_flops} {
      lappend core_flops $flop
    }
  }

  set source [open $tile_table]
  set tile_chains [split [string trim [read $source]] \n]
  close $source

  set lengths {}
  set chain 0
  foreach members [split_chains [serpentine_order $core_flops] [expr {2 * [llength $tiles]}]] {
    set tile [lindex $tiles [expr {$chain / 2}]]
    set part [expr {$chain % 2}]
    set tile_in [$tile findITerm "scan_in\[$part\]"]
    set tile_out [$tile findITerm "scan_out\[$part\]"]
    set net [port_input_net "scan_in\[$chain\]"]
    set length [llength $members]

    if {$chain == 0 && [llength $register_flops]} {
      set net [link_segment $net [serpentine_order $register_flops]]
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup]
      [$lockup findITerm CLK] connect [[$block findBTerm reg_clk] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q] connect $net
      incr length [llength $register_flops]
    }
    set net [link_segment $net $members]
    $tile_in disconnect
    $tile_in connect $net

    if {[$tile_out getNet] eq "NULL"} {
      $tile_out connect [odb::dbNet_create $block "[$tile getName]_scan_out_$part"]
    }
    drive_port "scan_out\[$chain\]" [$tile_out getNet]

    incr length [lindex [lindex $tile_chains $part] 0]
    puts "scan: chain $chain holds $length flops, [llength $members] of them in the top"
    lappend lengths $length
    incr chain
  }
  remove_dangling_ties
  write_chain_table $table $lengths
}

proc remove_dangling_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$loads} {
      puts "scan: removed idle tie [$inst getName]"
      delete_instance [get_cells [$inst getName]]
    }
  }
}
