# Sweep state logic, timed alone for its mapping

create_clock -name clk -period 709 [get_ports clk]

# Inputs leave release flops and outputs feed the snapshot flops beside them
set_input_delay 120 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 150 -clock clk [all_outputs]
