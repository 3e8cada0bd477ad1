# Clock network helpers for cts.tcl and the clock measurement

# Clock arrival at a pin in ps, midway between early and late. An empty
# corner is for a session with one corner loaded.
proc ::clock_arrival {pin_name corner {clock {\S+}}} {
  if {[llength [get_ports -quiet $pin_name]]} {
    set pin [get_ports $pin_name]
  } else {
    set pin [get_pins $pin_name]
  }
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp "\\(${clock} \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "No rising clock arrival at $pin_name: $text"
}

proc ::mean_arrival {pin_names corner} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [clock_arrival $name $corner]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc ::net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc ::term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc ::load_pins {net} {
  return [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : [term_name $term]}}]
}

# Sinks below a clock net: registers, macro pins, and the local gates passed
# on the way. Buffers, inverters and gates are followed.
proc ::clock_sinks {net} {
  set registers {}
  set macros {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        lappend macros [term_name $term]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $cell] && [[$term getMTerm] getName] eq "CLK"} {
        lappend gates [$inst getName]
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[regexp {^(SDF|DFF)} $cell] && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers [term_name $term]
      }
    }
  }
  return [list $registers $macros $gates]
}

# Registers that capture from or launch to ports, through logic only
proc ::port_registers {port_patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $port_patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    set net [$bterm getNet]
    if {!$match || $net eq "NULL"} {
      continue
    }
    set seen [dict create [$net getName] 1]
    set nets [list $net]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        if {$input == [$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set pin [[$term getMTerm] getName]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          if {($input && $pin eq "D") || (!$input && $pin eq "QN")} {
            dict set found "[$inst getName]/CLK" 1
          }
          continue
        }
        if {[regexp {^ICG} [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {$input != [$other isOutputSignal] || [$other isSpecial]} {
            continue
          }
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
            continue
          }
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Loads split into groups no wider than span um, halving the wider side
proc ::term_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::split_group {terms span} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height) <= $span * 1000 || [llength $terms] < 2} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach term $terms x $xs y $ys {
    lappend keyed [list [expr {$axis ? $y : $x}] $term]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_group $first $span] [split_group $second $span]]
}

proc ::group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $group {
    lassign [term_xy $term] x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
  }
  set count [llength $group]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
