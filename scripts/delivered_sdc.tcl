# Facts for the delivered SDC of one mode at one corner, read by delivered_sdc.py

set mode $::env(DLT_SDC_MODE)
set sdc [file normalize $::env(DLT_SDC)]
set timing $::env(DLT_SIGNOFF_TIMING)
set facts $::env(DLT_SDC_FACTS)

# Libraries and parasitics as sign-off timed this mode and corner
set file [open $timing/sta.tcl]
set script [read $file]
close $file
if {![regexp {\nset ::so::libs \[list ([^\n]*)\]\n} $script -> libs] || ![llength $libs]} {
  error "delivered_sdc: no liberty list in $timing/sta.tcl"
}
if {![regexp {\nset ::so::spef "([^"\n]+)"\n} $script -> spef]} {
  error "delivered_sdc: no parasitics in $timing/sta.tcl"
}
if {![regexp {"SIGNOFF_CORNER" "([^"]+)"} $script -> corner]} {
  error "delivered_sdc: no corner in $timing/sta.tcl"
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DLT_DEF)
foreach lib $libs {
  read_liberty $lib
}
read_spef $spef

# The project's constraints as sign-off reads them, drivers included
unset -nocomplain ::env(DLT_SCAN_EN_FREE) ::env(DLT_VIEWS)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# A load set after the first arrival query is timed only once the SPEF is
# read again, as sign-off does.
read_spef $spef

namespace eval ::delivered {
  variable calls {}
  variable objects {}
  variable references {}

  # A list of names is written as one braced group.
  proc query {command args} {
    variable objects
    set text "\[$command"
    foreach arg $args {
      if {[regexp {^[A-Za-z0-9_*?./:-]+$} $arg]} {
        append text " $arg"
      } elseif {[string is list $arg] && ![regexp {[{}\\\s]} [join $arg ""]]} {
        append text " {[join $arg]}"
      } else {
        append text " [list $arg]"
      }
    }
    append text "\]"
    dict set objects $text 1
    return $text
  }

  proc record {command words frame} {
    variable calls
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::sdc} {
      error "delivered_sdc: $command is called from outside $::sdc"
    }
    lappend calls [list [dict get $frame line] $command $words]
  }

  # The helper picks the register nearest the mean arrival. Its arrival at
  # this corner, early and late, replaces the reference pin.
  proc outside {clock} {
    variable references
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      return $words
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    set clock_object [lindex [get_clocks $clock] 0]
    set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
    sta::redirect_string_begin
    set failed [catch {report_arrival -digits 6 $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error $message
    }
    set head "($clock ^) r "
    set start [string first $head $text]
    if {$start < 0 || [scan [string range $text $start+[string length $head] end] %f:%f early late] != 2} {
      error "delivered_sdc: no rising arrival of $clock at $name"
    }
    dict set references $clock [list $name [expr {$early - $edge}] [expr {$late - $edge}]]
    return [list -clock $clock -reference_pin @$clock]
  }

  proc word {text} {
    variable objects
    if {[dict exists $objects $text]} {
      return o=$text
    }
    if {[regexp {^@(.+)$} $text -> clock]} {
      return r=$clock
    }
    return s=$text
  }
}

# Replay
# The constraints run again in an interpreter of their own, in which every
# constraint command only records its words and every object query returns
# its own text, so that the delivered file keeps the project's patterns.
set sdc_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_clock_sense set_sense
  set_timing_derate set_case_analysis set_logic_zero set_logic_one set_disable_timing
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
  set_operating_conditions set_ideal_network group_path
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_registers all_clocks
}
interp create replay
replay eval [list set ::clock_tree_built 1]
replay alias ::record ::delivered::record
replay alias at_mean_arrival ::delivered::outside
foreach query $queries {
  replay alias $query ::delivered::query $query
}
foreach command $sdc_commands {
  replay eval [list proc $command args "::record $command \$args \[info frame -1\]"]
}
replay eval {
  rename source ::original_source
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
      error "delivered_sdc: the constraints source $path, which cannot be inlined"
    }
  }
}
replay eval [list ::original_source $sdc]
interp delete replay

# The timer's own account of the constraints, for the ports that they leave out
write_sdc -no_timestamp -digits 6 [file rootname $facts].timer.sdc

# Facts
set out [open $facts w]
puts $out "source\t$sdc"
puts $out "mode\t$mode"
puts $out "corner\t$corner"
puts $out "layout\t$::env(DLT_DEF)"
foreach call $::delivered::calls {
  lassign $call line command words
  puts $out [join [concat [list call $line $command] [lmap text $words { ::delivered::word $text }]] \t]
}
dict for {clock reference} $::delivered::references {
  lassign $reference pin early late
  puts $out [join [list reference $clock $pin [format %.6f $early] [format %.6f $late]] \t]
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect tristate}} {
    continue
  }
  set pin [sta::get_port_pin_error port [get_full_name $port]]
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  puts $out [join [list port [get_full_name $port] $direction [sta::is_clock_src $pin] $constant] \t]
}
puts $out "end"
close $out
