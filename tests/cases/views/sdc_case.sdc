# Delivered-style constraints of the small case, in ps and fF

set_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation

create_clock -name core -period 300 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports data_out]

set_input_delay -clock core -max 180 [get_ports data_in]
set_input_delay -clock core -min 12 [get_ports data_in]
set_output_delay -clock core -max 150 [get_ports data_out]
set_output_delay -clock core -min -20 [get_ports data_out]
