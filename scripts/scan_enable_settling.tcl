# Latest arrival of scan_en at the clock gates and the scan flops, after the pin, at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DLT_LAYOUT)

# With scan_en free, the constraints give it an input delay of 0 on core.
set ::env(DLT_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(DLT_SDC)
read_spef $::env(DLT_SPEF)

set out [open $::env(DLT_SETTLING) w]
puts $out "corner $::env(CORNERS), parasitics $::env(DLT_SPEF)"
foreach {kind pattern} {clock_gates ICG* scan_flops SDF*} {
  set cells [get_cells -quiet -filter "ref_name =~ $pattern" *]
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == SE"]
  if {![llength $pins]} {
    error "scan_enable_settling: no SE pin on $pattern cells"
  }
  with_output_to_variable text {
    report_checks -from [get_ports scan_en] -to $pins -path_delay max -digits 1 -fields {}
  }
  if {![regexp {Endpoint: (\S+)} $text -> endpoint] ||
      ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "scan_enable_settling: no path from scan_en to the $kind:\n$text"
  }
  puts $out [format "%-12s %6d pins, latest %7.1f ps at %s" $kind [llength $pins] $arrival $endpoint]
}
close $out
