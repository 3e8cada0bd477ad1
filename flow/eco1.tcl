# First ECO (LOST_LINE) on the routed v1.1 layout: added cells at their patch
# points, clock and scan hook-up, incremental routing and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]
set project [file normalize [file join [file dirname [info script]] ..]]
set stem $::env(REPORTS_DIR)/eco1_patch
set output $::env(RESULTS_DIR)/5_3_eco1_patch.odb

read_db $::env(DLT_LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DLT_ECO_CELLS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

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

# Start state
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

# Cells of the v1.1 layout, which the repair stage holds
set handle [open $::env(DLT_START_CELLS) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $handle [$inst getName]
  }
}
close $handle

# Fillers go, so that legalization sees the free sites. The refill at the end
# names each filler by row and site, so untouched ones come back unchanged.
set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_before
  }
}
remove_fillers
global_route -start_incremental

# Patch points
# Registers by their RTL name, without the suffix that synthesis appends.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^([^$]+)\$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base]} {
    utl::error FLW 960 "Patch point $base is not in the layout."
  }
  dict get $::registers $base
}

proc register_qn {base} {
  set net [[[register $base] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Patch point $base has no QN net."
  }
  return $net
}

# Register of each input port bit
proc queue_of {q} {
  if {$q < 8} {
    return "u_banks.g_half\[[expr {$q / 4}]\].g_pair\[[expr {$q % 4}]\].u_queue"
  }
  return "u_banks.g_check\[[expr {$q - 8}]\].u_queue"
}

proc readback_bit {index} {
  expr {$index < 9 ? $index : $index + 6}
}

proc port_register {port bit} {
  switch -- $port {
    drop_valid_n { return "[queue_of $bit].dropped" }
    drop_sub_n { return "[queue_of $bit].dropped_sub" }
    drop_tag_n { return "[queue_of [expr {$bit / 3}]].dropped_tag\[[expr {$bit % 3}]\]" }
    entry_busy_n { return "u_banks.u_tracker.busy\[$bit\]" }
    entry_slot_n { return "u_banks.u_tracker.slot\[[expr {$bit / 9}]\]\[[expr {$bit % 9}]\]" }
    entry_a_older_n { return "u_banks.u_tracker.older\[[expr {$bit / 8}]\]\[[expr {$bit % 8}]\]" }
    cfg_req_n { return "u_axi.cfg_req" }
    cfg_write_n { return "u_axi.cfg_write" }
    cfg_addr_n { return "u_axi.cfg_addr\[$bit\]" }
    cfg_wdata_overflow_n { return "u_axi.cfg_wdata\[1\]" }
    cfg_wstrb_n { return "u_axi.cfg_wstrb\[$bit\]" }
    cfg_ack_n { return "u_map_control.cfg_ack" }
    read_wait_n { return "u_map_control.read_wait" }
    probe_applying_n { return "u_probe.applying" }
    rdata_next - rdata_patched { return "u_map_control.cfg_rdata\[[readback_bit $bit]\]" }
    error_next - error_patched { return "u_map_control.cfg_error" }
  }
  return ""
}

# Core reset of the bank scheduler: the copies of the reset register's QN,
# through the buffers and inverters of its tree, by polarity (1 = inverted)
set reset_copies {}
set queue [list [register_qn u_clock_control.core_delay\[5\]] 1]
while {[llength $queue] > 0} {
  set queue [lassign $queue net polarity]
  set source [driver $net]
  dict set reset_copies $net [list $polarity [center $source]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend queue [[$inst findITerm Y] getNet] $polarity
    } elseif {[regexp {^INV} $master]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {1 - $polarity}]
    }
  }
}

# Port nets and the anchors that pull the added cells toward their logic
set port_nets {}
set anchors {}
set patched_pins {}
foreach {port direction low high} $eco_ports {
  for {set bit $low} {$bit <= $high} {incr bit} {
    set base [port_register $port $bit]
    if {$port eq "clk"} {
      continue
    } elseif {$port eq "reset_n"} {
      continue
    } elseif {$base eq ""} {
      utl::error FLW 962 "Port $port of the added logic has no patch point."
    } elseif {$direction eq "output"} {
      set pin [[register $base] findITerm D]
      set net [odb::dbNet_create $block eco1_${port}_$bit]
      dict set patched_pins $net $pin
    } elseif {$port in {rdata_next error_next}} {
      set net [[[register $base] findITerm D] getNet]
    } else {
      set net [register_qn $base]
    }
    dict set port_nets "$port $bit" $net
    dict set anchors "$port $bit" [center [register $base]]
  }
}

# Reset copy nearest the tracker's entries, inverted like reset_n
set tracker [center [register u_banks.u_tracker.busy\[0\]]]
set best ""
foreach {net facts} $reset_copies {
  lassign $facts polarity location
  if {$polarity != 1} {
    continue
  }
  set gap [distance $location $tracker]
  if {$best eq "" || $gap < $best_gap} {
    set best $net
    set best_gap $gap
    set best_location $location
  }
}
dict set port_nets "reset_n 0" $best
dict set anchors "reset_n 0" $best_location
utl::info FLW 963 "reset_n taken from [$best getName], [expr {$best_gap / $dbu}] um from the tracker."

# Added cells
set added {}
set flops {}
set internal {}
foreach cell $eco_cells {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    # Brackets are escaped as in the v1.1 names, or the DEF reads them as bus
    # bits and extraction loses the flops' pins.
    set name u_banks.u_tracker.[string map {[ \\[ ] \\]} $name]
  } else {
    set master [$db findMaster $master_name]
    set name eco1_$name
  }
  if {$master eq "NULL"} {
    utl::error FLW 964 "No master for $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set added $name $inst
  foreach {pin reference} $pins {
    lassign $reference kind what bit
    if {$kind eq "port"} {
      if {$what eq "clk"} {
        lappend flops $inst
        continue
      }
      set net [dict get $port_nets "$what $bit"]
    } else {
      if {![dict exists $internal $what]} {
        dict set internal $what [odb::dbNet_create $block eco1_net_[string trim $what _]]
      }
      set net [dict get $internal $what]
    }
    [$inst findITerm $pin] connect $net
  }
}

# The D inputs of the read data and error registers move to the patched nets.
dict for {net pin} $patched_pins {
  $pin disconnect
  $pin connect $net
}
utl::info FLW 965 "[dict size $added] cells added, [llength $flops] of them flops, [dict size $patched_pins] D inputs patched."

# Placement
# Each added cell starts at the mean of the patch points it reaches, and then
# moves toward the mean of its neighbours, so that cells between two groups
# of patch points sit between them.
set position {}
set all_anchors [dict values $anchors]
set mean_x [expr {[tcl::mathop::+ {*}[lmap a $all_anchors {lindex $a 0}]] / [llength $all_anchors]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap a $all_anchors {lindex $a 1}]] / [llength $all_anchors]}]
set port_of_net {}
dict for {key net} $port_nets {
  dict lappend port_of_net $net $key
}
dict for {name inst} $added {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [dict exists $port_of_net $net]} {
      foreach key [dict get $port_of_net $net] {
        lappend points [dict get $anchors $key]
      }
    }
  }
  if {[llength $points] > 0} {
    dict set position $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                                  [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  } else {
    dict set position $name [list $mean_x $mean_y]
  }
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [[$term getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[dict exists $port_of_net $net]} {
        foreach key [dict get $port_of_net $net] {
          lappend xs [lindex [dict get $anchors $key] 0]
          lappend ys [lindex [dict get $anchors $key] 1]
        }
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $position $other_name]} {
          lappend xs [lindex [dict get $position $other_name] 0]
          lappend ys [lindex [dict get $position $other_name] 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
set core [$block getCoreArea]
dict for {name inst} $added {
  lassign [dict get $position $name] x y
  set x [expr {max([$core xMin], min(int($x), [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(int($y), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the added cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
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
    utl::error FLW 966 "Legalization moved [$inst getName], which was locked."
  }
}
set displacement 0
dict for {name inst} $added {
  set displacement [expr {max($displacement, [distance [center $inst] [dict get $position $name]])}]
}
utl::info FLW 967 [format "Added cells legalized, at most %.1f um from their aim." [expr {double($displacement) / $dbu}]]

# Clock
# Each added flop takes the nearest clk_banks leaf that no local gate drives.
# The map control that owns STATUS runs on clk_banks, whose gate is open for
# every drop, register access and reset.
set gate NULL
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "u_clock_control.u_gate_banks.u_icg"} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  utl::error FLW 973 "The banks gate u_clock_control.u_gate_banks.u_icg is not in the layout."
}
set leaves {}
set queue [list [[$gate findITerm GCLK] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set sinks 0
  set macro 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[[$term getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      lappend queue [[[$term getInst] findITerm Y] getNet]
    } elseif {[string match SDF* $master]} {
      incr sinks
    } elseif {[string match fake* $master]} {
      set macro 1
    }
  }
  if {$sinks > 0 && !$macro} {
    dict set leaves $net [list [center [driver $net]] 0]
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 968 "No clk_banks leaf without a local gate was found."
}

# Leaves by arrival
# Where a release sets DLT_ECO_LEAF_LATEST, only leaves whose registers all
# arrive by then at SS on the base's clock report take added flops, up to
# DLT_ECO_LEAF_FLOPS each. The nearest leaves can be the latest of the banks
# tree, and an added flop comes 6 to 11 ps after its leaf's registers.
set leaf_limit 3
set leaf_latest {}
if {[info exists ::env(DLT_ECO_LEAF_LATEST)]} {
  set leaf_limit $::env(DLT_ECO_LEAF_FLOPS)
  set handle [open $::env(DLT_ECO_ARRIVALS)]
  set text [read $handle]
  close $handle
  set arrival {}
  foreach {match pin value} [regexp -all -inline {"([^"]+/CLK)": ([0-9.]+)} $text] {
    dict set arrival [string map {\\\\ \\} $pin] $value
  }
  dict for {net facts} $leaves {
    set latest 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![string match SDF* [[[$term getInst] getMaster] getName]]} {
        continue
      }
      set pin [[$term getInst] getName]/CLK
      if {![dict exists $arrival $pin]} {
        utl::error FLW 987 "The base's clock report has no arrival for $pin."
      }
      set latest [expr {max($latest, [dict get $arrival $pin])}]
    }
    dict set leaf_latest $net $latest
    if {$latest > $::env(DLT_ECO_LEAF_LATEST)} {
      dict unset leaves $net
    }
  }
  utl::info FLW 988 "[dict size $leaves] clk_banks leaves arrive by $::env(DLT_ECO_LEAF_LATEST) ps."
}
set clock_table {}
foreach flop $flops {
  set location [center $flop]
  set best ""
  dict for {net facts} $leaves {
    lassign $facts place count
    if {$count >= $leaf_limit} {
      continue
    }
    set gap [distance $place $location]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 989 "No clk_banks leaf has room for [$flop getName]."
  }
  [$flop findITerm CLK] connect $best
  dict set leaves $best [list [lindex [dict get $leaves $best] 0] [expr {[lindex [dict get $leaves $best] 1] + 1}]]
  set row [format "%s\t%s\t%.1f" [$flop getName] [$best getName] [expr {double($best_gap) / $dbu}]]
  if {[dict exists $leaf_latest $best]} {
    append row [format "\t%.1f" [dict get $leaf_latest $best]]
  }
  lappend clock_table $row
}

# Scan
# Chains are traced from their scan_in pins through buffers and the inverter
# pairs that timing repair put on some links. The
# core chains (0 to 14) must stay within one flop of each other, so each
# takes its share, and each flop goes after the chain member nearest to it.
proc next_scan_pin {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chain_file [open $::env(DLT_CHAINS_IN) r]
set chain_header [gets $chain_file]
set chain_rows {}
while {[gets $chain_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chain_rows [split $line "\t"]
  }
}
close $chain_file
set core_chains {}
set members {}
foreach row $chain_rows {
  lassign $row index clock length
  set port [$block findBTerm "scan_in\[$index\]"]
  set order {}
  set pins [next_scan_pin [$port getNet]]
  while {[llength $pins] == 1} {
    set flop [[lindex $pins 0] getInst]
    lappend order $flop
    set pins [next_scan_pin [[$flop findITerm QN] getNet]]
  }
  if {[llength $pins] != 0 || [llength $order] != $length} {
    utl::error FLW 969 "Chain $index traced to [llength $order] flops, the table gives $length."
  }
  dict set members $index $order
  if {$clock eq "clk_core"} {
    lappend core_chains $index
  }
}

# Shares: every core chain ends within one flop of the others.
set total [llength $flops]
foreach index $core_chains {
  incr total [llength [dict get $members $index]]
}
set low [expr {$total / [llength $core_chains]}]
set high_count [expr {$total % [llength $core_chains]}]
set shares {}
set by_length [lsort -integer -index 1 [lmap index $core_chains {list $index [llength [dict get $members $index]]}]]
set rank 0
foreach entry [lsort -integer -decreasing -index 1 $by_length] {
  lassign $entry index length
  set target [expr {$rank < $high_count ? $low + 1 : $low}]
  dict set shares $index [expr {$target - $length}]
  incr rank
}
dict for {index share} $shares {
  if {$share < 0} {
    utl::error FLW 970 "Chain $index is already longer than its share allows."
  }
}

# Distance from each flop to the nearest member of each chain
set nearest {}
foreach flop $flops {
  set location [center $flop]
  foreach index $core_chains {
    set best ""
    foreach member [lrange [dict get $members $index] 0 end-1] {
      set gap [distance [center $member] $location]
      if {$best eq "" || $gap < $best_gap} {
        set best $member
        set best_gap $gap
      }
    }
    dict set nearest [$flop getName] $index [list $best_gap [$best getName]]
  }
}

set placed_in {}
if {[env_var_equals DLT_ECO_SCAN_NEAREST 1]} {
  # Flop to chain by least cost matching
  # The greedy order below leaves the last flops only far chains, so here
  # every flop is matched to a chain slot at once. Each core chain ends with
  # low or low + 1 members, high_count of them with low + 1, so a chain has
  # the slots up to low and one optional slot. Dummy rows take the optional
  # slots that stay free. The worst link is made as short as it can be
  # first, then the total within that bound.
  set slot_chains {}
  set optional {}
  set extras $high_count
  foreach index $core_chains {
    set length [llength [dict get $members $index]]
    if {$length > $low + 1} {
      utl::error FLW 976 "Chain $index is already longer than its share allows."
    } elseif {$length == $low + 1} {
      incr extras -1
      continue
    }
    for {set slot $length} {$slot < $low} {incr slot} {
      lappend slot_chains $index
    }
    lappend optional $index
  }
  set mandatory [llength $slot_chains]
  lappend slot_chains {*}$optional
  set dummies [expr {[llength $optional] - $extras}]
  if {$mandatory + $extras != [llength $flops] || $dummies < 0} {
    utl::error FLW 977 "The chain shares do not add up to the [llength $flops] added flops."
  }

  set size [llength $slot_chains]
  set gaps {}
  foreach flop $flops {
    foreach index $slot_chains {
      lappend gaps [lindex [dict get $nearest [$flop getName] $index] 0]
    }
  }
  set gaps [lsort -integer -unique $gaps]
  set forbidden [expr {[lindex $gaps end] * ($size + 1) + 1}]

  # Cost rows for a bound on the worst link
  proc slot_costs {bound} {
    set rows {}
    foreach flop $::flops {
      set row {}
      foreach index $::slot_chains {
        set gap [lindex [dict get $::nearest [$flop getName] $index] 0]
        lappend row [expr {$gap <= $bound ? $gap : $::forbidden}]
      }
      lappend rows $row
    }
    for {set dummy 0} {$dummy < $::dummies} {incr dummy} {
      lappend rows [concat [lrepeat $::mandatory $::forbidden] [lrepeat [expr {$::size - $::mandatory}] 0]]
    }
    return $rows
  }

  # Square assignment of least total cost, by shortest augmenting paths with
  # row and column potentials; returns the row given each column
  proc least_cost_assignment {costs} {
    set n [llength $costs]
    set infinity [expr {1 << 62}]
    set row_potential [lrepeat [expr {$n + 1}] 0]
    set column_potential [lrepeat [expr {$n + 1}] 0]
    set owner [lrepeat [expr {$n + 1}] 0]
    set way [lrepeat [expr {$n + 1}] 0]
    for {set row 1} {$row <= $n} {incr row} {
      lset owner 0 $row
      set column 0
      set reach [lrepeat [expr {$n + 1}] $infinity]
      set used [lrepeat [expr {$n + 1}] 0]
      while 1 {
        lset used $column 1
        set current [lindex $owner $column]
        set delta $infinity
        set next 0
        set cost_row [lindex $costs [expr {$current - 1}]]
        for {set j 1} {$j <= $n} {incr j} {
          if {[lindex $used $j]} {
            continue
          }
          set reduced [expr {[lindex $cost_row [expr {$j - 1}]] - [lindex $row_potential $current] - [lindex $column_potential $j]}]
          if {$reduced < [lindex $reach $j]} {
            lset reach $j $reduced
            lset way $j $column
          }
          if {[lindex $reach $j] < $delta} {
            set delta [lindex $reach $j]
            set next $j
          }
        }
        for {set j 0} {$j <= $n} {incr j} {
          if {[lindex $used $j]} {
            set i [lindex $owner $j]
            lset row_potential $i [expr {[lindex $row_potential $i] + $delta}]
            lset column_potential $j [expr {[lindex $column_potential $j] - $delta}]
          } else {
            lset reach $j [expr {[lindex $reach $j] - $delta}]
          }
        }
        set column $next
        if {[lindex $owner $column] == 0} {
          break
        }
      }
      while {$column != 0} {
        set previous [lindex $way $column]
        lset owner $column [lindex $owner $previous]
        set column $previous
      }
    }
    lrange $owner 1 end
  }

  proc assignment_cost {costs owner} {
    set total 0
    set column 0
    foreach row $owner {
      incr total [lindex $costs [expr {$row - 1}] $column]
      incr column
    }
    return $total
  }

  # Least worst link by bisection over the distances, then least total
  set low_index 0
  set high_index [expr {[llength $gaps] - 1}]
  while {$low_index < $high_index} {
    set middle [expr {($low_index + $high_index) / 2}]
    set costs [slot_costs [lindex $gaps $middle]]
    if {[assignment_cost $costs [least_cost_assignment $costs]] < $forbidden} {
      set high_index $middle
    } else {
      set low_index [expr {$middle + 1}]
    }
  }
  set costs [slot_costs [lindex $gaps $low_index]]
  set column 0
  foreach row [least_cost_assignment $costs] {
    if {$row <= [llength $flops]} {
      set flop_name [[lindex $flops [expr {$row - 1}]] getName]
      set index [lindex $slot_chains $column]
      lassign [dict get $nearest $flop_name $index] gap member_name
      dict set placed_in $flop_name [list $index $member_name $gap]
    }
    incr column
  }
} else {
  # Flop to chain, nearest pairs first
  set pairs {}
  foreach flop $flops {
    dict for {index facts} [dict get $nearest [$flop getName]] {
      lassign $facts gap member_name
      lappend pairs [list $gap [$flop getName] $index $member_name]
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap flop_name index member_name
    if {[dict exists $placed_in $flop_name] || [dict get $shares $index] == 0} {
      continue
    }
    dict set placed_in $flop_name [list $index $member_name $gap]
    dict set shares $index [expr {[dict get $shares $index] - 1}]
  }
}
set enables {}
foreach net [$block getNets] {
  set count 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SE" && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      incr count
    }
  }
  if {$count > 0 && [driver $net] ne "NULL"} {
    dict set enables $net [list [center [driver $net]] $count]
  }
}
# The scan_en tree was built with at most 24 loads a buffer.
set enable_fanout 24
set scan_table {}
foreach flop $flops {
  lassign [dict get $placed_in [$flop getName]] index member_name gap
  set member [$block findInst $member_name]
  set pins [next_scan_pin [[$member findITerm QN] getNet]]
  set next_pin [lindex $pins 0]
  set link [$next_pin getNet]
  $next_pin disconnect
  [$flop findITerm SI] connect $link
  $next_pin connect [[$flop findITerm QN] getNet]

  set location [center $flop]
  set best ""
  dict for {net facts} $enables {
    lassign $facts place count
    if {$count >= $enable_fanout} {
      continue
    }
    set distance_to [distance $place $location]
    if {$best eq "" || $distance_to < $best_gap} {
      set best $net
      set best_gap $distance_to
    }
  }
  [$flop findITerm SE] connect $best
  dict set enables $best [list [lindex [dict get $enables $best] 0] [expr {[lindex [dict get $enables $best] 1] + 1}]]
  lappend scan_table [format "%s\t%s\t%s\t%.1f\t%s" [$flop getName] $index $member_name \
    [expr {double($gap) / $dbu}] [$best getName]]
}

# Chain table of the ECO layout
set chain_file [open $::env(DLT_CHAINS_OUT) w]
puts $chain_file $chain_header
foreach row $chain_rows {
  lassign $row index clock length first last
  set added_here 0
  foreach flop $flops {
    if {[lindex [dict get $placed_in [$flop getName]] 0] == $index} {
      incr added_here
    }
  }
  puts $chain_file [join [list $index $clock [expr {$length + $added_here}] $first $last] "\t"]
}
close $chain_file

# Timing of the added logic on the placement
# The added cells sit between patch points up to 200 um apart, and the
# synthesis sized them without wires, so design rules and setup are repaired
# before routing, with wires estimated from the placement.
# Every v1.1 cell is held, so that the repair may buffer their nets and size
# the added cells, but changes none of theirs.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# So are the v1.1 nets that the ECO leaves as they were. Estimated from the
# placement, some v1.1 paths read late, and without this the repair buffered
# them although they met timing on their routed wires.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    lappend held_nets $name
  }
}
set_dont_touch [get_nets $held_nets]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]
estimate_parasitics -placement
set setup_placed [sta::worst_slack -max]
repair_design -verbose
# Routing and extraction took 20 to 45 ps from placement slack on ASAP7
# blocks, so the repair keeps 40 ps in hand.
set setup_margin 40
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again \
  -skip_buffer_removal -skip_remap -skip_gate_cloning -skip_last_gasp -verbose
set setup_repaired [sta::worst_slack -max]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed_cells {}
foreach inst $locked {
  set before [dict get $cells_before [$inst getName]]
  if {$before ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells "[$inst getName]: [[lindex $before 0] getName] at [lindex $before 1],\
      now [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
if {[llength $changed_cells] > 0} {
  puts [join [lrange $changed_cells 0 19] \n]
  utl::error FLW 974 "The repair changed [llength $changed_cells] v1.1 cells."
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![dict exists $added [$inst getName]]} {
    incr repair_cells
  }
}
utl::info FLW 975 [format "Setup on the placement %.1f ps, after repair %.1f ps, %d repair cells." \
  $setup_placed $setup_repaired $repair_cells]
unset_dont_touch [get_cells $held]
unset_dont_touch [get_nets $held_nets]

# Routing
# Nets whose pins changed are routed again, and so are the new ones.
source $project/flow/route_layers.tcl
global_route -end_incremental -congestion_report_file $stem.congestion.rpt
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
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
  utl::error FLW 971 "The router left $violations violations after the ECO, see $stem.drc.rpt."
}
if {![design_is_routed]} {
  utl::error FLW 972 "Nets are left unrouted after the ECO."
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $output

# Report
set fillers_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_after
  }
}
set handle [open $stem.rpt w]
puts $handle "First ECO, LOST_LINE"
puts $handle [format "%-34s %8d" "cells added (logic and flops)" [dict size $added]]
puts $handle [format "%-34s %8d" "flops added" [llength $flops]]
puts $handle [format "%-34s %8d" "D inputs patched" [dict size $patched_pins]]
puts $handle [format "%-34s %8d" "repair cells before routing" $repair_cells]
puts $handle [format "%-34s %8.1f" "setup on the placement (ps)" $setup_placed]
puts $handle [format "%-34s %8.1f" "setup after its repair (ps)" $setup_repaired]
puts $handle [format "%-34s %8d" "filler cells before" $fillers_before]
puts $handle [format "%-34s %8d" "filler cells after" $fillers_after]
puts $handle [format "%-34s %8d" "nets routed again or new" [dict size $rerouted]]
puts $handle [format "%-34s %8.1f" "largest legalization move (um)" [expr {double($displacement) / $dbu}]]
puts $handle [format "%-34s %8d" "router violations" $violations]
puts $handle [format "%-34s %8d" "run time (s)" [expr {[clock seconds] - $started}]]
puts $handle "\nclock leaves of the added flops (flop, leaf net, distance um[expr {[dict size $leaf_latest] > 0 ? {, latest base register ps} : {}}])"
puts $handle [join $clock_table \n]
set links [lmap flop $flops {lindex [dict get $placed_in [$flop getName]] 2}]
puts $handle [format "\nscan insertion, %s: longest link %.1f um, total %.1f um" \
  [expr {[env_var_equals DLT_ECO_SCAN_NEAREST 1] ? "least cost matching" : "nearest pairs first"}] \
  [expr {double([tcl::mathfunc::max {*}$links]) / $dbu}] [expr {double([tcl::mathop::+ {*}$links]) / $dbu}]]
puts $handle "(flop, chain, after, distance um, scan_en net)"
puts $handle [join $scan_table \n]
close $handle
puts [exec cat $stem.rpt]
