# Mantissa repeaters to the height of their column end, after global
# placement and the column's D gates (column_chains.tcl)
#
# A wire to a tile east of the repeater bay runs from its register in the
# port column to the bay, about 198 um east, and on from the bay to the
# cell at its tile's pin over the spine. The placer may put the repeater
# anywhere between the two heights at the same wire length, and it put
# them near the spine, so the column's segment carried the vertical run
# too: the twelfth run's 73 slew misses were all far ends of the column's
# segments, 197 to 235 um long (runs/top_route_twelfth.rst). The far
# lanes' registers stand in the half of their row next to the spine, so
# each repeater moves to its column end's height: the column's segment is
# then the straight 198 um, and the bay's segment takes the vertical run,
# at most about 100 um east and 41 um down for lanes 4 and 12, and little
# vertical run for lanes 7 and 15, whose pins stand next to the spine.
# Detailed placement then legalizes the repeaters in the bay.
set block [ord::get_db_block]
set port_group [$block findGroup port_column]

# y of the first cell in the port column on NET or behind it, through at
# most four cells; "" if there is none
proc column_end_y {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 5 && $nets ne ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq $::port_group} {
          return [lindex [$inst getLocation] 1]
        }
        if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^mantissa_rep_(load|store)_[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  # a load repeater's input comes from the driver beside the register; a
  # store repeater's output goes to the register's D gate
  set pin [expr {$kind eq "load" ? "A" : "Y"}]
  set y [column_end_y [[$inst findITerm $pin] getNet]]
  if {$y eq ""} {
    utl::error FLW 1051 "[$inst getName] has no cell of the port column at its column end."
  }
  $inst setLocation [lindex [$inst getLocation] 0] $y
  incr moved
}
if {$moved != $::env(MANTISSA_REPEATERS)} {
  utl::error FLW 1052 "Moved $moved mantissa repeaters, expected $::env(MANTISSA_REPEATERS)."
}
utl::info FLW 1053 "$moved mantissa repeaters moved to the height of their column end."
