# Min delays only: no max delay for the port margin to raise
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -min 0 [get_ports d]
