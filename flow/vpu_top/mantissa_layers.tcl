# Mantissa wires on M6 and M7 in global route
#
# Each load and store mantissa wire (mantissa_drivers.tcl) runs from the
# port column to a cell beside its tile's pin in the spine, up to 390 um,
# with one repeater in the bay for the far half of the row. Over the tiles only M6 and M7 are free to the top, and M6 has
# about a quarter of the average signal resistance the platform estimates
# with (setRC.tcl); the plan takes these wires on M6 over their own row and
# down on M7 to the pins. The global router instead ran them along the
# spine, where a horizontal gcell also offers M2 and M4, and its layer
# assignment put them there: on the fourth route's guides the wire into
# lane 13 reached -1.58 ns of setup, and routed alone with the flow's
# settings 741 of the 1,024 wires were longer on M2 and M4 than on M6, one
# with 1.2 ns of slew (runs/top_route_fifth.rst).
#
# The global router takes a layer range of its own only for the clock
# network's upper nets (set_routing_layers -clock), which it recognises as
# nets of type CLOCK that reach no register's clock pin. For global route
# the mantissa wires are therefore typed CLOCK, which gives them M6 and M7
# and the pins' own layers for access, and the spine's west end loses most
# of its M2 and M4 (route_layers.tcl), since the router's first,
# two-dimensional stage sees no layer ranges. Once global route has written
# its guides, the wires are typed SIGNAL again (route_post.tcl), and the
# detailed router follows the guides.

# mantissa_wires_type TYPE: sets every mantissa wire's signal type and
# returns how many it set. The wires are the dont_touch nets that
# mantissa_drivers.tcl made, named mantissa_load_N_net and
# mantissa_store_N_net, and mantissa_rep_load_N_net and
# mantissa_rep_store_N_net beyond a repeater.
proc mantissa_wires_type {type} {
  set count 0
  set chain_wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^mantissa_(rep_)?(load|store)_[0-9]+_net$} [$net getName]]} {
      if {![$net isDoNotTouch]} {
        utl::error FLW 960 "Mantissa wire [$net getName] is not dont_touch."
      }
      $net setSigType $type
      incr count
    }

    # stall and reset chains to the port column (column_chains.tcl)
    if {[regexp {^column_(stall|rst_n)_[0-9]+_net$} [$net getName]]} {
      if {![$net isDoNotTouch]} {
        utl::error FLW 1027 "Column chain wire [$net getName] is not dont_touch."
      }
      $net setSigType $type
      incr chain_wires
    }
  }
  if {$count != $::env(MANTISSA_WIRES)} {
    utl::error FLW 961 "Found $count mantissa wires, expected $::env(MANTISSA_WIRES)."
  }
  if {$chain_wires != $::env(COLUMN_CHAIN_CELLS)} {
    utl::error FLW 1025 "Found $chain_wires column chain wires, expected $::env(COLUMN_CHAIN_CELLS)."
  }
  utl::info FLW 962 "$count mantissa wires and $chain_wires column chain wires typed $type."
  return $count
}

# column_chain_rule: the column chains' wires (column_chains.tcl) get a
# non-default rule of three times the spacing on M6 and M7. Returns the
# number of wires. The width stays: the kit's deck allows no M6 or M7 of an
# even multiple of the minimum width (M6.W.3), a via must be as wide as its
# wire (V5.M6.AUX.2), and the technology's width table gives 0.032 um and
# then 0.16 um.
proc column_chain_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule column_chain]
  if {$rule eq "NULL"} {
    create_ndr -name column_chain -spacing {M6 *3 M7 *3} -width {M6 *1 M7 *1}
    set rule [$block findNonDefaultRule column_chain]
  }
  set count 0
  foreach net [$block getNets] {
    if {[regexp {^column_(stall|rst_n)_[0-9]+_net$} [$net getName]]} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  if {$count != $::env(COLUMN_CHAIN_CELLS)} {
    utl::error FLW 1046 "$count column chain wires on the column_chain rule, expected $::env(COLUMN_CHAIN_CELLS)."
  }
  utl::info FLW 1047 "$count column chain wires on the column_chain rule (three times the spacing on M6 and M7)."
  return $count
}
