# Synthesis of dlt with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs and outputs come from the environment that tools/tools.mk sets.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set design_json [setting DLT_DESIGN_JSON]
set sdc [setting DLT_SDC]
set out [setting DLT_SYNTH_DIR]
set netlist [setting DLT_NETLIST]
set platform [setting PLATFORM_DIR]
file mkdir $out

set_thread_count [setting DLT_THREADS]

# Sources from design.json
set handle [open $design_json r]
set text [read $handle]
close $handle
regsub {"bench"\s*:\s*\{[^\}]*\}} $text {} text
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list]} {
  error "synth.tcl: no file list in $design_json"
}
set root [file dirname [file normalize $design_json]]
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources [file join $root $name]
}
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> include_list]} {
  foreach {-> name} [regexp -all -inline {"([^"]+)"} $include_list] {
    lappend includes -include [file join $root $name]
  }
}
regexp {"top"\s*:\s*"([^"]+)"} $text -> top

# Libraries: slow corner, LVT first so that flops take it, then RVT and SLVT.
# The macros come last because the first file sets the units.
set libraries {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libraries

# Cells
# Every flop must have a scan twin for the swap after the floorplan, so the
# Q-output and set/reset flops and the latches stay out. Flops are LVT only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}
set_dont_use {DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL DFFLQNx*_ASAP7_75t_R DFFLQNx*_ASAP7_75t_SL}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers
# Registers keep their names and are never joined or dropped, so that the
# sign-off comparison with the RTL pairs them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Inferred gates tie their test pin low. The scan swap connects them to scan_en.
# DLT_GATE_MAX_BITS, where a release's settings give it, is the most register
# bits behind one gate; without it gatesyn sizes the sets by cost and drive.
if {[info exists ::env(DLT_GATE_MAX_BITS)] && $::env(DLT_GATE_MAX_BITS) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits $::env(DLT_GATE_MAX_BITS)
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R
}

read_rtl -top $top {*}$includes {*}$sources

# The always-enabled gate of the command registers would otherwise be removed.
set_dont_touch [get_cells u_clock_control.u_gate_cmd.u_icg]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $netlist
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
