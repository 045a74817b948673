# Boxes for layout_image.py from a database and the global router's
# congestion report: die, fences and tiles, then each overflowing gcell
# (horizontal in red, vertical in orange). Run as
#   DB=X.odb CONGESTION=X.rpt BOXES=X.boxes openroad -exit congestion_boxes.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box {kind box} {
  puts $::out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

box die [$block getDieArea]
foreach region [$block getRegions] {
  foreach region_box [$region getBoundaries] {
    box fence $region_box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    box macro [$inst getBBox]
  }
}

set report [open $::env(CONGESTION)]
set kind ""
set count 0
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
    set kind [expr {$direction eq "Horizontal" ? "pin" : "gate"}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    puts $out "$kind $x0 $y0 $x1 $y1"
    incr count
  }
}
close $report
close $out
puts "congested gcells: $count"
