# Timing paths of the sign-off layout at one mode and corner, for path_excerpts.py

# The kit's libraries warn once per timing group from an output port
suppress_message STA 1212

foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
read_db $::env(PATHS_LAYOUT)

proc read_parasitics {} {
  set handle [open $::env(PATHS_SPEF)]
  set divider ""
  while {$divider eq "" && [gets $handle line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $handle
  if {$divider eq ""} {
    error "no DIVIDER line in $::env(PATHS_SPEF)"
  }
  sta::set_path_divider $divider
  read_spef $::env(PATHS_SPEF)
  sta::set_path_divider /
}

# The port delays are placed at measured clock arrivals, so the parasitics
# must be in before the constraints are read.
read_parasitics

set ::clock_tree_built 1
unset -nocomplain ::env(DLT_SCAN_EN_FREE) ::env(DLT_VIEWS)
read_sdc $::env(PATHS_SDC)

# Sign-off's analysis settings
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Once the constraints have asked for arrivals, the timer keeps the reduced
# net models it built then, and a later set_load reaches them only when the
# parasitics are read again. Sign-off reads them twice for the same reason.
read_parasitics

# Paths, one report each
set reports $::env(PATHS_REPORTS)
close [open $reports w]
foreach request $::env(PATHS_REQUESTS) {
  lassign $request side from to
  set handle [open $reports a]
  puts $handle "### $side [list $from] [list $to]"
  close $handle
  set options [list -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
  if {[llength [get_ports -quiet $from]]} {
    lappend options -from [get_ports $from]
  } elseif {$from ne ""} {
    lappend options -from [get_cells $from]
  }
  report_checks {*}$options -to [get_pins $to] >> $reports
}

# Clock arrivals at single pins, for paths whose report leaves them out
foreach request $::env(PATHS_ARRIVALS) {
  lassign $request side pin
  set handle [open $reports a]
  puts $handle "### arrival $side [list $pin]"
  close $handle
  report_path -$side -format full_clock_expanded -digits 1 [get_pins $pin] rise >> $reports
}

# Clocks of the pins that sign-off's facts leave without one
set facts [open $::env(PATHS_FACTS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]] {
      set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
      if {[llength $clocks]} {
        puts $facts [join [concat clock_pin [get_property $pin full_name] $clocks] \t]
      }
    }
  }
}

# What drives each regional gate's enable
foreach gate $::env(PATHS_GATES) {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    error "no instance $gate"
  }
  set net [[$inst findITerm ENA] getNet]
  set driver none
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[[$term getInst] getMaster] getName]
    }
  }
  puts $facts [join [list enable_driver $gate $driver] \t]
}
close $facts
puts "path excerpts written"
