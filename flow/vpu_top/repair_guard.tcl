# The resizer's pin swapping, buffer removal and gate cloning reconnect
# pins to dont_touch nets and cells (the mantissa and column chain wires)
# and stop the run with ODB-0373, a known OpenROAD fault, so every
# repair_timing at the top skips all three.
if {[info commands repair_timing_swapping] eq ""} {
  rename repair_timing repair_timing_swapping
  proc repair_timing {args} {
    repair_timing_swapping {*}$args -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  }
}
