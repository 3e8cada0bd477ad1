# dlt functional mode, in ps and fF

source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
create_clock -name core -period 938 [get_ports clk_core]

# The divide gate passes every other core pulse, so cfg is high in the first
# half of every second core cycle.
create_generated_clock -name cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_control.u_gate_cfg.u_icg/GCLK]

create_generated_clock -name cfg_fwd -source [get_pins u_clock_control.u_gate_cfg.u_icg/GCLK] \
  -master_clock cfg -divide_by 1 [get_ports clk_cfg]

create_clock -name cmp -period 1250 [get_ports clk_cmp]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28.14 [get_clocks core]
set_clock_uncertainty -setup 56.28 [get_clocks {cfg cfg_fwd}]
set_clock_uncertainty -setup 37.5 [get_clocks cmp]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models are typical only, so their own delays get twice the derate.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Case analysis
# The flow leaves scan_en free so that hold repair also covers the shift
# paths. Timing sign-off holds it at 0.
if {![info exists ::env(DLT_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The hand-off timing views are written without drivers, because the model
# would count the clock port's driver into every arc.
if {![info exists ::env(DLT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports dfi_*]
set_load 10 [get_ports cmp_*]
set_load 5 [get_ports axi_*]
set_load 5 [get_ports {clk_cfg scan_out*}]

# DFI, south
set dfi_inputs [get_ports {dfi_a_* dfi_b_*}]
set outside [at_mean_arrival core]
set_input_delay {*}$outside -max 420 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs

# Compute port, north
set cmp_inputs [get_ports {cmp_req_valid cmp_req_data* cmp_rsp_ready}]
set cmp_outputs [get_ports {cmp_req_ready cmp_rsp_valid cmp_rsp_data* cmp_rsp_status* cmp_rsp_last}]
set outside [at_mean_arrival cmp]
set_input_delay {*}$outside -max 625 $cmp_inputs
set_input_delay {*}$outside -min 0 $cmp_inputs
set_output_delay {*}$outside -max 625 $cmp_outputs
set_output_delay {*}$outside -min 0 $cmp_outputs

# AXI4-Lite, west, against the forwarded clock on clk_cfg
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set outside [at_mean_arrival cfg_fwd]
set_input_delay {*}$outside -max 750 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 750 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# clk_cfg carries cfg itself. The pin is timed as data against cfg so that it
# stays constrained, while the AXI delays count from cfg_fwd on the same pin.
set_output_delay -clock cfg -max 0 [get_ports clk_cfg]
set_output_delay -clock cfg -min 0 [get_ports clk_cfg]

# Resets
# Both reset pins are asynchronous and enter two-stage synchronizers in their
# own domain, so they get a bound of one period of that domain and no hold check.
set_input_delay 0 -clock core [get_ports rst_core_n]
set_input_delay 0 -clock cmp [get_ports rst_cmp_n]
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_cmp_n]
set_false_path -hold -from [get_ports rst_cmp_n]

# Crossings between core and cmp
# The two clocks are asynchronous. Every path between them ends in a
# synchronizer or is a Gray pointer or FIFO word qualified by one, so it is
# bounded to one core period, to keep the pointer bits within one capture
# edge, and has no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_clocks core] -to [get_clocks cmp]
set_false_path -hold -from [get_clocks core] -to [get_clocks cmp]
set_max_delay 938 -ignore_clock_latency -from [get_clocks cmp] -to [get_clocks core]
set_false_path -hold -from [get_clocks cmp] -to [get_clocks core]

# Scan ports
# The SI pins stay timed with scan_en at 0, and each scan_out carries the QN
# of its chain's last flop, so both ends of a chain get half a period of its
# clock. Chains 0 to 14 hold core and cfg flops, and chain 15 the cmp flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival core]
set_input_delay {*}$outside -max 469 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 469 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

set outside [at_mean_arrival cmp]
set_input_delay {*}$outside -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# In the flow scan_en is free. It changes only between shift and capture,
# which the 100 MHz test clock paces, so its paths get half a test period.
if {[info exists ::env(DLT_SCAN_EN_FREE)]} {
  set_input_delay 0 -clock core [get_ports scan_en]
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
}
