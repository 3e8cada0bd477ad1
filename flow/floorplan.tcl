# dlt floorplan: keep-out, macro band, clock gate sites and pins

# Outline
# First synthesis: 9,649 um2 of cells with 17,311 flops. The scan swap adds
# 0.0729 um2 a flop (1,262 um2) and hold repair about 3,500 BUFx2 at the SRAM
# inputs (255 um2), so 11,166 um2 of cells. With 15,215 um2 of macros at 52%
# that is 50,732 um2, and the 900 um2 keep-out makes 51,632 um2 of core. At
# 1.3:1 the core is 259.1 x 199.3 um, snapped to 4798 sites of 0.054 um and
# 738 rows of 0.27 um. The die leaves 2.16 um (eight rows) on every side.
set die_area {0 0 263.412 203.58}
set core_area {2.16 2.16 261.252 201.42}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set core [$block getCoreArea]
if {abs([$core xMax] - round($core_ux * $dbu)) > 1 || abs([$core yMax] - round($core_uy * $dbu)) > 1} {
  utl::error FLW 901 "Core area differs from the floorplan outline."
}

proc ::to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep-out
# The top places its thermal sensor and process monitor here, so the block
# keeps out cells and every wire of its own on M1 to M7.
set keepout_lx [expr {$core_lx + 0.58 * $core_width}]
set keepout_ly [expr {$core_ly + 0.16 * $core_height}]
set keepout_ux [expr {$keepout_lx + 30.0}]
set keepout_uy [expr {$keepout_ly + 30.0}]
set keepout [list [to_dbu $keepout_lx] [to_dbu $keepout_ly] [to_dbu $keepout_ux] [to_dbu $keepout_uy]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Every wire that meets the keep-out turns at its corners, where the first
# global route overflowed. A ring of 5 um that the placer leaves nearly empty
# gives them room. It is soft, because tap cells stand in it.
set ring [to_dbu 5.0]
lassign $keepout x1 y1 x2 y2
foreach box [list \
  [list [expr {$x1 - $ring}] [expr {$y1 - $ring}] [expr {$x2 + $ring}] $y1] \
  [list [expr {$x1 - $ring}] $y2 [expr {$x2 + $ring}] [expr {$y2 + $ring}]] \
  [list [expr {$x1 - $ring}] $y1 $x1 $y2] \
  [list $x2 $y1 [expr {$x2 + $ring}] $y2]] {
  set halo [odb::dbBlockage_create $block {*}$box]
  $halo setSoft
}

# Macro band
# Five column pairs, two macros high, fill the core width. Pins are on the
# left edge of each SRAM, so the left column of a pair is mirrored and both
# face the shared channel. Half A is west, the check banks in the centre and
# half B east.
set ram_width 16.72
set ram_height 42.0
# The two SRAMs of a column stand apart by two rows, because a pin at the top
# of the lower one left no spacing to the upper one for the router.
set ram_gap 0.54
set pair_count 5
set channel [expr {($core_width - 2 * $pair_count * $ram_width) / $pair_count}]
set pair_width [expr {2 * $ram_width + $channel}]
set band_ly [expr {$core_ly + 66.42}]

proc ::place_ram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_bank_(\d+)\.} $name -> bank]} {
    set half [expr {$bank / 8}]
    set word [expr {$bank % 8}]
    set pair [expr {$half * 3 + $word / 4}]
    set column [expr {($word % 4) / 2}]
    set y [expr {$band_ly + ($word % 2) * ($ram_height + $ram_gap)}]
  } elseif {[regexp {^u_check_(\d+)\.} $name -> half]} {
    set pair 2
    set column $half
    set y $band_ly
  } else {
    continue
  }
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  set x [expr {$core_lx + $pair * $pair_width + $column * ($ram_width + $channel)}]
  place_ram $inst $x $y $orientation
  incr placed
}

# Response FIFO row in the north band, spaced for the pins on each left edge
set fifo_width 8.36
set fifo_gap 12.0
set fifo_count 5
set band_uy [expr {$band_ly + 2 * $ram_height + $ram_gap}]
set fifo_ly [expr {$band_uy + 4.32}]
set fifo_lx [expr {$core_lx + ($core_width - $fifo_count * $fifo_width - ($fifo_count - 1) * $fifo_gap) / 2}]
foreach inst [$block getInsts] {
  if {[regexp {^u_rsp_ram_(\d+)\.} [$inst getName] -> index]} {
    place_ram $inst [expr {$fifo_lx + $index * ($fifo_width + $fifo_gap)}] $fifo_ly R0
    incr placed
  }
}

if {$placed != 23} {
  utl::error FLW 902 "Placed $placed of the 23 SRAM macros."
}

# Rows
# Rows are cut around the macros here, ahead of the tap cells, so that the
# clock gates below sit in rows that stay. Rows through the keep-out and a
# 1 um margin round it are split, so that no rail of a cell row is cut short
# by the obstructions there.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set margin [to_dbu 1.0]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_x1 [expr {$keepout_x1 - $margin}]
set keepout_y1 [expr {$keepout_y1 - $margin}]
set keepout_x2 [expr {$keepout_x2 + $margin}]
set keepout_y2 [expr {$keepout_y2 + $margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
    continue
  }
  if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set left_sites [expr {($keepout_x1 - [$box xMin]) / $site_width}]
  set right_x [expr {[$box xMin] + (($keepout_x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $y $orientation HORIZONTAL $right_sites $site_width
  }
}

# Clock gate sites
# The trunk runs east from clk_core at the band boundary, and every site lies
# west of the keep-out. A planned arrival is the insertion target at SS less
# the latency of the region's routed subtree (runs R5 and R6: ingress 226 ps,
# crossbar 226, banks 206, read 181). The target is 330 ps, which leaves the
# banks gate, the farthest from the pin, no delay to add. The read subtree
# holds a delay buffer, so that its macros can come 40 ps early.
# cfg runs on its own clock and target, so its gate takes the trunk as it
# is. The command registers take their clock at the ingress site.
set clock_pin_y [expr {$band_ly - 1.0}]
set mid_x [expr {$core_lx + $core_width / 2}]
set gate_sites [list \
  ingress [expr {$core_lx + 0.39 * $core_width}] [expr {$core_ly + 33.0}] 104 \
  cmd     [expr {$core_lx + 0.39 * $core_width}] [expr {$core_ly + 35.0}] 104 \
  xbar    $mid_x [expr {$core_ly + 55.0}] 104 \
  banks   $mid_x [expr {$band_ly + $ram_height}] 124 \
  read    $mid_x [expr {$fifo_ly + 32.0}] 150 \
  cfg     [expr {$core_lx + 25.0}] [expr {$core_uy - 20.0}] 85]

set plan [open $::env(REPORTS_DIR)/clock_gate_plan.tsv w]
puts $plan "gate\tx_um\ty_um\tplanned_arrival_ps"
foreach {gate x y arrival} $gate_sites {
  set inst [$block findInst u_clock_control.u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    utl::error FLW 903 "No clock gate u_clock_control.u_gate_$gate.u_icg."
  }
  set row_index [expr {round(($y - $core_ly) / 0.27)}]
  set site_index [expr {round(($x - $core_lx) / 0.054)}]
  set y [expr {$core_ly + $row_index * 0.27}]
  set x [expr {$core_lx + $site_index * 0.054}]
  set orientation [expr {$row_index % 2 ? "MX" : "R0"}]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [to_dbu $x] && [to_dbu $x] < [$box xMax] && [$box yMin] == [to_dbu $y]} {
      set in_row 1
    }
  }
  if {!$in_row} {
    utl::error FLW 904 "The site of gate $gate at ($x, $y) lies in no row."
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  puts $plan [format "%s\t%.3f\t%.3f\t%d" $gate $x $y $arrival]
}
close $plan

# Pins
# DFI a on the west half and b on the east half of the south edge, the
# compute port and the cmp clock on the north edge, AXI, the core clock and
# reset and the forwarded cfg clock on the west edge, scan on the east edge.
proc ::port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set west_mid [expr {$core_lx + $core_width / 2}]
set_io_pin_constraint -pin_names [port_names {dfi_a_*}] -region bottom:$core_lx-$west_mid
set_io_pin_constraint -pin_names [port_names {dfi_b_*}] -region bottom:$west_mid-$core_ux
set_io_pin_constraint -pin_names [port_names {cmp_* clk_cmp rst_cmp_n}] -region top:*
set_io_pin_constraint -pin_names [port_names {axi_* clk_cfg}] -region left:[expr {$band_uy - 20.0}]-$core_uy
set_io_pin_constraint -pin_names [port_names {rst_core_n}] -region left:[expr {$clock_pin_y - 8.0}]-[expr {$clock_pin_y - 2.0}]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:$band_uy-$core_uy
place_pin -pin_name clk_core -layer M4 -location [list 0 $clock_pin_y] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
