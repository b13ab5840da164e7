# Abstract as the chip sees it: read into an empty database, placed, pins held to their edges

set top $::env(TOP)
set lef $::env(HANDOFF_LEF)
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set failures 0
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "lef_check: $message"
    incr ::failures
  }
}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  puts "lef_check: FAIL, no macro $top in $lef"
  exit 1
}
set dbu [ord::microns_to_dbu 1.0]
set width [$master getWidth]
set height [$master getHeight]

# Chip with one block
# The block is placed off the origin, so that a pin is judged in chip coordinates after
# the placement transform.
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ${top}_chip]
set margin [expr {int(200 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_$top]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus PLACED
set outline [$inst getBBox]
puts [format "lef_check: %s placed at (%.3f, %.3f), %.3f x %.3f um" $top \
        [expr {[$outline xMin] / double($dbu)}] [expr {[$outline yMin] / double($dbu)}] \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# Outline, 2:1
set ratio [expr {double($width) / $height}]
expect {abs($ratio - 2.0) < 0.001} [format "outline is %.4f:1, not 2:1" $ratio]

# Pin edges and layers
# Streams sit on the west and east edges on met3, the ring on the north edge and clock,
# resets and scan on the south edge on met2.
set counts {west 0 east 0 north 0 south 0}
set supplies {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  switch -regexp -- $name {
    {^(pix|desc)_} {set side west}
    {^res_} {set side east}
    {^ring_} {set side north}
    {^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} {set side south}
    default {
      expect 0 "pin $name has no planned edge"
      continue
    }
  }
  set layers {}
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend layers [[$geometry getTechLayer] getName]
      incr boxes
    }
  }
  expect {$boxes > 0} "pin $name has no shape"
  set box [$iterm getBBox]
  set on(west) [expr {[$box xMin] == [$outline xMin]}]
  set on(east) [expr {[$box xMax] == [$outline xMax]}]
  set on(north) [expr {[$box yMax] == [$outline yMax]}]
  set on(south) [expr {[$box yMin] == [$outline yMin]}]
  set found [lmap edge {west east north south} {expr {$on($edge) ? $edge : [continue]}}]
  expect {$found eq $side} "pin $name is on the edge '[join $found ,]', planned $side"
  set layer [expr {$side in {west east} ? "met3" : "met2"}]
  expect {[lsort -unique $layers] eq $layer} "pin $name is on [lsort -unique $layers], planned $layer"
  dict incr counts $side
}
puts "lef_check: signal pins by edge: $counts"

# Supply pins
# Each net's met5 straps run the block's width, and met4 straps lie under them. A strap off
# the net's pitch is reported, because a chip grid at that pitch misses it.
expect {[llength $supplies] == 2} "[llength $supplies] supply pins, expected VPWR and VGND"
foreach mterm $supplies {
  set name [$mterm getName]
  set straps {}
  set met4 0
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      switch -- [[$geometry getTechLayer] getName] {
        met5 {lappend straps [list [$geometry yMin] [$geometry xMin] [$geometry xMax]]}
        met4 {incr met4}
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  expect {[llength $straps] > 2} "supply $name has [llength $straps] met5 straps"
  set pitches {}
  foreach low [lrange $straps 0 end-1] high [lrange $straps 1 end] {
    dict incr pitches [expr {[lindex $high 0] - [lindex $low 0]}]
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $pitches] 0]
  set first [lindex $straps 0 0]
  set short 0
  foreach strap $straps {
    lassign $strap y x_min x_max
    if {$x_max - $x_min < 0.99 * $width} {
      incr short
    }
    if {($y - $first) % $pitch} {
      puts [format "lef_check: note: %s strap at y %.3f is off its %.3f um pitch" $name \
              [expr {$y / double($dbu)}] [expr {$pitch / double($dbu)}]]
    }
  }
  expect {$short == 0} "supply $name has $short met5 straps shorter than the block's width"
  expect {$met4 > 0} "supply $name has no met4 shapes"
  puts [format "lef_check: %s on %d met5 straps at %.3f um pitch from y %.3f, %d met4 shapes" $name \
          [llength $straps] [expr {$pitch / double($dbu)}] [expr {$first / double($dbu)}] $met4]
}

# Obstructions
set obstructed {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
      [$obstruction xMax] >= $width && [$obstruction yMax] >= $height} {
    lappend obstructed $layer
  }
  expect {$layer ne "met5"} "met5 is obstructed"
}
foreach layer {met1 met2 met3 met4} {
  expect {$layer in $obstructed} "$layer is not obstructed over the whole outline"
}

if {$failures} {
  puts "lef_check: FAIL, $failures findings in $lef"
  exit 1
}
puts "lef_check: PASS, $lef"
