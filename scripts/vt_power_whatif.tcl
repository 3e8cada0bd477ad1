# Power of a routed layout on sign-off's workload activity, before and after
# moving classes of standard cells from LVT to RVT masters of the same size.
# A what-if on the database in memory: nothing is written back, and timing is
# not looked at. Each class is moved on top of the classes before it, so the
# lines read as a running total.
#
# Inputs (environment):
#   DLT_LIBERTY   the TT Liberty files, sign-off's list
#   DLT_LAYOUT    the routed database
#   DLT_SPEF      sign-off's TT parasitics
#   DLT_ACTIVITY  sign-off's activity annotation of the workload (Tcl)
#   DLT_PORTS_SDC sign-off's port loads for the power run
#   DLT_CLASSES   the classes to move, in order, from: flops gates clock logic
#   DLT_WHATIF    the report to write

suppress_message STA 1212
foreach library $::env(DLT_LIBERTY) {
  read_liberty $library
}
read_db $::env(DLT_LAYOUT)
read_spef $::env(DLT_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(DLT_PORTS_SDC)
# The annotation keeps its figures in a namespace of its own.
namespace eval ::so {}
source $::env(DLT_ACTIVITY)

set block [ord::get_db_block]

# Standard-cell power in W: internal, switching, leakage, summed over the
# cells that have a Liberty model (the macros' own limits are not in it).
proc standard_cell_power {} {
  set sums {0.0 0.0 0.0}
  foreach inst [sta::network_leaf_instances] {
    if {[string match fake* [get_property $inst ref_name]]} {
      continue
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set next {}
    foreach sum $sums value [lrange $power 0 2] {
      lappend next [expr {$sum + $value}]
    }
    set sums $next
  }
  return $sums
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc class_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master] || [string match DHL* $master]} {
    return flops
  }
  if {[string match ICG* $master]} {
    return gates
  }
  if {[drives_clock $inst]} {
    return clock
  }
  return logic
}

proc move_class {class} {
  set moved 0
  set missing 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [class_of $inst] ne $class} {
      continue
    }
    set twin [[ord::get_db] findMaster [string map {_75t_L _75t_R} $master]]
    if {$twin eq "NULL"} {
      incr missing
      continue
    }
    $inst swapMaster $twin
    incr moved
  }
  list $moved $missing
}

proc line {label counts sums} {
  lassign $sums internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  format "%-8s %7s %7s %10.4f %10.4f %10.4f %10.4f" $label {*}$counts \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]
}

set lines [list "# standard-cell power (mW) on the workload at TT, LVT cells moved to RVT class by class" \
  [format "%-8s %7s %7s %10s %10s %10s %10s" class moved no_twin internal switching leakage total]]
set base [standard_cell_power]
lappend lines [line none {0 0} $base]
foreach class $::env(DLT_CLASSES) {
  if {$class ni {flops gates clock logic}} {
    utl::error FLW 960 "DLT_CLASSES names $class, where flops, gates, clock or logic is expected."
  }
  lappend lines [line $class [move_class $class] [standard_cell_power]]
}
set handle [open $::env(DLT_WHATIF) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
