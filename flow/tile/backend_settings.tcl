# ==============================================================================
# backend_settings.tcl : tile settings from clock tree to views
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
set repair_corners    {SS FF}
set report_corners    {SS TT FF}
set corner_macro_libs {SS {} TT {} FF {}}

set backend_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASR*}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx4_ASAP7_75t_L
set clock_wire_length  60

# No macro is hung on the register tree, and no hardened block is inside
set register_tree_macros {}
set hardened_blocks      {}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Input slew budget of the tile's views (write_view_constraints in
# flow/backend.tcl). Run 16's top drove 150 of the 3,440 tile input pins
# over 150 ps (worst 255 ps) and 1,046 over 100 ps; at 150 ps the views'
# setup checks are within a few picoseconds of flat timing on the nine
# slowest tile inputs, and the top repairs the 150 pins to it.
set view_input_slew_limit 150.0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Longest net between repeaters, in um
set max_wire_length 120

# Slew and capacitance are repaired to these percentages below the Liberty
# limits, because a high-fanout net in the window passed at global route and
# read 444 ps at its far loads once extracted
set slew_margin 20
set cap_margin  10

# Hold inside the tile reads 4 to 6 ps worse in flat timing than alone, and
# FF hold lost 6 to 13 ps from global route to the routed stage (runs 19
# and 22, a scan hop behind a late leaf of the beat clock). Repair keeps
# 28 ps, so the tile holds +10 ps at FF in the top's flat timing.
set setup_margin  10
set hold_margin   28

# Hold repair keeps this much setup slack. Port inputs lost up to 15 ps of
# setup from global route to the routed stage behind a hold buffer and the
# port's BUFx2 (col_raw[7] at -4.7 ps in run 24's tile). A setup margin of
# 20 ps in both repairs left global route's incremental pass congested.
set hold_setup_margin 20

# The platform bars every *xp* cell, which includes the hold buffers. They
# are freed for hold repair alone, since a scan hop or a port input needs
# 10 to 30 ps at FF, which takes one HB cell or two or three BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair places only HB4, which adds 64 ps at FF and 142 ps at SS over a
# BUFx2. At global route, hold cells on paths with less setup than this
# take the smallest of these that keeps the hold margin. On run 24's
# routed tile that made 58 smaller and took col_raw[7] from -4.7 ps.
set hold_downsize_setup 40
set hold_downsize_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global route stops the run when setup at SS misses by more than this
set route_setup_limit 10

set layer_adjustments {
  M2 0.50
  M3 0.30
  M4 0.30
  M5 0.20
  M6 0.20
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# A gap takes filler of the threshold voltage beside it, so every flavour
# is listed. Decap comes first and filler closes what is left.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set tap_cell TAPCELL_ASAP7_75t_L
