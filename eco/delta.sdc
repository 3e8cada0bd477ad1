# First ECO's added logic, in ps. Its inputs are v1.1 registers and its
# outputs register D pins, but they lie up to 200 um apart across the macro
# band, so the delays leave about half the core period for the wires.
create_clock -name core -period 938 [get_ports clk]
set_input_delay 300 -clock core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 250 -clock core [all_outputs]
