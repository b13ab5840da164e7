# Scan: flops swapped for scan flops before placement, chains stitched by placement after it

set scan_chain_count 8
set scan_equivalents {
  dfxtp sdfxtp dfxbp sdfxbp dfrtp sdfrtp dfrbp sdfrbp dfstp sdfstp dfsbp sdfsbp
  dfbbp sdfbbp edfxtp sedfxtp edfxbp sedfxbp
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a register's clock pin
# Buffers and clock gates are passed. An inverter would turn the register into a
# falling-edge one, which the chains don't handle, so it stops the flow.
proc clock_port {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[regexp {__(clk)?buf_\d+$|__clkdlybuf} $cell]} {
      set net [net_of $source A]
    } elseif {[regexp {__s?dlclkp_\d+$} $cell]} {
      set net [net_of $source CLK]
    } else {
      fail "clock of [$inst getName] passes $cell [$source getName]"
    }
  }
  fail "no clock port found for [$inst getName]"
}

proc insert_scan_flops {} {
  set db [ord::get_db]
  set swaps {}
  foreach inst [$::block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $cell -> kind drive]} {
      continue
    }
    if {![dict exists $::scan_equivalents $kind]} {
      fail "no scan flop for $cell [$inst getName]"
    }
    set master [$db findMaster sky130_fd_sc_hd__[dict get $::scan_equivalents $kind]_$drive]
    if {$master eq "NULL"} {
      fail "no scan flop for $cell in the cell library"
    }
    lappend swaps $inst $master
  }

  # dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its own name
  foreach {inst master} $swaps {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  puts "scan: [expr {[llength $swaps] / 2}] flops swapped for scan flops"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order in horizontal stripes, from the north stripe down to the south one
# The chain then ends at the band's south edge, on the side of the slice that faces
# end_x, nearest the scan pins.
proc serpentine {insts stripe {end_x ""}} {
  set keyed {}
  set xs {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row $x $inst]
    lappend xs $x
  }
  if {[llength $keyed] == 0} {
    return {}
  }
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  set south [lindex $rows 0]

  # The south stripe runs towards end_x, and the stripes alternate from there
  set west_to_east 1
  if {$end_x ne "" && $end_x < ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2} {
    set west_to_east 0
  }
  set ordered {}
  foreach row [lreverse $rows] {
    set stripe_insts [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
    set eastward [expr {(($row - $south) % 2 == 0) == $west_to_east}]
    if {!$eastward} {
      set stripe_insts [lreverse $stripe_insts]
    }
    foreach entry $stripe_insts {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Move a synchronizer's first stage away from the end of a chain section
# A chain must not end on it, or the crossing check sees scan data cross into it.
proc keep_sync_off_end {section first_stages} {
  for {set index [expr {[llength $section] - 1}]} {$index > 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $section $index]]} {
      break
    }
  }
  set last [expr {[llength $section] - 1}]
  if {$index != $last} {
    set swap [lindex $section $index]
    lset section $index [lindex $section $last]
    lset section $last $swap
  }
  return $section
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name already exists"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_scan_[string tolower $pin]"]
  }
  return [$iterm getNet]
}

# Remove the tie and buffers that drove a scan output in the RTL
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {__(buf_\d+|conb_1)$} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc stitch_scan_chains {} {
  set chains $::scan_chain_count
  set stripe [expr {20 * $::dbu}]

  # Scan flops by clock domain
  set ring {}
  set core {}
  set domain {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      fail "scan flop [$inst getName] has no rising-edge clock pin"
    }
    set port [clock_port $inst]
    switch -- $port {
      ring_clk {lappend ring $inst}
      clk {lappend core $inst}
      default {fail "scan flop [$inst getName] is clocked from port $port"}
    }
    dict set domain $inst $port
  }

  # Synchronizer first stages: D straight from a register of the other clock
  set first_stages {}
  dict for {inst port} $domain {
    set driver [driver_of [net_of $inst D]]
    if {$driver ne "" && [dict exists $domain [$driver getInst]] &&
        [dict get $domain [$driver getInst]] ne $port} {
      dict set first_stages $inst 1
    }
  }

  # Chain lengths within one flop, ring flops at the head of the last chain
  set total [expr {[llength $ring] + [llength $core]}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length($chain) [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  }
  set last_chain [expr {$chains - 1}]
  if {[llength $ring] > $length($last_chain)} {
    fail "[llength $ring] ring_clk flops do not fit one chain of $length($last_chain)"
  }
  set ring_order [keep_sync_off_end [serpentine $ring $stripe] $first_stages]

  # Core flops cut into vertical slices, one per chain
  # The last chain takes the slice under the ring flops, so its domain change is short.
  set ring_x 0
  foreach inst $ring {
    set ring_x [expr {$ring_x + [lindex [centre_of $inst] 0]}]
  }
  set ring_x [expr {[llength $ring] ? $ring_x / [llength $ring] : 0}]
  set by_x {}
  set west_of_ring 0
  foreach inst $core {
    set x [lindex [centre_of $inst] 0]
    lappend by_x [list $x $inst]
    incr west_of_ring [expr {$x < $ring_x}]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set slot [expr {min($last_chain, $chains * $west_of_ring / max(1, [llength $core]))}]
  set slice_chains {}
  for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend slice_chains $chain
  }
  set slice_chains [linsert $slice_chains $slot $last_chain]

  set start 0
  foreach chain $slice_chains {
    set count [expr {$length($chain) - ($chain == $last_chain ? [llength $ring] : 0)}]
    set slice {}
    foreach entry [lrange $by_x $start [expr {$start + $count - 1}]] {
      lappend slice [lindex $entry 1]
    }
    set out_x [[[$::block findBTerm "scan_out\[$chain\]"] getBBox] xCenter]
    set order($chain) [keep_sync_off_end [serpentine $slice $stripe $out_x] $first_stages]
    incr start $count
  }

  # Connections
  set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set scan_enable [[$::block findBTerm scan_en] getNet]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    set scan_out [$::block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || $scan_enable eq "NULL"} {
      fail "scan ports for chain $chain missing"
    }
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [new_net "scan_in_$chain"]
    }
    set previous [$scan_in getNet]
    set flops $order($chain)
    if {$chain == $last_chain} {
      foreach inst $ring_order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
      }

      # Lockup latch where the chain leaves the ring_clk domain
      # It holds the last ring bit through the high phase of ring_clk, so the core
      # flops take it a half cycle late whatever the skew between the two trees.
      set latch [odb::dbInst_create $::block $latch_master scan_lockup_latch]
      set tail [lindex $ring_order end]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [net_of $tail CLK]
      set previous [new_net scan_lockup_q]
      [$latch findITerm Q] connect $previous
      set location [$tail getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
    }
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL"} {
      remove_dead_drivers $tie_net
    }
    puts "scan: chain $chain holds $length($chain) flops"

    # Scan enable tree
    # Each run of 32 flops along the chain lies in one small area and gets its own
    # buffer from scan_en. One net to all scan flops took the resizer over ten minutes.
    if {$chain == $last_chain} {
      set flops [concat $ring_order $flops]
    }
    for {set first 0} {$first < [llength $flops]} {incr first 32} {
      set group [lrange $flops $first [expr {$first + 31}]]
      set name "scan_enable_${chain}_[expr {$first / 32}]"
      set buffer [odb::dbInst_create $::block $buffer_master $name]
      [$buffer findITerm A] connect $scan_enable
      set net [new_net ${name}_net]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach inst $group {
        [$inst findITerm SCE] connect $net
        lassign [centre_of $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
}
