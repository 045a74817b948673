# gated_scan_flop in the functional mode (ps), for the port margin's self-test

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock clk -max 400 [get_ports {enable d si}]
set_input_delay -clock clk -min 0 [get_ports {enable d si}]
set_output_delay -clock clk -max 400 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
