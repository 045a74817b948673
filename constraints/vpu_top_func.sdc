# vpu_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Held low, so this mode times functional paths only; the shift mode has its own file. Flow
# stages that repair hold on the shift paths too release it in their own scripts.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# VLIW dispatch
set_input_delay {*}$outside -max 470 [get_ports {op_valid op_data}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_data}]
set_input_delay {*}$outside -max 640 [get_ports {stall flush}]
set_input_delay {*}$outside -min 0 [get_ports {stall flush}]

# Vector memory
set_input_delay {*}$outside -max 590 [get_ports {ld_valid ld_data}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_data}]
set_output_delay {*}$outside -max 530 [get_ports {st_valid st_data}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data}]

# Scalar unit
set_output_delay {*}$outside -max 470 [get_ports status]
set_output_delay {*}$outside -min 0 [get_ports status]

# Reset and scan
set_input_delay {*}$outside -max 640 [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in}]
set_output_delay {*}$outside -max 530 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
