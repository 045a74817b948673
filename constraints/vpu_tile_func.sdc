# vpu_tile, functional mode (ps, fF)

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

# Stall and reset from the spine
set_input_delay {*}$outside -max 850 [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]
set_input_delay {*}$outside -max 700 [get_ports reset]
set_input_delay {*}$outside -min 0 [get_ports reset]

# Decoded operation and load data (D stage)
set_input_delay {*}$outside -max 850 [get_ports {dec_* ld_mant}]
set_input_delay {*}$outside -min 0 [get_ports {dec_* ld_mant}]

# Exponent loop
set_input_delay {*}$outside -max 850 [get_ports {acc_shift opd_shift acc_keep opd_add}]
set_input_delay {*}$outside -min 0 [get_ports {acc_shift opd_shift acc_keep opd_add}]
set_output_delay {*}$outside -max 500 [get_ports loop_mask]
set_output_delay {*}$outside -min 0 [get_ports loop_mask]
set_output_delay {*}$outside -max 500 [get_ports opd_zero]
set_output_delay {*}$outside -min 0 [get_ports opd_zero]

# Packing (N1 out, N2 in)
set_output_delay {*}$outside -max 500 [get_ports {pk_mask pk_nz}]
set_output_delay {*}$outside -min 0 [get_ports {pk_mask pk_nz}]
set_input_delay {*}$outside -max 850 [get_ports {pk_shift pk_ovf pk_sym}]
set_input_delay {*}$outside -min 0 [get_ports {pk_shift pk_ovf pk_sym}]

# Store data and the saturation flag
set_output_delay {*}$outside -max 850 [get_ports {st_mant pk_sat}]
set_output_delay {*}$outside -min 0 [get_ports {st_mant pk_sat}]

# Scan
set_input_delay {*}$outside -max 850 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 640 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 530 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
