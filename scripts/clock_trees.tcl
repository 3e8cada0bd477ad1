# Clock tree structure of a layout: levels, buffers per level and arrivals, per tree

source [file join [file dirname [file normalize [info script]]] .. flow clock_procs.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DLT_LAYOUT)

unset -nocomplain ::env(DLT_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(DLT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(DLT_TREES)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Trees: behind each regional gate, the free-running tap and the clk_cmp pin
set roots {}
foreach gate {cmd ingress xbar banks read cfg} {
  set inst [$block findInst u_clock_control.u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    error "clock_trees: no gate u_clock_control.u_gate_$gate.u_icg"
  }
  dict set roots $gate [[$inst findITerm GCLK] getNet]
}
set free [$block findInst clock_trunk_free]
if {$free eq "NULL"} {
  error "clock_trees: no clock_trunk_free"
}
dict set roots free [[$free findITerm Y] getNet]
dict set roots cmp [[$block findBTerm clk_cmp] getNet]

set out [open $::env(DLT_TREES) w]
puts $out [format "%-8s %5s %-44s %7s %7s %9s %7s %7s %7s" tree level buffers in_min in_max registers reg_min reg_mean reg_max]
dict for {tree net} $roots {
  set level 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    set cells {}
    set inputs {}
    set registers {}
    foreach current $nets {
      foreach term [$current getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          dict incr cells [regsub {_ASAP7_75t_.*} $master {}]
          lappend inputs [clock_arrival [$inst getName]/A {}]
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend registers {*}[lindex [clock_sinks [[$inst findITerm GCLK] getNet]] 0]
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend registers [term_name $term]
        }
      }
    }
    set buffers [join [lmap {cell count} $cells {format "%d %s" $count $cell}] ", "]
    set line [format "%-8s %5d %-44s" $tree $level [expr {$buffers eq "" ? "-" : $buffers}]]
    if {[llength $inputs]} {
      append line [format " %7.1f %7.1f" [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs]]
    } else {
      append line [format " %7s %7s" - -]
    }
    if {[llength $registers]} {
      set arrivals [lmap pin $registers {clock_arrival $pin {}}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      append line [format " %9d %7.1f %7.1f %7.1f" [llength $registers] [tcl::mathfunc::min {*}$arrivals] \
        $mean [tcl::mathfunc::max {*}$arrivals]]
    } else {
      append line [format " %9d %7s %7s %7s" 0 - - -]
    }
    puts $out $line
    set nets $next
    incr level
  }
}
puts $out "parasitics $parasitics, corner $::env(CORNERS)"
close $out
