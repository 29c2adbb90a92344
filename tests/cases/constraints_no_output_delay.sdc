create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 500 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -min 0 [delete_from_list [all_inputs] [get_ports clk]]
