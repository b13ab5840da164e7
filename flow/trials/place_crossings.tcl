# Buffer pairs for the banks' far-edge pins (trial crossings, not in the flow)
#   PLACE_STEP is set here; run as the repair step, from the global step's database
# Every signal pin on a bank's far edge gets a buffer at the nearer gap's mouth in the
# band and one at its foot in the channel, ahead of the flow's port buffering. The
# trial made the gaps the bottleneck, so the flow does not use it.

proc buffer_across_gap {pins x mouth_y foot_y name} {
  set micron [expr {1.0 / $::dbu}]
  foreach {part y} [list mouth $mouth_y foot $foot_y] {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
      -location [list [expr {$x * $micron}] [expr {$y * $micron}]] \
      -buffer_name ${name}_$part -net_name ${name}_$part
  }
}

proc bank_field {} {
  set core [$::block getCoreArea]
  set centre [$core yCenter]
  set field {}
  foreach row {bottom top} {
    set edges [list [$core xMin]]
    foreach bank [banks] {
      set box [$bank getBBox]
      if {([$box yMin] < $centre) == ($row eq "bottom")} {
        lappend edges [$box xMin] [$box xMax]
      }
    }
    lappend edges [$core xMax]
    set edges [lsort -integer $edges]
    set gaps {}
    foreach {left right} $edges {
      lappend gaps [expr {($left + $right) / 2}]
    }
    dict set field $row gaps $gaps
  }
  set band_low 0
  set band_high [$core yMax]
  foreach bank [banks] {
    set box [$bank getBBox]
    if {[$box yMin] < $centre} {
      set band_low [expr {max($band_low, [$box yMax])}]
      set foot(bottom) [expr {([$core yMin] + [$box yMin]) / 2}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
      set foot(top) [expr {([$box yMax] + [$core yMax]) / 2}]
    }
  }
  set inset [expr {12 * $::dbu}]
  dict set field bottom mouth [expr {$band_low + $inset}]
  dict set field top mouth [expr {$band_high - $inset}]
  dict set field bottom foot $foot(bottom)
  dict set field top foot $foot(top)
  return $field
}

proc nearest {values x} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $x) < abs($best - $x)} {
      set best $value
    }
  }
  return $best
}

proc buffer_bank_crossings {} {
  set field [bank_field]
  set centre [[$::block getCoreArea] yCenter]
  set count 0
  foreach bank [banks] {
    set box [$bank getBBox]
    set row [expr {[$box yMin] < $centre ? "bottom" : "top"}]
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || [regexp {__conb_1$} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far_edge [expr {$row eq "bottom" ? $y - [$box yMin] : [$box yMax] - $y}]
      set side_edge [expr {min($x - [$box xMin], [$box xMax] - $x)}]
      if {!$found || $far_edge > $side_edge || $far_edge > [$box getDY] / 4} {
        continue
      }
      set terminal [[$iterm getMTerm] getName]
      if {[regexp {^clk} $terminal]} {
        continue
      }
      set gap [nearest [dict get $field $row gaps] $x]
      buffer_across_gap [list [sta::find_pin "[$bank getName]/$terminal"]] $gap \
        [dict get $field $row mouth] [dict get $field $row foot] bank_crossing_$count
      incr count
    }
  }

  puts "bank crossings: $count far-edge pins"
}

rename buffer_ports stock_buffer_ports
proc buffer_ports {args} {
  stock_buffer_ports {*}$args
  buffer_bank_crossings
}

set ::env(PLACE_STEP) repair
source [file join [file dirname [info script]] .. scripts place.tcl]
