# Hold repair in shift mode, at one corner
# One test clock drives both clock pins in shift mode, so the paths between
# the core and cmp domains have a hold check there that the functional mode
# leaves out. They are repaired under the shift constraints after the tree
# stage has repaired the functional mode, one corner per session as sign-off
# times them: with both corners loaded the input delays took another
# reference register, and sign-off still found 111 misses of up to 36 ps.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slews at the fast corner
# The hold repair may size a buffer down to a hold cell whose slew meets the
# limit at FF and misses it at SS, as on 42 pins of run T35. Where the
# release sets DLT_FAST_MAX_SLEW (ps), the fast sessions hold slews to it.
if {$::env(CORNERS) eq "fast" && [env_var_exists_and_non_empty DLT_FAST_MAX_SLEW]} {
  set_max_transition $::env(DLT_FAST_MAX_SLEW) [current_design]
}

if {[env_var_exists_and_non_empty DLT_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(DLT_HOLD_CELLS)]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty DLT_HOLD_CELLS]} {
  set_dont_use [get_lib_cells $::env(DLT_HOLD_CELLS)]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/cts_shift_$::env(CORNERS).rpt w]
puts $report [format "%s shift hold wns %.1f" $::env(CORNERS) [sta::worst_slack -min]]
close $report

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
