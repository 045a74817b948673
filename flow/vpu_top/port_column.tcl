# Load and store data in the port column, after global placement
#
# Each data bit runs from its pin on the west edge through its port buffer
# (and an inverter, where the register's output is inverted) to its register.
# These cells join the column's fence and move to the height of their pin,
# so the bits cross the column without detours. Detailed placement then
# legalizes them in the fence. The new buffers also get their supplies.
set block [ord::get_db_block]
set group [$block findGroup port_column]
set fenced 0
set moved 0

# The one cell other than FROM on NET, or nothing
proc next_cell {net from} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $from && [$iterm getInst] ni $cells} {
      lappend cells [$iterm getInst]
    }
  }
  return [expr {[llength $cells] == 1 ? [lindex $cells 0] : ""}]
}

# The signal net of INST other than NET
proc other_net {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return [$iterm getNet]
    }
  }
  return ""
}

foreach bterm [$block getBTerms] {
  if {![regexp {^(ld|st)_(data|valid)} [$bterm getName]]} {
    continue
  }
  set pin_y [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]

  # Follow buffers and inverters, up to the register.
  set net [$bterm getNet]
  set from ""
  for {set step 0} {$step < 4} {incr step} {
    set cell [next_cell $net $from]
    if {$cell eq ""} {
      break
    }
    if {[$cell getGroup] eq "NULL"} {
      $group addInst $cell
      incr fenced
    }
    lassign [$cell getLocation] x y
    $cell setLocation $x [expr {$pin_y - [[$cell getMaster] getHeight] / 2}]
    incr moved
    if {[[$cell getMaster] isSequential]} {
      break
    }
    set from $cell
    set net [other_net $cell $net]
    if {$net eq ""} {
      break
    }
  }
}
utl::info FLW 926 "Fenced $fenced port buffers and moved $moved cells to their pins' heights."

# The port registers go to their pins' heights too. Global placement draws
# them towards the spine, where the tiles' mantissa pins face, and with the
# gates that column_chains.tcl then sets beside them the column's rows from
# 40 to 140 um were 95% full while its ends held about 30%; the detailed
# router spent over 40 passes there (runs/top_route_fifteenth.rst). The
# lanes' pin bands run from the row's far edge towards the spine in the
# order of their tiles from west to east, so what a load wire gains in
# height it crosses fewer tiles. The register keeps its x.
set registers 0
foreach inst [$group getInsts] {
  if {![[$inst getMaster] isSequential]
      || ![regexp {^u_spine\.u_port\.(load_q|st_data)\\?\[([0-9]+)\\?\]} [$inst getName] -> kind bit]} {
    continue
  }
  set port [expr {$kind eq "load_q" ? "ld_data" : "st_data"}]
  set bterm [$block findBTerm "$port\[$bit\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 1082 "No port $port\[$bit\] for the register [$inst getName]."
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
  incr registers
}
if {$registers != 1040} {
  utl::error FLW 1083 "Moved $registers port registers to their pins' heights, where the ports have 1,040."
}
utl::info FLW 1084 "Moved $registers port registers to their pins' heights."

global_connect
