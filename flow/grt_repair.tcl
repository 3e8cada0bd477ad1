# Global routing of release 1.3: capacity settings, setup repair alone, and
# power recovery on the global routes

source [file join [file dirname [info script]] route_layers.tcl]

# Hold is repaired on the routed layout, with extracted parasitics and the
# hold cells. Repaired on the global routes as well, it took 1,340 buffers
# where the routed repair then needed 285 without them (runs T29, T30).
if {[info commands ::repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper {args} {
    repair_timing_both -setup {*}$args
  }
}

# Power recovery
# Cells off the critical paths are sized down and moved to a higher
# threshold, keeping the setup slack that DLT_RECOVER_SETUP_MARGIN gives
# (ps). The stock step reads power with no corner named, which stops a
# session that has two.
proc ::recover_power_helper {} {
  if {![env_var_exists_and_non_empty DLT_RECOVER_POWER]} {
    return
  }
  log_cmd repair_timing -recover_power $::env(DLT_RECOVER_POWER) \
    -setup_margin $::env(DLT_RECOVER_SETUP_MARGIN) -verbose
}
