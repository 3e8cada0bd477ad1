# Checks and figures after placement

# Supplies, now with every cell placed
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# Constraints
# Any unclocked register, unconstrained endpoint, port without a delay or
# loop stops the flow.
check_setup -verbose > $::env(REPORTS_DIR)/check_setup.rpt
set handle [open $::env(REPORTS_DIR)/check_setup.rpt r]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  utl::error FLW 921 "check_setup is not clean, see check_setup.rpt."
}

# Timing at both corners
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/place_paths_slow.rpt

# Cells and area, taps and macros apart
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $::env(REPORTS_DIR)/place_cells.txt w]
puts $handle [format "cells %d\narea_um2 %.1f" $cells $area]
close $handle
