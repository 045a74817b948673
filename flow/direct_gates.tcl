# Clock gates that drive their registers directly, after the tree is built
#
# The tree builder balances a gated branch by clocking its gate early, by
# the gate's delay and its branch's buffers. A gate whose enable carries
# stall then loses that much of its setup window. For the gates matching
# DIRECT_CLOCK_GATES, the branch's buffers are removed, the gate is sized
# up to drive its registers itself, and a short chain of buffers in front
# of its clock pin takes the place of the removed ones. The registers keep
# about their clock arrival, and the gate's clock comes later by the chain.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(DIRECT_CLOCK_GATE_CELL)]
set delay_master [[ord::get_db] findMaster $::env(DIRECT_CLOCK_DELAY_CELL)]
if {$gate_master eq "NULL" || $delay_master eq "NULL"} {
  utl::error FLW 961 "No cell $::env(DIRECT_CLOCK_GATE_CELL) or $::env(DIRECT_CLOCK_DELAY_CELL)."
}

proc is_clock_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match CLKBUF* $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set gates 0
set removed 0
set added 0
foreach inst [$block getInsts] {
  if {![string match $::env(DIRECT_CLOCK_GATES) [$inst getName]]} {
    continue
  }
  incr gates

  # the gated branch's buffers
  set gated [[$inst findITerm GCLK] getNet]
  set front [list $gated]
  set sinks {}
  set buffers {}
  while {$front ne ""} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[is_clock_buffer [$iterm getInst]]} {
          lappend buffers [$iterm getInst]
          lappend next [output_net [$iterm getInst]]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && $net ne $gated} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $gated} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  $gated setNonDefaultRule NULL
  $inst swapMaster $gate_master

  # delay on the gate's clock pin
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $::env(DIRECT_CLOCK_GATE_DELAY)} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "[$inst getName]_delay$stage"]
    set delayed [odb::dbNet_create $block "[$gated getName]_delay$stage"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $delayed
    incr added
  }
  $clock disconnect
  $clock connect $net
}
if {$gates == 0} {
  utl::error FLW 963 "No clock gate matches $::env(DIRECT_CLOCK_GATES)."
}
utl::info FLW 964 "$gates clock gates now drive their registers directly: $removed clock buffers removed, $added delay buffers added."
