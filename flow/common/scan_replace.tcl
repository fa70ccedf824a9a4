# ==============================================================================
# scan_replace.tcl : swap flip-flops for their scan twins
# ==============================================================================
# OpenROAD's scan_replace crashes on this platform, so the swap is done in
# odb. It must run before the power grid is built.

if {![info exists scan_first_stages]} {
  set scan_first_stages {*_sync/meta* *_sync.meta*}
}

set scan_block [ord::get_db_block]
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_replace: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# ------------------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------------------
set scan_swaps {}
set scan_plain {}
set scan_other {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set first_stage 0
    set plain_name [string map {\\ {}} $name]
    foreach pattern $scan_first_stages {
      if {[string match $pattern $plain_name]} {
        set first_stage 1
      }
    }
    if {$first_stage} {
      lappend scan_plain $name
    } else {
      lappend scan_swaps [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend scan_other "$name ($master_name)"
  }
}

# A sequential cell that is neither a DFFHQN nor a scan flop has no twin
if {[llength $scan_other]} {
  foreach line $scan_other {
    puts "scan_replace: no scan twin for $line"
  }
  error "scan_replace: [llength $scan_other] sequential cells without a scan twin"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each flop is rebuilt on its own nets with SE on scan_en. SI stays open
# until the chains are stitched after global placement.
foreach swap $scan_swaps {
  lassign $swap inst master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_replace: $master_name is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $scan_block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "scan_replace: [llength $scan_swaps] flops swapped for scan flops"
puts "scan_replace: [llength $scan_plain] synchronizer first stages kept plain"
foreach name $scan_plain {
  puts "scan_replace:   $name"
}
