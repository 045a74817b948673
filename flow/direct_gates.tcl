# Gated branches one buffer level shallower, after the tree is built
#
# The tree builder balances a gated branch by clocking its gate early, by
# the gate's delay and its branch's buffers. Every enable carries stall, so
# each buffer level under a gate is taken from the stall budget. Under each
# gate matching DIRECT_CLOCK_GATES, the single buffers at the head of the
# branch are removed, so that the gate drives the branch's first fanout
# itself, and the gate is sized to DIRECT_CLOCK_GATE_CELL. Every branch
# loses about one buffer delay, so the registers stay balanced among
# themselves and the SDC read after this counts from their new mean.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(DIRECT_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 961 "No cell $::env(DIRECT_CLOCK_GATE_CELL)."
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

set gates 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]
      || ![string match $::env(DIRECT_CLOCK_GATES) [$inst getName]]} {
    continue
  }
  incr gates

  # the single buffers at the head of the branch
  set gated [[$inst findITerm GCLK] getNet]
  while {1} {
    set head [loads $gated]
    if {[llength $head] != 1} {
      break
    }
    set buffer [[lindex $head 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set below [[$buffer findITerm Y] getNet]
    set moved [loads $below]
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $gated
    }
    odb::dbNet_destroy $below
    incr removed
  }
  $inst swapMaster $gate_master
}
if {$gates == 0} {
  utl::error FLW 963 "No clock gate matches $::env(DIRECT_CLOCK_GATES)."
}
utl::info FLW 964 "$gates clock gates sized to $::env(DIRECT_CLOCK_GATE_CELL), $removed buffers removed at the heads of their branches."
