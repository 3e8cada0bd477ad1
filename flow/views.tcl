# Hand-off views of the routed block, for one corner and one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A view needs exactly one corner loaded. With several, the fast model
# can get the slow corner's clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: give one corner in CORNERS, not '$corner'"
}
set mode $::env(DLT_VIEW_MODE)
if {$mode ni {func shift}} {
  error "views: DLT_VIEW_MODE must be func or shift, not '$mode'"
}
set out $::env(DLT_VIEW_DIR)
file mkdir $out

read_db $::env(DLT_LAYOUT)

# Constraints as sign-off reads them, without the port drivers
# write_timing_model can count the driving cell of the clock ports into every
# arc, which hides hold misses at the top. DLT_VIEWS skips set_driving_cell,
# so a file without that guard is refused here.
set sdc $::env(DLT_VIEW_SDC)
set file [open $sdc]
set text [read $file]
close $file
if {[regexp {set_driving_cell} $text] && ![regexp {DLT_VIEWS} $text]} {
  error "views: $sdc sets a driving cell that DLT_VIEWS does not skip"
}
set ::env(DLT_VIEWS) 1
if {$mode eq "func"} {
  unset -nocomplain ::env(DLT_SCAN_EN_FREE)
}
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics
# The timer takes the extraction only through a SPEF file. ASAP7 has one set
# of RC rules, so one SPEF serves every corner: the func session at the slow
# corner hands its file off, and the others delete theirs once read.
set name dlt_${mode}_$corner
set layout_views [expr {$mode eq "func" && $corner eq "slow"}]
if {$layout_views} {
  set spef $out/dlt.spef
} else {
  set spef $::env(RESULTS_DIR)/views_$name.spef
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
if {!$layout_views} {
  file delete $spef
}

# Timing model
write_timing_model -library_name $name -cell_name dlt $out/$name.lib

# Layout views, once
# The abstract closes every layer in use over the whole die (M1 to M7), so
# the top routes across the block on M8 and M9 only. The make recipe opens
# the keep-out in it afterwards, where the top places its sensor. The netlist has no power
# pins and no physical-only cells (taps, fillers).
if {$layout_views} {
  write_abstract_lef -bloat_occupied_layers $out/dlt.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/dlt.v
}
