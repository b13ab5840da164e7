# Outline against the frozen figures; utilization is reported
# The outline was fixed at RTL freeze (die 3,667.58 x 1,833.79 um, core 3,647.34 x
# 1,811.52 um); utilization follows the netlist from there on and has no target here.

set frozen {die {3667.58 1833.79} core {3647.34 1811.52}}

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Instances over the core, banks and taps included
# Filler and decap cells (LEF class CORE SPACER) are left out, so the figure means the
# same at every stage.
proc utilization {block} {
  set area 0.0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr instances
  }
  set core [$block getCoreArea]
  if {$instances == 0 || [$core dx] <= 0 || [$core dy] <= 0} {
    fail "[$block getName] has no instances or no core"
  }
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

if {[catch {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(FLOORPLAN_DB)
  read_db $::env(DB)
} message]} {
  fail "database not read: $message"
}
set block [ord::get_db_block]
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  puts [format "%-5s %9.3f x %8.3f um, %.4f:1, %12.1f um2" $name [um [$box dx]] [um [$box dy]] \
    [expr {double([$box dx]) / [$box dy]}] [expr {[um [$box dx]] * [um [$box dy]]}]]
}
if {![[$block getDieAreaPolygon] isRect]} {
  lappend failures "the die is not a rectangle"
}
if {abs([$die dx] - 2 * [$die dy]) > 2 * $grid} {
  lappend failures [format "the die is %.4f:1, not 2:1" [expr {double([$die dx]) / [$die dy]}]]
}

# The outline stays as the floorplan set it
set floorplan_die [$floorplan_block getDieArea]
set floorplan_core [$floorplan_block getCoreArea]
foreach {name box start} [list die $die $floorplan_die core $core $floorplan_core] {
  if {[$box xMin] != [$start xMin] || [$box yMin] != [$start yMin] ||
      [$box xMax] != [$start xMax] || [$box yMax] != [$start yMax]} {
    lappend failures "the $name differs from the floorplan's"
  }
}

# Utilization
set starting [utilization $floorplan_block]
set current [utilization $block]
puts [format "starting utilization %.2f %% (%s)" $starting $::env(FLOORPLAN_DB)]
puts [format "utilization          %.2f %% (%s)" $current $::env(DB)]
foreach {name box} [list die $die core $core] {
  lassign [dict get $frozen $name] width height
  if {abs([um [$box dx]] - $width) > [um $grid] || abs([um [$box dy]] - $height) > [um $grid]} {
    lappend failures [format "the %s is %.3f x %.3f um, not the frozen %.2f x %.2f um" $name \
      [um [$box dx]] [um [$box dy]] $width $height]
  }
}

foreach failure $failures {
  puts "MISS: $failure"
}
set summary [format "die %.1f x %.1f um, starting utilization %.2f %%, now %.2f %%" \
  [um [$die dx]] [um [$die dy]] $starting $current]
if {[llength $failures] > 0} {
  puts "FAIL utilization: [llength $failures] misses, $summary"
  exit 1
}
puts "PASS utilization: $summary"
