# Clock trees (CTS_STEP=tree), repair on the built trees (repair) and hold repair in the shift mode (shift)

set step $::env(CTS_STEP)
set inputs {tree 4_place.odb repair 5_1_cts.odb shift 5_2_cts_func.odb}
set stage_db $::env(OUT_DIR)/[dict get $inputs $step]
source [file dirname [info script]]/common.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no clock arrival at [get_full_name [lindex $pins 0]] and its neighbours"
  }
  return [expr {$sum / $count}]
}

# ring_clk latency
# In shift both clocks come from the tester in phase, and every path between the
# domains is timed as one clock. The ring tree is about 3 ns shorter than the core's,
# which fails hold on those paths, so delay cells after the ring port's buffer bring
# its registers' mean arrival to within a tenth of a nanosecond of the core's. The
# chain is placed at the first trunk repeater that it feeds, so the port's clkbuf_16
# drives the long wire and each delay cell only the short net to its neighbour.
proc match_ring_latency {} {
  set target [mean_arrival [all_registers -clock clk -clock_pins]]
  set port_buffer [[lindex [[[$::block findBTerm ring_clk] getNet] getITerms] 0] getInst]
  set root_net [[$port_buffer findITerm X] getNet]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    fail "the ring_clk port buffer drives [llength $loads] loads, not the trunk alone"
  }
  set location [[[lindex $loads 0] getInst] getLocation]
  set root_net [$root_net getName]
  set inserted 0
  foreach {cell delay} {sky130_fd_sc_hd__clkdlybuf4s50_2 0.80 sky130_fd_sc_hd__clkbuf_4 0.25} {
    while {$inserted < 12} {
      set shortfall [expr {$target - [mean_arrival [all_registers -clock ring_clk -clock_pins]]}]
      if {$shortfall < $delay / 2 + 0.1} {
        break
      }
      set name ring_clk_delay_$inserted
      insert_buffer -net $root_net -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]]
      estimate_parasitics -placement
      incr inserted
    }
  }
  puts [format "clock balance: %d delay cells on ring_clk, mean %.3f ns against %.3f ns on clk" $inserted \
          [mean_arrival [all_registers -clock ring_clk -clock_pins]] $target]
}

# Register clock pins below a clock gate, through the buffers of its branch
proc gated_clock_pins {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# Gated branches against the free registers
# The tree builder balances levels across the clock gates but not their latency, and
# the gated registers come out up to 0.9 ns ahead of the free ones. Delay cells before
# each early gate's clock pin bring its registers' mean arrival up to the free
# registers' mean and at most about 0.1 ns past it, because a late gated branch loses
# hold on the paths into it. The gate's enable gains the same time.
proc balance_gated_branches {} {
  set gated {}
  set gates {}
  foreach inst [$::block getInsts] {
    if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
      set pins [gated_clock_pins $inst]
      if {![llength $pins]} {
        fail "clock gate [$inst getName] drives no register"
      }
      lappend gates $inst $pins
      foreach pin $pins {
        dict set gated [get_full_name $pin] 1
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set target [mean_arrival $free]

  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach {gate pins} $gates {
      set shortfall [expr {$target - [mean_arrival $pins]}]
      set cell ""
      foreach {candidate delay} {sky130_fd_sc_hd__clkdlybuf4s50_2 0.80 sky130_fd_sc_hd__clkbuf_4 0.25} {
        if {$delay <= $shortfall + 0.1} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        continue
      }
      lassign [$gate getLocation] x y
      set name clock_gate_delay_$inserted
      insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell $cell -buffer_name $name \
        -net_name ${name}_net -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
      incr inserted
      incr changed
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  foreach {gate pins} $gates {
    puts [format "clock gate balance: %s mean %.3f ns, clock pin slew %.3f ns" [$gate getName] \
            [mean_arrival $pins] [get_property [get_pins "[$gate getName]/CLK"] slew_max_rise]]
  }
  puts [format "clock gate balance: %d delay cells before %d gates, free registers' mean %.3f ns" \
          $inserted [expr {[llength $gates] / 2}] $target]
}

# Flops that a bank output reaches through buffers, as odb instances
proc capture_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_} $master]} {
      lappend found {*}[capture_flops [[$inst findITerm X] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Each bank's read clock pin moves from the macro tree to a buffer of its own, fed from
# the net two levels above the leaf of its earliest capture flop and placed halfway
# between that net's driver and the bank. The bank clock then passes one buffer where the
# capture flops pass two, and leads them by about one buffer delay, and neither half of
# the long wire breaks the clock slew limit. A macro-tree buffer left without a load is
# removed.
proc hang_banks_on_capture_tree {} {
  set moved 0
  set buffered {}
  set first {}
  foreach bank [banks] {
    set name [$bank getName]
    set port [expr {[string match u_tree_bank_* $name] ? 0 : 1}]
    set flops {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set net [[$bank findITerm "dout$port\[$bit\]"] getNet]
      if {$net ne "NULL"} {
        lappend flops {*}[capture_flops $net]
      }
    }
    if {![llength $flops]} {
      fail "bank $name has no capture flop on port $port"
    }
    set earliest ""
    foreach flop $flops {
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      if {$earliest eq "" || $arrival < $first_arrival} {
        set earliest $flop
        set first_arrival $arrival
      }
    }
    set leaf [[[$earliest findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![regexp {__(clk)?buf_} [[[$leaf getInst] getMaster] getName]]} {
      fail "the capture flops of bank $name hang on no clock buffer"
    }
    set parent [[[$leaf getInst] findITerm A] getNet]
    set upper [$parent getFirstOutput]
    if {$upper ne "NULL" && [regexp {__clkbuf_} [[[$upper getInst] getMaster] getName]]} {
      set parent [[[$upper getInst] findITerm A] getNet]
    }
    dict set first $name/clk$port [get_full_name [get_pins [$earliest getName]/CLK]]
    set clock_pin [$bank findITerm clk$port]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    lassign [[[$parent getFirstOutput] getInst] getLocation] x y
    set box [$clock_pin getBBox]
    lappend buffered $name/clk$port [list [expr {($x + [$box xCenter]) / 2.0 / $::dbu}] \
                                       [expr {($y + [$box yCenter]) / 2.0 / $::dbu}]]
    incr moved

    # Unloaded macro-tree buffers
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [$old getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set above [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $above
    }
  }

  # Buffers beside the pins, once the estimates follow the moves
  estimate_parasitics -placement
  foreach {pin location} $buffered {
    set buffer [string map {. _ / _ [ _ ] _} $pin]_buffer
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
  }

  # A bank whose long wire still leaves it within 0.1 ns of its earliest capture flop
  # takes its buffer's input one level further up the tree
  estimate_parasitics -placement
  set lifted 0
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {pin earliest} $first {
      set lead [expr {[get_property [get_pins $earliest] arrival_max_rise] - [get_property [get_pins $pin] arrival_max_rise]}]
      puts [format "clock plan: %s leads %s by %.3f ns, slew %.3f ns" $pin $earliest $lead \
              [get_property [get_pins $pin] slew_max_rise]]
      if {$lead >= 0.1} {
        continue
      }
      set buffer [[[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput] getInst]
      set input [$buffer findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set above [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $above
      incr changed
      incr lifted
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock plan: $moved bank read clocks moved to their capture flops' trees, $lifted buffers lifted a level"
}

# Spread of the register clock arrivals of each clock, and the clock pins over the slew
# that sign-off allows at the typical corner, taken as 250 ps at the slow one
proc report_tree_spread {label} {
  foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set slow 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin slew_max_rise] > 0.25} {
        incr slow
      }
    }
    puts [format "clock spread %s: %s %d pins, %.3f to %.3f ns, mean %.3f ns, %d pins over 0.25 ns slew" \
            $label $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $slow]
  }
}

# Repeaters along the net that a clock port's buffer drives, towards its loads' centre,
# every step um. insert_buffer may append a number to the names it is given, so each new
# net is found again from the loads.
proc buffer_trunk {port step} {
  set driver [[lindex [[[$::block findBTerm $port] getNet] getITerms] 0] getInst]
  set net [[$driver findITerm X] getNet]
  lassign [$driver getLocation] x0 y0
  set x1 0.0
  set y1 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set x1 [expr {$x1 + $x}]
      set y1 [expr {$y1 + $y}]
      lappend loads $iterm
    }
  }
  set x1 [expr {$x1 / [llength $loads]}]
  set y1 [expr {$y1 / [llength $loads]}]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set repeaters [expr {int($length / $step)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set t [expr {double($index) / ($repeaters + 1)}]
    set x [expr {($x0 + $t * ($x1 - $x0)) / double($::dbu)}]
    set y [expr {($y0 + $t * ($y1 - $y0)) / double($::dbu)}]
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set name ${port}_trunk_$index
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }
  puts [format "clock trunk %s: %.0f um to its loads, %d repeaters" $port $length $repeaters]
}

# Registers that share a net with tree buffers
# The tree builder leaves a few registers on a branch net above the leaves, beside the
# leaf buffers it drives, and they arrive about one buffer delay early. The registers of
# each such net get a leaf buffer of their own at their centre. A leaf that drives its
# registers and one repeater for a far group is left alone.
proc buffer_skipped_registers {clock} {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set buffers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {__clkbuf_} [[[$load getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers >= 2} {
      set box [$iterm getBBox]
      dict lappend groups [$net getName] [list $pin [$box xCenter] [$box yCenter]]
    }
  }
  set count 0
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins $pin
    }
    set location [list [expr {$x / [llength $members] / $::dbu}] [expr {$y / [llength $members] / $::dbu}]]
    set name clock_leaf_buffer_$count
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  estimate_parasitics -placement
  puts "clock leaves: $count buffers before $clock registers that skipped the leaf level"
}

# Clock pins over the slew limit
# A few leaf clusters end far from their buffer, and the line-buffer banks' write clock
# pins share leaves across columns. The slow register pins of a leaf get one buffer at
# their centre, and a slow write clock pin a buffer of its own halfway along its wire. Sign-off holds clock
# pins to 150 ps at the typical corner, about 250 ps here at the slow one; the limit
# given leaves room for routing.
proc buffer_slow_clock_pins {limit kind} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set bank [[[$iterm getInst] getMaster] isBlock]
    set box [$iterm getBBox]
    if {$kind eq "banks" && $bank && [string match u_line_buffer*/clk0 [get_full_name $pin]]} {
      lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
      dict set groups [get_full_name $pin] [list [list $pin [expr {([$box xCenter] + $x) / 2}] \
                                                  [expr {([$box yCenter] + $y) / 2}]]]
    } elseif {$kind eq "registers" && !$bank} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin [$box xCenter] [$box yCenter]]
    }
  }
  set count 0
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins $pin
    }
    set location [list [expr {$x / [llength $members] / $::dbu}] [expr {$y / [llength $members] / $::dbu}]]
    set name clock_slew_buffer_${kind}_$count
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  estimate_parasitics -placement
  puts "clock slew: $count buffers before $kind clock pins over [format %.2f $limit] ns"
}

# Nets of both clock trees, from the ports through repeaters, delay cells and gates
proc clock_tree_nets {} {
  set nets {}
  foreach port {clk ring_clk} {
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|clkdlybuf4s\d+)_\d+$} $cell] ||
            ([regexp {__s?dlclkp_\d+$} $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Delay cells are the tree builder's latency chains (clkbuf_16 named delaybuf_*) and the
# delay cells of our own balancing
proc is_delay_cell {inst} {
  return [expr {[regexp {^(delaybuf_|clock_gate_delay_|ring_clk_delay_)} [$inst getName]] ||
                [regexp {__(clkdlybuf4s\d+|dlygate\w+|dlybuf\w+)_\d+$} [[$inst getMaster] getName]]}]
}

proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [load_iterms $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# Long clock wires
# The tree builder balances its macro tree against the register tree with chains of
# clkbuf_16 that it strings from the branch point towards the centre of their loads, and
# the last cell of a chain drives whatever wire is left. In run pass7 delaybuf_27_clk
# drove 2.4 mm to three bank leaves, 0.735 ns at sign-off. Each far group of loads on a
# net over the target gets a clkbuf_16 three tenths of the way to it. The extra stage
# costs less than the slow edge that it removes, so the branch comes out slightly early.
# Nets under the target are left alone, because extra stages on the branching chains
# above the threshold-gate registers made those registers late.
proc split_long_clock_nets {target} {
  set reach [expr {150 * $::dbu}]
  set long {}
  foreach net [clock_tree_nets] {
    if {[$net getFirstOutput] ne "NULL" && [worst_load_slew $net] > $target} {
      puts [format "clock wires: %s %.3f ns" [$net getName] [worst_load_slew $net]]
      lappend long $net
    }
  }

  set inserted 0
  foreach net $long {
    set loads [load_iterms $net]
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0

    # Groups of loads within reach of each other
    set groups {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        set count [llength $members]
        if {abs($gx - $x) + abs($gy - $y) <= $reach} {
          lappend members $iterm
          lset groups $index [list [expr {($gx * $count + $x) / ($count + 1)}] \
                                [expr {($gy * $count + $y) / ($count + 1)}] $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }

    foreach group $groups {
      lassign $group gx gy members
      if {abs($gx - $x0) + abs($gy - $y0) <= $reach} {
        continue
      }
      set location [list [expr {($x0 + 0.3 * ($gx - $x0)) / $::dbu}] [expr {($y0 + 0.3 * ($gy - $y0)) / $::dbu}]]
      set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set name clock_wire_buffer_$inserted
      insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
        -buffer_name $name -net_name ${name}_net
      incr inserted
    }
  }

  estimate_parasitics -placement

  # Slews read here after insert_buffer still show the unsplit net, even after
  # sta::delays_invalid, so the result is judged by the clock-net report on the database.
  puts [format "clock wires: %d nets over %.2f ns, %d clkbuf_16 inserted" [llength $long] $target $inserted]
}

switch -- $step {
  tree {
    read_constraints
    check_constraints

    # Trees for clk and ring_clk
    # clk reaches about 4,700 flops, 24 clock gates and the ten banks' clock pins, over a
    # band 3.6 mm wide. Leaf clusters of 12 flops within 40 um keep each leaf net under
    # about 50 fF, so a clkbuf_8 gives the clock pins about 100 ps of slew at the typical
    # corner against sign-off's 150 ps. Long tree wires are buffered inside the tree
    # builder, so that its latency balancing sees them. It balances only the levels of
    # the gated branches, and their latency is matched after the tree.
    # The trees carry no non-default rule, which the repair after them trips over.
    repair_clock_inverters
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
      -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
      -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
      -balance_levels -repair_clock_nets -apply_ndr none
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_tree_spread "tree"

    # Clock ports
    # A strong buffer beside each clock pin keeps the port's wire short. The tree's roots
    # sit at the sinks' centre, up to a millimetre from the pin, so the trunk gets
    # repeaters every 400 um. They go in after the tree, which otherwise treats the
    # buffered net as a new root and chains delay cells on it. Every sink of a clock
    # gains the same delay.
    foreach port {clk ring_clk} {
      set box [[$block findBTerm $port] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xCenter], [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
      set y [expr {min(max([$box yCenter], [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
        -buffer_name ${port}_port_buffer -net_name ${port}_port
      buffer_trunk $port 400
    }
    estimate_parasitics -placement
    report_tree_spread "ports"

    # Leaves and gated branches
    buffer_skipped_registers clk
    buffer_slow_clock_pins 0.2 registers
    report_tree_spread "slew"
    balance_gated_branches
    report_tree_spread "gates"

    # Bank read clocks
    # The half-cycle read loses any time by which the bank clock lags its capture flops.
    # The tree builder puts the banks on the gates' tree, up to 1.1 ns behind them.
    hang_banks_on_capture_tree
    estimate_parasitics -placement
    buffer_slow_clock_pins 0.2 banks
    report_tree_spread "banks"

    # Long wires
    # Split once the banks have left the macro tree, whose leaves until then carry their
    # read clock wires as well.
    split_long_clock_nets 0.45
    report_tree_spread "wires"

    # Ring tree against the core tree, for the shift mode
    match_ring_latency
    report_tree_spread "ring"

    detailed_placement
    separate_npc_pairs
    check_legal_placement
    write_db $out_dir/5_1_cts.odb

    utl::teeFileBegin $out_dir/5_1_cts.rpt
    report_clock_skew
    report_clock_latency -include_internal_latency
    report_cts
    utl::teeFileEnd
  }

  repair {
    # Constraints again, now against the built trees
    # Port budgets count from the mean clock arrival, which the tree has just set.
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    check_constraints

    # Setup and hold repair at both corners
    # The test controls are released, as in placement, so that the scan shift paths
    # between neighbouring flops get their hold buffers here.
    unset_case_analysis [get_ports {scan_en test_mode}]
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
    detailed_placement
    optimize_mirroring
    separate_npc_pairs
    check_legal_placement
    global_connect
    check_supply_pins
    write_db $out_dir/5_2_cts_func.odb

    estimate_parasitics -placement
    utl::teeFileBegin $out_dir/5_2_cts_func.rpt
    report_design_area
    foreach corner $corners {
      puts [format "worst setup slack at %s: %.3f ns" $corner [sta::worst_slack -max -corner $corner]]
      puts [format "worst hold slack at %s: %.3f ns" $corner [sta::worst_slack -min -corner $corner]]
    }
    puts [format "total negative setup slack at %s: %.3f ns" $slow_corner \
            [sta::total_negative_slack -max -corner $slow_corner]]
    report_checks -path_delay max -corner $slow_corner -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 3 -digits 3
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::teeFileEnd
  }

  shift {
    # Hold in the shift mode
    # Shift times both clocks as one, from the tester, so the scan inputs and the ring
    # flops' paths into the core are held there and nowhere in the functional mode. Its
    # SDC is read in a session of its own. Hold buffers go on the scan input pins, which
    # the functional mode never times, and on crossing paths that carry a 12.5 ns budget.
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
    detailed_placement
    optimize_mirroring
    separate_npc_pairs
    check_legal_placement
    global_connect
    check_supply_pins
    write_db $out_dir/5_cts.odb

    estimate_parasitics -placement
    utl::teeFileBegin $out_dir/5_cts.rpt
    foreach corner $corners {
      puts [format "worst hold slack in shift at %s: %.3f ns" $corner [sta::worst_slack -min -corner $corner]]
    }
    report_checks -path_delay min -corner $slow_corner -group_path_count 3 -digits 3
    utl::teeFileEnd
  }

  default {
    fail "CTS_STEP is tree, repair or shift, not $step"
  }
}
