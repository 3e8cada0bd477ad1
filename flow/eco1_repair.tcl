# Repair of the first ECO's layout, for one mode at one corner a session:
# design rules and setup at the slow corner, then hold. No v1.1 cell may
# change, so every one of them is held, and only added cells and buffers move.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]
set mode $::env(DLT_MODE)
set corner $::env(CORNERS)
# Sign-off's extraction read hold into the SRAM data pins 3.7 ps under this
# session's (run R9: 6.3 against 10.0 ps), so the repair aims at 14 ps.
set margin [expr {[env_var_exists_and_non_empty DLT_HOLD_MARGIN] ? $::env(DLT_HOLD_MARGIN) : 14}]
# With the scope touched, only the ends in the cones that the ECO added or
# changed are repaired, and the base's own ends stay as they were.
set scope [expr {[env_var_exists_and_non_empty DLT_ECO_REPAIR_SCOPE] ? $::env(DLT_ECO_REPAIR_SCOPE) : "all"}]
if {$scope ni {all touched}} {
  utl::error FLW 955 "DLT_ECO_REPAIR_SCOPE is $scope, where all or touched is expected."
}
set project [file normalize [file join [file dirname [info script]] ..]]
set stem $::env(REPORTS_DIR)/eco1_${mode}_${corner}
set output $::env(RESULTS_DIR)/5_4_eco1_${mode}_${corner}.odb

read_db $::env(DLT_LAYOUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Cells of the v1.1 layout
set start_cells {}
set handle [open $::env(DLT_START_CELLS) r]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $handle

# Fillers go back in after routing, so that legalization sees the free sites.
remove_fillers

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stem.spef
  read_spef $::stem.spef
  file delete $::stem.spef
}

proc hold_ends {} {
  find_timing_paths -path_delay min -slack_max $::margin -group_path_count 1000000 -endpoint_path_count 1
}

proc measure {} {
  set missed 0
  set ends [hold_ends]
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr missed
    }
  }
  list [sta::worst_slack -min] [sta::worst_slack -max] [llength $ends] $missed
}

proc write_report {lines} {
  set handle [open $::stem.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# The mode as sign-off times it
# Parasitics come before the constraints, because the port delays take the
# register nearest the mean clock arrival as their reference. Each mode has a
# session of its own, since a second mode read into the same session was
# timed wrongly.
extract
unset -nocomplain ::env(DLT_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [file join $project constraints $mode.sdc]

# Slews at the fast corner
# The hold repair may size a buffer down to a hold cell whose slew meets the
# limit at FF and misses it at SS, as on 42 pins of run T35. Where the
# release sets DLT_FAST_MAX_SLEW (ps), the fast sessions hold slews to it.
if {$::env(CORNERS) eq "fast" && [env_var_exists_and_non_empty DLT_FAST_MAX_SLEW]} {
  set_max_transition $::env(DLT_FAST_MAX_SLEW) [current_design]
}
set before [measure]
lassign $before hold_before setup_before under

set title [format "%s mode, %s corner, hold margin %s ps" $mode $corner $margin]
proc drv_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set drv_before [drv_count]

# Ends touched by the ECO
# The cells that are not in the v1.1 layout are added. A v1.1 cell that
# drives an added cell or is driven by one is reconnected: the patched D and
# scan inputs, the scan members and patch registers that feed added logic,
# and the loads that a repair buffer took over. Touched are the ends on
# these cells and every end that they reach. Clock nets are left out, as
# the clock network stays as built.
if {$scope eq "touched"} {
  set added_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      dict set added_cells [$inst getName] 1
    }
  }
  set reconnected {}
  foreach name [dict keys $added_cells] {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $start_cells $other_name] &&
            (([$term isOutputSignal] && [$other isInputSignal]) || ([$term isInputSignal] && [$other isOutputSignal]))} {
          dict set reconnected $other_name 1
        }
      }
    }
  }
  set touched {}
  set seeds [get_pins -of_objects [get_cells [concat [dict keys $added_cells] [dict keys $reconnected]]]]
  foreach pin [get_fanout -from $seeds -endpoints_only] {
    dict set touched $pin 1
  }

  # Every other end is hidden from the repair by false paths set in this
  # session alone. They name the data edge at the end, so that taking them
  # back cannot match the constraints' own exceptions, which name none.
  set untouched {}
  set touched_count 0
  foreach pin [sta::endpoints] {
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"} {
      continue
    }
    if {[dict exists $touched $pin]} {
      incr touched_count
    } else {
      lappend untouched $pin
    }
  }
  utl::info FLW 956 "[dict size $added_cells] added and [dict size $reconnected] reconnected cells,\
    $touched_count touched ends, [llength $untouched] left out of the repair."
}

proc hide_untouched {side} {
  if {$::scope eq "touched"} {
    set_false_path -$side -rise_to $::untouched
    set_false_path -$side -fall_to $::untouched
  }
}

proc show_untouched {side} {
  if {$::scope eq "touched"} {
    unset_path_exceptions -$side -rise_to $::untouched
    unset_path_exceptions -$side -fall_to $::untouched
  }
}

# Touched ends alone, as the repair sees them
set setup_seen $setup_before
if {$scope eq "touched"} {
  hide_untouched setup
  set setup_seen [sta::worst_slack -max]
  show_untouched setup
  hide_untouched hold
  set touched_before [measure]
  lassign $touched_before - - under
}

# The added paths leave the routed layout with little setup slack at SS, so
# the slow sessions repair them to a margin that covers the 3 ps seen between
# this session's timer and sign-off's.
set setup_margin 30
if {$under == 0 && ($corner ne "slow" || ($setup_seen >= $setup_margin && $drv_before == 0))} {
  file copy -force $::env(DLT_LAYOUT) $output
  set lines [list $title \
    [format "worst hold slack %.1f ps, setup slack %.1f ps: nothing to repair, layout unchanged" \
      $hold_before $setup_before]]
  if {$scope eq "touched"} {
    lappend lines [format "touched ends only (%d): worst hold slack %.1f ps, setup slack %.1f ps;\
      %d base ends under the margin left as they are" \
      $touched_count [lindex $touched_before 0] $setup_seen [lindex $before 2]]
  }
  lappend lines [format "run time %d s" [expr {[clock seconds] - $started}]] ""
  write_report $lines
  exit
}

# The clock network stays as built: its nets and the cells that drive them.
# The database keeps these marks, so they come off before it is written.
set clock_objects {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_objects $net
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend clock_objects [$term getInst]
    }
  }
}
# Every cell of the v1.1 layout is held too, so that the repair can buffer
# their nets but never resize or move them.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend clock_objects $inst
  }
}
set held {}
foreach object [lsort -unique $clock_objects] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

# The repair legalizes as it sizes, so the v1.1 cells are locked as well.
set start_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}
set_dont_touch [get_cells [dict keys $start_cells]]

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  lsort $pins
}

# A pad buffer costs about 20 ps at the fast corner and 45 ps at the slow
# one, so an end gets one only with 100 ps of setup slack at this corner.
set pad_setup 100
set pad_cell $::env(HOLD_BUF_CELL)

set added 0
set resized 0
set setup_rounds 0
if {$corner eq "slow" && ($setup_seen < $setup_margin || $drv_before > 0)} {
  incr setup_rounds
  set under 1
}
set moved 0
set padded 0
set rerouted {}
set rounds 0
set violations 0
while {$under > 0 && $rounds < 3} {
  incr rounds

  # Layout before this round
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  # Repair
  global_route -start_incremental
  if {$setup_rounds > 0 && $rounds == 1} {
    hide_untouched setup
    repair_design -verbose
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_buffer_removal -skip_remap \
      -skip_gate_cloning -skip_last_gasp -verbose
    show_untouched setup
  }
  if {[env_var_exists_and_non_empty DLT_HOLD_CELLS]} {
    unset_dont_use [get_lib_cells $::env(DLT_HOLD_CELLS)]
  }
  repair_timing -hold -hold_margin $margin {*}[env_var_or_empty DLT_HOLD_REPAIR_ARGS] -verbose
  if {[env_var_exists_and_non_empty DLT_HOLD_CELLS]} {
    set_dont_use [get_lib_cells $::env(DLT_HOLD_CELLS)]
  }

  # Ends that the repair left under the margin get a buffer in front of them.
  # Ports are left out, because clk_cfg is driven by the clock tree and must
  # not get one.
  foreach end [hold_ends] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port] || [get_property $pin slack_max] < $pad_setup} {
      continue
    }
    incr padded
    insert_buffer -buffer_cell $pad_cell -load_pins [list [get_full_name $pin]] \
      -buffer_name eco_hold_pad_${rounds}_$padded -net_name eco_hold_pad_${rounds}_$padded
  }

  # Cells that the repair added, resized or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] eq [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
      continue
    } elseif {[lindex [dict get $cells_before $name] 0] ne [$inst getMaster]} {
      incr resized
    } else {
      incr moved
    }
    dict set changed $name $inst
  }
  if {[dict size $changed] == 0} {
    global_route -end_incremental
    break
  }

  # Legalize the changed cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $locked {
    if {[lrange [dict get $cells_before [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 951 "Legalization moved [$inst getName], which was locked."
    }
  }
  foreach name [dict keys $changed] {
    if {[dict exists $start_cells $name]} {
      set inst [dict get $changed $name]
      utl::error FLW 958 "The repair changed $name, a cell of the v1.1 layout: [dict get $cells_before $name] before,\
        [list [$inst getMaster] [$inst getLocation] [$inst getOrient]] after."
    }
  }

  source $project/flow/route_layers.tcl
  global_route -end_incremental -congestion_report_file $stem.congestion.rpt

  # Nets whose pins changed, or that reach a changed cell, are routed again.
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$term getInst] getName]]
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted $name 1
    }
  }

  detailed_route -output_drc $stem.drc.rpt -droute_end_iter 64 -verbose 1
  set handle [open $stem.drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    utl::error FLW 952 "The router left $violations violations after the ECO, see $stem.drc.rpt."
  }
  if {![design_is_routed]} {
    utl::error FLW 953 "Nets are left unrouted after the ECO."
  }

  extract
  set under [lindex [measure] 2]
}

filler_placement $::env(FILL_CELLS)
check_placement

# Timing after the ECO
if {$scope eq "touched"} {
  hide_untouched setup
  set touched_setup_after [sta::worst_slack -max]
  show_untouched setup
  set touched_after [measure]
  show_untouched hold
}
set after [measure]
lassign $after hold_after setup_after

# Setup at the slow corner must be met.
if {$corner eq "slow" && $setup_after < 0.0} {
  utl::error FLW 954 [format "The ECO takes %s setup slack at the slow corner to %.1f ps." $mode $setup_after]
}

unset_dont_touch [get_cells [dict keys $start_cells]]
foreach inst $start_locked {
  $inst setPlacementStatus PLACED
}
foreach object $held {
  $object setDoNotTouch 0
}
write_db $output

set lines [list $title \
  [format "%-28s %8s %8s" "" before after] \
  [format "%-28s %8.1f %8.1f" "worst hold slack (ps)" $hold_before $hold_after] \
  [format "%-28s %8.1f %8.1f" "worst setup slack (ps)" $setup_before $setup_after] \
  [format "%-28s %8d %8d" "slew, cap, fanout misses" $drv_before [drv_count]] \
  [format "%-28s %8d %8d" "hold ends under the margin" [lindex $before 2] [lindex $after 2]] \
  [format "%-28s %8d %8d" "hold ends missed" [lindex $before 3] [lindex $after 3]]]
if {$scope eq "touched"} {
  lappend lines \
    [format "%-28s %8d" "touched ends" $touched_count] \
    [format "%-28s %8.1f %8.1f" "touched worst hold (ps)" [lindex $touched_before 0] [lindex $touched_after 0]] \
    [format "%-28s %8.1f %8.1f" "touched worst setup (ps)" $setup_seen $touched_setup_after] \
    [format "%-28s %8d %8d" "touched under the margin" [lindex $touched_before 2] [lindex $touched_after 2]] \
    [format "%-28s %8d %8d" "touched missed" [lindex $touched_before 3] [lindex $touched_after 3]]
}
lappend lines \
  [format "%-28s %8d" "cells added" $added] \
  [format "%-28s %8d" "pad buffers among them" $padded] \
  [format "%-28s %8d" "cells resized" $resized] \
  [format "%-28s %8d" "cells moved by the repair" $moved] \
  [format "%-28s %8d" "repair rounds" $rounds] \
  [format "%-28s %8d" "nets routed again" [dict size $rerouted]] \
  [format "%-28s %8d" "router violations" $violations] \
  [format "%-28s %8d" "run time (s)" [expr {[clock seconds] - $started}]]
foreach end [lrange [hold_ends] 0 19] {
  lappend lines [format "under the margin: %s %.1f ps" \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
lappend lines ""
write_report $lines
