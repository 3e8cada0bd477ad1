# Synthesis of an ECO's added logic with gatesyn, run as: gatesyn tools/eco_synth.tcl
# The libraries, cell limits and register policy are those of synth.tcl, so
# the added cells match the v1.1 netlist's. No clock gates are inferred: the
# added flops hang on tree leaves and take their enables as feedback muxes.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_synth.tcl: $name is not set"
  }
  return $::env($name)
}

set sources [setting DLT_ECO_SOURCES]
set top [setting DLT_ECO_TOP]
set sdc [setting DLT_ECO_SDC]
set out [setting DLT_ECO_DIR]
set platform [setting PLATFORM_DIR]
file mkdir $out

set_thread_count [setting DLT_THREADS]

set libraries {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
  }
}
read_liberty {*}$libraries

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set_dont_use {DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL DFFLQNx*_ASAP7_75t_R DFFLQNx*_ASAP7_75t_SL}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc $sdc

synthesize

write_netlist $out/delta.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
