# Lane tile pins, all on the south edge that faces the spine
source [file join [file dirname [file normalize [info script]]] .. lib.tcl]

# From west to east: the lane's data toward the port column, the exponent
# loop and packing, clock, reset and stall at the centre, the decoded
# operation, and scan at the east end.
pin_group bottom 0.02 0.21 ld_mant* st_mant*
pin_group bottom 0.22 0.47 acc_shift* opd_shift* acc_keep opd_add loop_mask* \
  opd_zero pk_shift* pk_ovf pk_sym pk_mask* pk_nz pk_sat
pin_group bottom 0.485 0.515 reset clk stall
pin_group bottom 0.53 0.86 dec_*
pin_group bottom 0.89 0.98 scan_en scan_in* scan_out*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.096
