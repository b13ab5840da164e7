# Placement regions along the data flow, from the bank positions (trial flow_trial, not in the flow)

# Band and bank columns
set core [$block getCoreArea]
set line_banks {}
set tree_banks {}
foreach bank [banks] {
  if {[regexp {u_line_buffer[./]u_bank_([0-7])[./]} [$bank getName] -> index]} {
    set line_bank($index) [$bank getBBox]
    lappend line_banks [$bank getBBox]
  } else {
    lappend tree_banks [$bank getBBox]
  }
}
if {[array size line_bank] != 8 || [llength $tree_banks] != 2} {
  fail "regions need eight line-buffer banks and two tree banks"
}
set band_low [$line_bank(0) yMax]
set band_high [$line_bank(4) yMin]
set band_middle [expr {($band_low + $band_high) / 2}]
set line_west [$line_bank(0) xMin]
set line_east [$line_bank(3) xMax]
set line_centre [expr {($line_west + $line_east) / 2}]
set tree_west [[lindex $tree_banks 0] xMin]
set tree_east [[lindex $tree_banks 0] xMax]
set north_gap [expr {([$line_bank(6) xMax] + [$line_bank(7) xMin]) / 2}]

# Sizes
# Every box keeps a channel of at least 40 um to its neighbours, because repair and clock
# buffers join no group and legalizing can move a cell well over 100 um to find a site.
set channel [expr {40 * $dbu}]
set mouth [expr {10 * $dbu}]
set capture_depth [expr {60 * $dbu}]
set half_height [expr {200 * $dbu}]
set centre_half [expr {150 * $dbu}]
set result_width [expr {110 * $dbu}]
set capture_low [expr {$band_low + $mouth + $capture_depth}]
set capture_high [expr {$band_high - $mouth - $capture_depth}]

# Region boxes
# Each bank's capture flops take a strip along its read edge, because the read data has
# only the half cycle from the falling edge. The pair selects are left free between them.
set boxes [dict create]
for {set index 0} {$index < 8} {incr index} {
  set box $line_bank($index)
  if {$index < 4} {
    dict set boxes capture_$index [list [$box xMin] [expr {$band_low + $mouth}] [$box xMax] $capture_low]
  } else {
    dict set boxes capture_$index [list [$box xMin] $capture_high [$box xMax] [expr {$band_high - $mouth}]]
  }
}
dict set boxes west [list [$core xMin] [expr {$band_middle - $half_height}] \
                       [expr {([$line_bank(0) xMin] + [$line_bank(0) xMax]) / 2}] [expr {$band_middle + $half_height}]]
dict set boxes centre [list [expr {$line_centre - $centre_half}] [expr {$band_middle - $centre_half}] \
                         [expr {$line_centre + $centre_half}] [expr {$band_middle + $centre_half}]]
dict set boxes features [list [expr {$line_centre + $centre_half + $channel}] [expr {$band_middle - $half_height}] \
                           [expr {$tree_west - $channel}] [expr {$band_middle + $half_height}]]
dict set boxes ring [list [expr {$north_gap - $centre_half}] [expr {$band_middle + $half_height + $channel}] \
                       [expr {$north_gap + $centre_half}] [expr {$capture_high - $channel / 2}]]
dict set boxes tree [list $tree_west [expr {$band_middle - $half_height}] \
                       [expr {$tree_east - $result_width - $channel}] [expr {$band_middle + $half_height}]]
dict set boxes result [list [expr {$tree_east - $result_width}] [expr {$band_middle - $centre_half}] \
                         [$core xMax] [expr {$band_middle + $centre_half}]]

# Members by name
# Only registers and clock gates keep their unit's name in the flat netlist. The writer's
# bank-side registers go to the centre with the fetch, the rest of it to the west pins.
set capture_pattern {^u_fetch\.captured\[([0-9]+)\]}
set members {
  centre {^u_fetch\.|^u_line_writer\.lb_wr_}
  west {^u_line_writer\.|^u_desc_queue\.}
  features {^u_contrast\.|^u_shape\.|^u_moments\.|^u_hog\.}
  tree {^u_tree_engine\.|^u_feature_vector\.}
  result {^u_result\.}
  ring {^u_ring\.}
}
set region_insts [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $capture_pattern $name -> bit]} {
    dict lappend region_insts capture_[expr {$bit / 32}] $inst
    continue
  }
  foreach {region pattern} $members {
    if {[regexp $pattern $name]} {
      dict lappend region_insts $region $inst
      break
    }
  }
}

# Regions and groups
set micron [expr {1.0 / $dbu}]
dict for {region box} $boxes {
  if {![dict exists $region_insts $region]} {
    fail "region $region has no cells"
  }
  lassign $box left bottom right top
  if {$right - $left < 2 * $channel || $top - $bottom < $capture_depth / 2} {
    fail "region $region is too small at [expr {$left * $micron}] [expr {$bottom * $micron}]\
          [expr {$right * $micron}] [expr {$top * $micron}] um"
  }
  set area 0.0
  foreach inst [dict get $region_insts $region] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fill [expr {$area / (double($right - $left) * ($top - $bottom))}]
  if {$fill > 0.3} {
    fail "region $region would be [format %.0f [expr {100 * $fill}]]% full"
  }
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region $left $bottom $right $top
  set group [odb::dbGroup_create $db_region $region]
  foreach inst [dict get $region_insts $region] {
    $group addInst $inst
  }
  puts [format "region %-10s %8.2f %8.2f %8.2f %8.2f um  %5d cells  %4.1f%% full" $region \
          [expr {$left * $micron}] [expr {$bottom * $micron}] [expr {$right * $micron}] [expr {$top * $micron}] \
          [llength [dict get $region_insts $region]] [expr {100 * $fill}]]
}
