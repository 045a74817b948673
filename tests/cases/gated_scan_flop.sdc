# gated_scan_flop in scan shift (ps)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Scan enable
# Held high as in the top's shift mode. With the stock SEQ libraries the gate then passes no
# clock edge, and the flip-flop is unclocked.
set_case_analysis 1 [get_ports scan_en]

# Ports
set_input_delay -clock clk -max 4000 [get_ports {enable d si}]
set_input_delay -clock clk -min 100 [get_ports {enable d si}]
set_output_delay -clock clk -max 4000 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
