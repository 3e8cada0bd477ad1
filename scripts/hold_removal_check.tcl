# Hold at one mode and corner with a list of hold buffers taken out of the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212

foreach library $::env(DLT_LIBERTY) {
  read_liberty $library
}
read_db $::env(DLT_LAYOUT)
set block [ord::get_db_block]

# Each listed buffer's loads move to its input net. The parasitics are read
# afterwards, so a merged net keeps the extraction of its input part alone
# and lacks the wire past the old buffer, which makes its min delay smaller
# than routed: hold comes out on the safe side.
set handle [open $::env(DLT_REMOVE)]
set removed 0
set kept 0
while {[gets $handle name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    incr kept
    continue
  }
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
close $handle
puts "hold buffers taken out: $removed, kept for driving a port: $kept"

read_spef $::env(DLT_SPEF)
unset -nocomplain ::env(DLT_SCAN_EN_FREE) ::env(DLT_VIEWS)
set ::clock_tree_built 1
read_sdc [file join $::env(DLT_PROJECT) constraints $::env(DLT_MODE).sdc]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(DLT_SPEF)

set missed [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts [format "%s: worst hold slack %.1f ps, %d ends under 0 ps" $::env(DLT_MODE) [sta::worst_slack -min] [llength $missed]]
foreach end $missed {
  puts [format "  %.1f ps %s <- %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]]
}
