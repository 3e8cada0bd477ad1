# Cut by tests/cases/make_path_cases.py from run R8
create_clock -name core -period 0.938000 [get_ports {clk_core}]
create_generated_clock -name cfg -source [get_ports {clk_core}] -edges {1 2 5} [get_pins {u_clock_control.u_gate_cfg.u_icg/GCLK}]
create_generated_clock -name cfg_fwd -source [get_pins {u_clock_control.u_gate_cfg.u_icg/GCLK}] -master_clock [get_clocks {cfg}] -divide_by 1 [get_ports {clk_cfg}]
create_clock -name cmp -period 1.250000 [get_ports {clk_cmp}]
set_input_delay 0.000000 -clock [get_clocks {cmp}] -min -add_delay -reference_pin [get_pins {u_read.u_compute_port.cmp_rsp_data[248]$_DFFE_PP_/CLK}] [get_ports {cmp_req_valid}]
set_input_delay 0.625000 -clock [get_clocks {cmp}] -max -add_delay -reference_pin [get_pins {u_read.u_compute_port.cmp_rsp_data[248]$_DFFE_PP_/CLK}] [get_ports {cmp_req_valid}]
set_input_delay 0.000000 -clock [get_clocks {cmp}] -min -add_delay -reference_pin [get_pins {u_read.u_compute_port.cmp_rsp_data[248]$_DFFE_PP_/CLK}] [get_ports {cmp_rsp_ready}]
set_input_delay 0.625000 -clock [get_clocks {cmp}] -max -add_delay -reference_pin [get_pins {u_read.u_compute_port.cmp_rsp_data[248]$_DFFE_PP_/CLK}] [get_ports {cmp_rsp_ready}]
set_input_delay 0.000000 -clock [get_clocks {core}] -min -add_delay -reference_pin [get_pins {u_crossbar.lane[0][113]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.469000 -clock [get_clocks {core}] -max -add_delay -reference_pin [get_pins {u_crossbar.lane[0][113]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.000000 -clock [get_clocks {cfg_fwd}] -min -add_delay [get_ports {axi_rdata[17]}]
set_output_delay 0.750000 -clock [get_clocks {cfg_fwd}] -max -add_delay [get_ports {axi_rdata[17]}]
set_output_delay 0.000000 -clock [get_clocks {cfg_fwd}] -min -add_delay [get_ports {axi_wready}]
set_output_delay 0.750000 -clock [get_clocks {cfg_fwd}] -max -add_delay [get_ports {axi_wready}]
set_output_delay 0.000000 -clock [get_clocks {core}] -min -add_delay -reference_pin [get_pins {u_crossbar.lane[0][113]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.469000 -clock [get_clocks {core}] -max -add_delay -reference_pin [get_pins {u_crossbar.lane[0][113]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core}]\
    -to [get_clocks {cmp}] 0.938000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {cmp}]\
    -to [get_clocks {core}] 0.938000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_cmp_n}] 1.250000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}] 0.938000
set_false_path -hold\
    -from [get_clocks {core}]\
    -to [get_clocks {cmp}]
set_false_path -hold\
    -from [get_clocks {cmp}]\
    -to [get_clocks {core}]
set_false_path -hold\
    -from [list [get_ports {rst_cmp_n}]\
           [get_ports {rst_core_n}]]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
