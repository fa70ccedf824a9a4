# ==============================================================================
# flat_shift.sdc : flat timing additions to the shift constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Read after remosaic_top_shift.sdc. scan_en is released from case analysis
# because OpenSTA passes no rising edge through an ICG whose SE is held at 1,
# which leaves every gated register of both levels unclocked. The SI and D
# paths are then timed together at the shift period, and scan_en itself is
# timed to the SE pins. test_mode and bist_mode gate no clock and keep their
# shift values.
#
# The port budgets keep the reference register that the mode's SDC picked
# while scan_en was still held (flat_mean_arrival in scripts/flat_timing.tcl,
# over the top's registers), so they count from the mean of the top's
# ungated registers and not of all of them.
unset_case_analysis [get_ports scan_en]

# scan_en is a static pin in every mode (doc/integration.rst, section 7),
# held at 1 here by the shift constraints' case analysis. Released only so
# that the clock gates pass their edges, it must still launch no transition:
# with it free, run 16's flat session timed scan_en to the SE pins behind
# the register file's capture gate as data (hold -31.1 ps at FF against the
# top's registers), a path that no mode of sign-off times. The false path
# restores what the case analysis states, a constant scan_en, and leaves
# every path that starts at a register or at another port timed.
set_false_path -from [get_ports scan_en]
