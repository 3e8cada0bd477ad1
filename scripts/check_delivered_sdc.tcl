# Worst setup and hold slack of the final netlist against one delivered SDC, for check_delivered_sdc.py

if {[catch {
  foreach lib [split [string trim $::env(DLT_LIBERTY)] \n] {
    read_liberty $lib
  }
  read_verilog $::env(DLT_NETLIST)
  link_design dlt
  read_sdc $::env(DLT_SDC)
  read_spef $::env(DLT_SPEF)

  # Timer settings that an SDC cannot carry, as sign-off times
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  set_cmd_units -time ps
  report_parasitic_annotation
  puts "setup_slack_ps [worst_slack -max]"
  puts "hold_slack_ps [worst_slack -min]"

  # Worst slack at the output ports alone
  foreach {side name} {max output_setup min output_hold} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "${name}_slack_ps $worst"
  }
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3
} message]} {
  puts "Error: $message"
  exit 1
}
