# Load and store mantissas between the port column and the tiles, before
# global placement
#
# Each mantissa bit is one long wire over its own tile row, with a driver
# at each end: in the column beside the load register, and beside the
# tile's pin for the store. The wire is kept from further buffering
# (dont_touch), so that the placer does not pull its buffers into the
# spine: on an earlier placement, 639 of the 1,201 nets within the spine at
# x = 150 um were mantissa wires. Each path has a whole cycle, so only the
# slew at the far end counts. A wire whose tile pin lies east of
# MANTISSA_FAR_X (um; the column is on the west edge) gets the stronger
# MANTISSA_FAR_DRIVER_CELL: with BUFx6f, the wires of lanes 7 and 15
# reached 320 to 374 ps of slew at SS on an all-M6 estimate. The column's
# registers are not placed yet, so the pin's x stands for the wire's
# length.
#
# A wire to a tile pin east of the repeater bay (floorplan.tcl) also gets
# one MANTISSA_REPEATER_CELL in the bay, which takes over the wire's far
# end. Without them the 348 wires over about 200 um ended with up to
# 1.10 ns of slew at SS, and a 366 um wire almost all on M6 with 0.75 ns
# (runs/top_route_sixth.rst). The bay's region holds each repeater to the
# bay; the placer chooses its height.
global block driver_master far_master port_group bay_group bay_x rep_master
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster $::env(MANTISSA_DRIVER_CELL)]
if {$driver_master eq "NULL"} {
  utl::error FLW 990 "No cell $::env(MANTISSA_DRIVER_CELL)."
}
set far_master [[ord::get_db] findMaster $::env(MANTISSA_FAR_DRIVER_CELL)]
if {$far_master eq "NULL"} {
  utl::error FLW 995 "No cell $::env(MANTISSA_FAR_DRIVER_CELL)."
}
set port_group [$block findGroup port_column]
if {$port_group eq "NULL"} {
  utl::error FLW 991 "No port_column group."
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# x of an iterm in um
proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}

# A driver named NAME that takes over the loads LOADS of NET, on a new net
# NAME_net (a wire and a cell of one name would break the netlist). The
# tile pin's x in um, PIN_X, chooses the driver cell.
# A load wire that ends at a repeater in the bay (FAR 1) gets the stronger
# cell too: with BUFx6f, 39 such wires of 150 to 250 um reached up to
# 0.387 ns of slew at the repeater's input (runs/top_route_eighth.rst).
proc split_net {net loads name pin_x {far 0}} {
  set master [expr {$far || $pin_x > $::env(MANTISSA_FAR_X) ? $::far_master : $::driver_master}]
  if {$master eq $::far_master} {
    incr ::far_drivers
  }
  set inst [odb::dbInst_create $::block $master $name]
  set wire [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $wire
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $wire
  }
  set driver [driver_of $net]
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $wire setDoNotTouch 1
  return $inst
}

# repeaters: a wire to a tile pin east of the bay gets one in the bay
set bay_group [$block findGroup repeater_bay]
if {$bay_group eq "NULL"} {
  utl::error FLW 1014 "No repeater_bay group."
}
set rep_master [[ord::get_db] findMaster $::env(MANTISSA_REPEATER_CELL)]
if {$rep_master eq "NULL"} {
  utl::error FLW 1015 "No cell $::env(MANTISSA_REPEATER_CELL)."
}
set bay_box [lindex [[$bay_group getRegion] getBoundaries] 0]
set bay_x [ord::dbu_to_microns [$bay_box xMax]]
set ::repeaters 0
proc add_repeater {driver pin_x kind number} {
  if {$pin_x <= $::bay_x} {
    return
  }
  set net [[$driver findITerm Y] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend far $iterm
    }
  }
  $net setDoNotTouch 0
  set name mantissa_rep_${kind}_$number
  set inst [odb::dbInst_create $::block $::rep_master $name]
  set wire [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $wire
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $wire
  }
  $wire setDoNotTouch 1
  $net setDoNotTouch 1
  $::bay_group addInst $inst
  incr ::repeaters
}

set loads_split 0
set stores_split 0
set ::far_drivers 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "vpu_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # load: the cell at the tile's pin takes the long wire from a driver
    # beside the column register
    if {[string match ld_mant* $pin]} {
      set end [[driver_of $net] getInst]
      if {[$end getGroup] eq $port_group} {
        utl::warn FLW 994 "[$tile getName]/$pin is driven from the column without a cell at the tile."
        continue
      }
      set input [signal_input $end]
      set long [$input getNet]
      set source [driver_of $long]
      if {$source eq "NULL" || [[$source getInst] getGroup] ne $port_group} {
        utl::warn FLW 992 "[$tile getName]/$pin is not fed from the port column."
        continue
      }
      set driver [split_net $long [list $input] mantissa_load_$loads_split [pin_x $iterm] \
        [expr {[pin_x $iterm] > $::bay_x}]]
      $port_group addInst $driver
      add_repeater $driver [pin_x $iterm] load $loads_split
      incr loads_split
    }

    # store: a driver beside the tile's pin takes every load of the wire
    if {[string match st_mant* $pin]} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set driver [split_net $net $loads mantissa_store_$stores_split [pin_x $iterm]]
      add_repeater $driver [pin_x $iterm] store $stores_split
      incr stores_split
    }
  }
}
if {$::repeaters != $::env(MANTISSA_REPEATERS)} {
  utl::error FLW 1016 "$::repeaters mantissa repeaters in the bay, expected $::env(MANTISSA_REPEATERS)."
}
utl::info FLW 996 "$::repeaters mantissa repeaters ($::env(MANTISSA_REPEATER_CELL)) in the bay, for the tile\
  pins east of x = $bay_x um."
utl::info FLW 993 "Mantissa wires with a driver at each end: $loads_split loads, $stores_split stores,\
  $::far_drivers of them with $::env(MANTISSA_FAR_DRIVER_CELL) (tile pins east of $::env(MANTISSA_FAR_X) um and load\
  wires into the bay)."
