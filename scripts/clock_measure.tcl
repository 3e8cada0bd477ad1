# Clock arrivals and cell figures of a layout at one corner, for clock_report.py

source [file join [file dirname [file normalize [info script]]] .. flow clock_procs.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DLT_LAYOUT)

# Sign-off's view: scan_en held at 0 and the tree built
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
  set spef [file rootname $::env(DLT_MEASURE)].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_arrivals {pins} {
  set items {}
  foreach pin $pins {
    lappend items "[json_string $pin]: [format %.2f [clock_arrival $pin {}]]"
  }
  return "{[join $items {, }]}"
}

# Trees: each register by the gate above it
set gates {cmd ingress xbar banks read cfg}
set regions {}
set gate_pins {}
foreach gate $gates {
  set inst [$block findInst u_clock_control.u_gate_$gate.u_icg]
  lassign [clock_sinks [[$inst findITerm GCLK] getNet]] registers macros local_gates
  dict set regions $gate [list $registers $macros $local_gates]
  lappend gate_pins [$inst getName]/CLK
}
lassign [clock_sinks [[$block findBTerm clk_core] getNet]] core_all core_macros
lassign [clock_sinks [[$block findBTerm clk_cmp] getNet]] cmp_registers cmp_macros cmp_gates

set region_of {}
foreach gate $gates {
  lassign [dict get $regions $gate] registers
  foreach pin $registers {
    dict set region_of $pin $gate
  }
}
set free {}
foreach pin $core_all {
  if {![dict exists $region_of $pin]} {
    lappend free $pin
  }
}

# Registers behind a local gate, in any domain
set behind_local {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_control.* [$inst getName]]} {
    continue
  }
  lassign [clock_sinks [[$inst findITerm GCLK] getNet]] registers
  foreach pin $registers {
    dict set behind_local $pin 1
  }
}

# Cells
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    if {[string match TAPCELL* $name]} {
      set cell_area [expr {$cell_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set out [open $::env(DLT_MEASURE) w]
puts $out "{"
puts $out "\"corner\": [json_string $::env(CORNERS)],"
puts $out "\"parasitics\": [json_string $parasitics],"
puts $out "\"gates\": [json_arrivals $gate_pins],"
foreach gate $gates {
  lassign [dict get $regions $gate] registers macros
  puts $out "\"registers_$gate\": [json_arrivals $registers],"
  puts $out "\"macros_$gate\": [json_arrivals $macros],"
}
puts $out "\"registers_free\": [json_arrivals $free],"
puts $out "\"registers_cmp\": [json_arrivals $cmp_registers],"
puts $out "\"macros_cmp\": [json_arrivals $cmp_macros],"
puts $out "\"behind_local_gate\": \[[join [lmap pin [dict keys $behind_local] {json_string $pin}] {, }]\],"
foreach {interface patterns} {dfi {dfi_*} cmp {cmp_*} axi {axi_*}} {
  puts $out "\"port_registers_$interface\": \[[join [lmap pin [port_registers $patterns] {json_string $pin}] {, }]\],"
}
puts $out "\"clk_cfg\": [format %.2f [clock_arrival clk_cfg {} cfg_fwd]],"
puts $out "\"cells\": $cells,"
puts $out "\"slvt_cells\": $slvt,"
puts $out "\"cell_area_um2\": [format %.1f $cell_area],"
puts $out "\"macro_area_um2\": [format %.1f $macro_area],"
puts $out "\"keepout_um2\": [format %.1f $blocked],"
puts $out "\"die_um\": \[[expr {[$die dx] / double($dbu)}], [expr {[$die dy] / double($dbu)}]\],"
puts $out "\"core_um\": \[[expr {[$core dx] / double($dbu)}], [expr {[$core dy] / double($dbu)}]\]"
puts $out "}"
close $out
