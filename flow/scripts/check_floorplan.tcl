# Floorplan and scan targets, held against the placed database

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set misses 0
set checks 0

proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    incr ::misses
    puts "MISS: $message"
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Utilization at the floorplan: cells, taps and banks over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set instance_area [expr {$instance_area + [area_of $inst]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([$core dx] * double([$core dy]))}]
puts [format "floorplan utilization %.2f %%" $utilization]
expect {abs($utilization - 48.0) <= 0.5} [format "floorplan utilization %.2f %% is not 48 %%" $utilization]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
expect {abs($die_ratio - 2.0) <= 0.002} [format "die outline is %.4f:1, not 2:1" $die_ratio]
expect {abs($core_ratio - 2.0) <= 0.02} [format "core is %.4f:1, not 2:1" $core_ratio]

# Banks: two rows of five, read ports facing the band
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend banks $inst
  }
}
expect {[llength $banks] == 10} "[llength $banks] banks found, not 10"
foreach row {bottom top} {
  set row_y($row) {}
}
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  if {[regexp {u_line_buffer[./]u_bank_([0-7])[./]} $name -> index]} {
    set column [expr {$index % 4}]
    set row [expr {$index < 4 ? "bottom" : "top"}]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
  } elseif {[regexp {u_tree_bank_([01])[./]} $name -> index]} {
    set column 4
    set row [expr {$index == 0 ? "top" : "bottom"}]
    set orient [expr {$index == 0 ? "R0" : "MX"}]
  } else {
    expect 0 "bank $name is neither a line-buffer nor a tree bank"
    continue
  }
  expect {[$bank getOrient] eq $orient} "bank $name is [$bank getOrient], not $orient"
  expect {[$bank getPlacementStatus] in {FIRM LOCKED COVER}} "bank $name is not fixed in place"
  set column_x($column,$row) [$box xMin]
  lappend row_y($row) [$box yMin]
  set top_offset [expr {([$box yMax] - round(0.8 * $dbu)) % round(6.9 * $dbu)}]
  expect {$top_offset == 0} "bank $name top edge [um [$box yMax]] is not 0.8 um above a multiple of 6.9 um"
}

set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
foreach row {bottom top} {
  expect {[llength [lsort -unique $row_y($row)]] == 1} "$row row banks are not level"
  set row_y($row) [lindex $row_y($row) 0]
  set edges [list [$core xMin]]
  for {set column 0} {$column < 5} {incr column} {
    if {![info exists column_x($column,$row)]} {
      expect 0 "no bank in column $column of the $row row"
      continue
    }
    lappend edges $column_x($column,$row) [expr {$column_x($column,$row) + $bank_width}]
  }
  lappend edges [$core xMax]
  set gaps {}
  foreach {left right} $edges {
    lappend gaps [expr {$right - $left}]
  }
  set gaps [lsort -integer $gaps]
  expect {[llength $gaps] == 6 && [lindex $gaps end] - [lindex $gaps 0] <= 10} \
    "$row row gaps are unequal: [lmap width $gaps {um $width}] um"
  set gap($row) $edges
}
set bottom_channel [expr {$row_y(bottom) - [$core yMin]}]
set top_channel [expr {[$core yMax] - $row_y(top) - $bank_height}]
expect {$bottom_channel >= 40 * $dbu} "bottom channel is [um $bottom_channel] um"
expect {$top_channel >= 40 * $dbu} "top channel is [um $top_channel] um"

# Keep-outs: a soft blockage over every gap, and no cell within a bank's halo
foreach row {bottom top} {
  foreach {left right} $gap($row) {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right &&
          [$box yMin] <= $row_y($row) && [$box yMax] >= $row_y($row) + $bank_height} {
        set covered 1
      }
    }
    expect $covered "no soft blockage over the $row gap at [um $left] um"
  }
}
set halo_x [expr {round(4.6 * $dbu)}]
set halo_y [expr {round(5.44 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach bank $banks {
    set keepout [$bank getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x &&
        [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells inside a bank's halo"

# Pin sides
set band_low [expr {$row_y(bottom) + $bank_height}]
set band_high $row_y(top)
set south [lrange $gap(bottom) 4 5]
set north [lrange $gap(top) 6 7]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    expect 0 "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch -regexp -- $name {
    {^(pix|desc)_} {
      set placed [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
      expect $placed "port $name is not on the west edge beside the band"
    }
    {^res_} {
      set placed [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
      expect $placed "port $name is not on the east edge beside the band"
    }
    {^ring_} {
      set placed [expr {[$box yMax] == [$die yMax] && [$box xMin] >= [lindex $north 0] && [$box xMax] <= [lindex $north 1]}]
      expect $placed "port $name is not on the north edge above the gap between columns 2 and 3"
    }
    {^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} {
      set placed [expr {[$box yMin] == [$die yMin] && [$box xMin] >= [lindex $south 0] && [$box xMax] <= [lindex $south 1]}]
      expect $placed "port $name is not on the south edge below the gap between columns 1 and 2"
    }
    default {
      expect 0 "port $name has no planned side"
    }
  }
  expect {$layer in {met2 met3}} "port $name is on $layer"
}

# Routing layers
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
expect {$min_layer ne "NULL" && [$min_layer getName] eq "met1"} "signal routing does not start on met1"
expect {$max_layer ne "NULL" && [$max_layer getName] eq "met4"} "signal routing does not end on met4"
set clock_max [$tech findRoutingLayer [$block getMaxLayerForClock]]
expect {$clock_max ne "NULL" && [$clock_max getName] eq "met4"} "clock routing does not end on met4"

# Power grid: met1 rails, met4 and met5 straps, met4 kept off the banks, a pair in each gap
# Met2 and met3 carry only the landing pads of the met1 to met4 via stacks.
set pad_size [expr {2 * $dbu}]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    expect 0 "no supply net $net_name"
    continue
  }
  set layers {}
  set straps {}
  set over_banks 0
  set odd_shapes 0
  set via4_sites {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "met4"} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          foreach bank $banks {
            set box [$bank getBBox]
            if {$y > [$box yMin] && $y < [$box yMax]} {
              if {$x > [$box xMin] && $x < [$box xMin] + 10 * $dbu} {
                lappend via4_sites "$bank left"
              } elseif {$x < [$box xMax] && $x > [$box xMax] - 10 * $dbu} {
                lappend via4_sites "$bank right"
              }
            }
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      dict incr layers $layer
      switch -- $layer {
        met1 {set fits [expr {[$sbox getDY] == round(0.48 * $dbu) || max([$sbox getDX], [$sbox getDY]) <= $pad_size}]}
        met2 - met3 {set fits [expr {max([$sbox getDX], [$sbox getDY]) <= $pad_size}]}
        met4 {set fits [expr {[$sbox getDY] > [$sbox getDX]}]}
        met5 {set fits [expr {[$sbox getDX] > [$sbox getDY]}]}
        default {set fits 0}
      }
      incr odd_shapes [expr {!$fits}]
      if {$layer in {met1 met4}} {
        foreach bank $banks {
          set keepout [$bank getBBox]
          if {[$sbox xMax] > [$keepout xMin] && [$sbox xMin] < [$keepout xMax] &&
              [$sbox yMax] > [$keepout yMin] && [$sbox yMin] < [$keepout yMax]} {
            incr over_banks
          }
        }
      }
      if {$layer eq "met4"} {
        lappend straps [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]
      }
    }
  }
  expect {[dict exists $layers met4] && [dict exists $layers met5]} "$net_name has no met4 and met5 straps"
  foreach bank $banks {
    foreach side {left right} {
      set count [llength [lsearch -all -inline -exact $via4_sites "$bank $side"]]
      expect {$count > 0} "no via4 from $net_name met5 onto the $side supply stripes of [$bank getName]"
    }
  }
  expect {$odd_shapes == 0} "$odd_shapes $net_name shapes are neither met1 rails, via pads, met4 verticals nor met5 horizontals"
  expect {$over_banks == 0} "$over_banks $net_name met1 or met4 shapes overlap a bank"
  foreach row {bottom top} {
    foreach {left right} $gap($row) {
      set found 0
      foreach {x0 x1 y0 y1} $straps {
        if {$x0 >= $left && $x1 <= $right && $y0 <= $row_y($row) && $y1 >= $row_y($row) + $bank_height} {
          set found 1
        }
      }
      expect $found "no $net_name met4 strap through the $row gap at [um $left] um"
    }
  }
}

# Scan chains
# Each chain is traced from its scan_in port through scan data pins, buffers and the
# lockup latch to its scan_out port.
proc source_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
        foreach input {A CLK} {
          if {[$source findITerm $input] ne "NULL"} {
            set next [[$source findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [regexp {__dlxtn_\d+$} $cell])} {
      lappend found $iterm
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $cell]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set latches 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set loads [scan_loads $net]
    set net "NULL"
    if {[llength $loads] != 1} {
      set end "a net with [llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      incr latches
      lappend domains lockup
    } else {
      if {[dict get $scan_flops $inst]} {
        set end "[$inst getName] a second time"
        break
      }
      dict set scan_flops $inst 1
      incr length
      set domain [source_port $inst CLK]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
      set enable [source_port $inst SCE]
      expect {$enable eq "scan_en"} "scan flop [$inst getName] takes its scan enable from '$enable'"
    }
    set net [[$inst findITerm Q] getNet]
  }
  expect {$end eq "scan_out\[$chain\]"} "chain $chain ends at $end, not scan_out\[$chain\]"
  lappend lengths $length
  if {$chain == 7} {
    expect {$domains eq {ring_clk lockup clk} && $latches == 1} \
      "chain 7 runs through [join $domains { then }], not ring_clk flops, a lockup latch, then clk flops"
  } else {
    expect {$domains eq {clk} && $latches == 0} "chain $chain runs through [join $domains { then }]"
  }
  puts "chain $chain: $length flops"
}
set lengths [lsort -integer $lengths]
expect {[lindex $lengths end] - [lindex $lengths 0] <= 1} "chain lengths differ by more than one flop: $lengths"
set unchained 0
dict for {inst seen} $scan_flops {
  incr unchained [expr {!$seen}]
}
expect {$unchained == 0} "$unchained scan flops are in no chain"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {__e?df[a-z]+_\d+$} [[$inst getMaster] getName]]} {
    incr plain
  }
}
expect {$plain == 0} "$plain flops are not scan flops"

puts "check_floorplan: $checks checks, $misses misses"
if {$misses > 0} {
  exit 1
}
