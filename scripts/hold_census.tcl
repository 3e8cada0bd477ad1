# Buffer and hold path facts of a routed layout at one mode and corner, for hold_census.py

source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212

# Libraries: sign-off's own list when given, else the flow's for this corner
if {[env_var_exists_and_non_empty DLT_LIBERTY]} {
  foreach library $::env(DLT_LIBERTY) {
    read_liberty $library
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(DLT_LAYOUT)

# Sign-off's SPEF uses the timer's own divider (/).
proc read_parasitics {} {
  read_spef $::env(DLT_SPEF)
}

# The port delays sit at measured clock arrivals, so the parasitics come
# before the constraints, and again after them for the loads they set.
read_parasitics
set mode $::env(DLT_MODE)
unset -nocomplain ::env(DLT_SCAN_EN_FREE) ::env(DLT_VIEWS)
set ::clock_tree_built 1
read_sdc [file join $::env(DLT_PROJECT) constraints $mode.sdc]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics

set side $::env(DLT_SIDE)
set out $::env(DLT_CENSUS)
set pattern {^(hold|eco_hold_pad|rebuffer|load|split|wire|input|output)}

# Buffers: slack through the output and the cell's own delay
set handle [open $out.buffers.tsv w]
puts $handle [join {instance cell slack delay fanout} \t]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp $pattern $name]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    continue
  }
  set pin [get_pins $name/Y]
  set slack [get_property $pin slack_$side]
  set delay ""
  foreach edge [get_timing_edges -from [get_pins $name/A] -to $pin] {
    foreach transition {rise fall} {
      set value [get_property $edge delay_${side}_$transition]
      if {$delay eq "" || ($side eq "min" ? $value < $delay : $value > $delay)} {
        set delay $value
      }
    }
  }
  set net [$output getNet]
  set fanout [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts $handle [join [list $name [[$inst getMaster] getName] $slack $delay $fanout] \t]
}
close $handle

# Hold ends: the worst path to each end within the limit, with its clock
# terms and the hold buffers it passes
if {$side eq "min"} {
  set handle [open $out.ends.tsv w]
  puts $handle [join {endpoint startpoint launch_clock capture_clock slack arrival required capture_latency \
    hold crpr data_delay buffers} \t]
  foreach end [find_timing_paths -path_delay min -slack_max $::env(DLT_SLACK_LIMIT) \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set points [get_property $end points]
    set buffers {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name $pin]
      set cell [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[regexp {^(hold|eco_hold_pad)} $cell] && [string match */Y $name]} {
        lappend buffers $cell
      }
    }
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set data [format %.4f $data]
    puts $handle [join [list [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] \
      [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
      [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
      [get_property $end slack] [get_property [lindex $points end] arrival] [get_property $end required] \
      [sta::format_time [$end target_clk_delay] 4] [sta::format_time [$end margin] 4] \
      [sta::format_time [$end check_crpr] 4] \
      $data [join $buffers ,]] \t]
  }
  close $handle

  # Clock arrivals at the register and macro clock pins, early and late
  set handle [open $out.clocks.tsv w]
  puts $handle [join {pin clock early late} \t]
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text \n] {
      if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
        puts $handle [join [list [get_full_name $pin] $clock $early $late] \t]
      }
    }
  }
  close $handle
}
# Worst paths of the side, and full reports of chosen ends
report_checks -path_delay $side -group_path_count 3 -digits 1 > $out.worst.rpt
if {[env_var_exists_and_non_empty DLT_REPORT_ENDS]} {
  close [open $out.ends.rpt w]
  foreach pin $::env(DLT_REPORT_ENDS) {
    report_checks -path_delay $side -to [get_pins $pin] -format full_clock_expanded -digits 1 >> $out.ends.rpt
  }
}
puts "census written: $out"
