# A max delay added to another, which the port margin can't set back
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 400 [get_ports d]
set_input_delay -clock clk -max 420 -add_delay [get_ports d]
