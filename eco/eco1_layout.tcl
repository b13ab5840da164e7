# Engineering change 1 on the base block's routed and filled database

set stage_db $::env(ECO1_START_DB)
source $::env(FLOW_SCRIPTS)/common.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
source $::env(ECO1_PATCH)

set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set filler_prefix ECO1_FILLER_
set scan_twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfxbp sdfxbp dfrbp sdfrbp}
set db [ord::get_db]

# The database keeps the brackets of a flattened name escaped, as in u_regs.margin\[0\],
# and those of a port bus bare
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}

set started [clock seconds]
proc progress {step} {
  puts "eco1: $step at [expr {[clock seconds] - $::started}] s"
}

proc is_filler {inst} {
  return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_location {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [centre_of [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells as in the base block
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}


# New cells
# Registers take their scan twins here, since the back end scan insertion does not run
# again. Outputs get their nets at once, so inputs can refer to them.
set new_cells {}
set new_nets {}
foreach entry $eco_cells {
  lassign $entry name master kind connections
  if {$kind eq "register" && [regexp {^sky130_fd_sc_hd__(df\w+?)_(\d+)$} $master -> family drive]} {
    if {![dict exists $scan_twins $family]} {
      fail "no scan twin for $master"
    }
    set master sky130_fd_sc_hd__[dict get $scan_twins $family]_$drive
  }
  # The new gate drives its 12 flops with no tree below it, so it takes size 4 instead
  # of synthesis' size 1. At size 1 its flops ended 5.84 ns after the clock source,
  # over the own clock-tree check's 5.5 ns.
  if {$master eq "sky130_fd_sc_hd__sdlclkp_1"} {
    set master sky130_fd_sc_hd__sdlclkp_4
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master [db_name $name]]
  if {$inst eq "NULL"} {
    fail "cell $name already exists"
  }
  dict set new_cells [db_name $name] [list $inst $kind $connections]
  foreach {pin ref} $connections {
    if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
      set net_name [lindex $ref 1]
      set net [odb::dbNet_create $block [db_name $net_name]]
      if {$net eq "NULL"} {
        fail "net $net_name already exists"
      }
      [$inst findITerm $pin] connect $net
      dict set new_nets $net_name $net
    }
  }
}

progress "cells created"

# Placement targets
# A cell goes next to its fanin: the mean of its input drivers, with each old net taken at
# its first candidate, in order from the cells whose inputs are already placed.
set placed {}
set target {}
proc input_location {ref} {
  lassign $ref kind value
  switch -- $kind {
    old {
      set net [find_net [lindex $value 0]]
      if {$net eq "NULL"} {
        fail "old net [lindex $value 0] not found"
      }
      return [net_location $net]
    }
    new {
      set driver [driver_of [dict get $::new_nets $value]]
      set name [[$driver getInst] getName]
      if {[dict exists $::target $name]} {
        return [dict get $::target $name]
      }
      return ""
    }
  }
  return ""
}

# A signal that the base block carries on many buffered copies, such as the scan enable or a
# reset, is at hand everywhere, so it does not pull a new cell towards any one copy. In
# trial r6 the MARGIN clock gate followed the scan enable port and stood 1.5 mm from its
# enable's logic.
proc distributed {ref} {
  return [expr {[lindex $ref 0] eq "old" && [llength [lindex $ref 1]] > 4}]
}

# Clock leaves of the base block
# A leaf is ungated when its driver reaches the clock port through clock buffers and
# inverters alone. Each ungated leaf is kept with the registers that it clocks.
set leaf_root {}
proc root_of {net} {
  if {[dict exists $::leaf_root [$net getName]]} {
    return [dict get $::leaf_root [$net getName]]
  }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
          set root [root_of $input]
        }
      }
    }
  }
  dict set ::leaf_root [$net getName] $root
  return $root
}
# Release 1.1 taps its clock gates off the tree ahead of the registers' leaves, to make up
# for the gate's own delay, so a new clock gate joins the nearest net that clocks an old
# gate, and a new register the nearest net that clocks an old register.
proc sink_kind {inst} {
  return [expr {[string match *lclkp* [[$inst getMaster] getName]] ? "gate" : "register"}]
}
set leaf_sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [dict exists $new_cells [$inst getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root [root_of $net]
  if {$root ne ""} {
    dict lappend leaf_sinks [list $root [sink_kind $inst]] [list [centre_of $inst] $net]
  }
}
proc nearest_leaf {port kind point} {
  if {![dict exists $::leaf_sinks [list $port $kind]]} {
    fail "no ungated leaf of $port that clocks a $kind"
  }
  set best ""
  foreach sink [dict get $::leaf_sinks [list $port $kind]] {
    lassign $sink location net
    set cost [distance $location $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set pending [dict keys $new_cells]
while {[llength $pending]} {
  set next {}
  set progress 0
  foreach name $pending {
    lassign [dict get $new_cells $name] inst kind connections
    set points {}
    set waiting 0
    # A register behind a new clock gate goes next to its gate, so that the gate's net
    # stays short
    set inputs $connections
    if {[dict exists $connections CLK] && [lindex [dict get $connections CLK] 0] eq "new"} {
      set inputs [list CLK [dict get $connections CLK]]
    }
    set spread {}
    foreach {pin ref} $inputs {
      set mterm [[$inst findITerm $pin] getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [lindex $ref 0] eq "clock"} {
        continue
      }
      set point [input_location $ref]
      if {$point eq ""} {
        incr waiting
      } elseif {[distributed $ref]} {
        lappend spread $point
      } else {
        lappend points $point
      }
    }
    if {$waiting} {
      lappend next $name
      continue
    }
    if {![llength $points]} {
      set points $spread
    }
    if {![llength $points]} {
      fail "cell $name has no placed fanin"
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    incr progress
  }
  if {!$progress && [llength $next]} {
    # A loop through a new register: place the first cell at its placed inputs alone
    set name [lindex $next 0]
    lassign [dict get $new_cells $name] inst kind connections
    set points {}
    foreach {pin ref} $connections {
      if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "INPUT"} {
        set point [input_location $ref]
        if {$point ne ""} {
          lappend points $point
        }
      }
    }
    if {![llength $points]} {
      fail "cells [lrange $next 0 3] have no placed fanin"
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set next [lrange $next 1 end]
  }
  set pending $next
}

# Each target then moves to the mean of every cell it connects to, its loads included,
# with the cells of the base block held where they are, so that a chain of new logic lies
# along its path and not bunched at its inputs. Registers behind a new clock gate stay
# with their gate, which keeps the gated clock net short.
set fanout {}
dict for {name entry} $new_cells {
  lassign $entry inst kind connections
  foreach {pin ref} $connections {
    if {[lindex $ref 0] ne "new"} {
      continue
    }
    if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "INPUT"} {
      dict lappend fanout [lindex $ref 1] [list cell $name]
    }
  }
}
foreach entry $eco_reconnect {
  lassign $entry kind name pin ref
  if {$kind eq "pin" && [lindex $ref 0] eq "new"} {
    set inst [find_inst $name]
    if {$inst ne "NULL"} {
      dict lappend fanout [lindex $ref 1] [list point [centre_of $inst]]
    }
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  dict for {name entry} $new_cells {
    lassign $entry inst kind connections
    if {[dict exists $connections CLK] && [lindex [dict get $connections CLK] 0] eq "new"} {
      continue
    }
    set points {}
    foreach {pin ref} $connections {
      if {[lindex $ref 0] eq "clock"} {
        continue
      }
      set io [[[$inst findITerm $pin] getMTerm] getIoType]
      if {$io eq "INPUT" && [distributed $ref]} {
        continue
      }
      if {$io eq "INPUT"} {
        set point [input_location $ref]
        if {$point ne ""} {
          lappend points $point
        }
      } elseif {[lindex $ref 0] eq "new" && [dict exists $fanout [lindex $ref 1]]} {
        foreach load [dict get $fanout [lindex $ref 1]] {
          lassign $load type value
          lappend points [expr {$type eq "cell" ? [dict get $target $value] : $value}]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set moved [expr {max($moved, [distance $point [dict get $target $name]])}]
    dict set target $name $point
  }
  # Registers behind a new clock gate stand with it
  dict for {name entry} $new_cells {
    lassign $entry inst kind connections
    if {[dict exists $connections CLK] && [lindex [dict get $connections CLK] 0] eq "new"} {
      dict set target $name [input_location [dict get $connections CLK]]
    }
  }
  if {$moved < 5 * $dbu} {
    break
  }
}
puts [format "eco1: targets relaxed in %d passes, last move %.1f um" [expr {$pass + 1}] [expr {$moved / double($dbu)}]]
dict for {name entry} $new_cells {
  if {[lindex $entry 1] eq "register"} {
    lassign [dict get $target $name] x y
    puts [format "eco1: target of %s at %.0f %.0f um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

progress "targets set"

# Free space
# Free space is the filler alone. Each row keeps its runs of filler as intervals in sites.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$row getOrient] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [lindex $rows 0] 3] getSite] getWidth]
set row_height [[[lindex [lindex $rows 0] 3] getSite] getHeight]
set row_by_y {}
foreach row $rows {
  dict set row_by_y [lindex $row 0] $row
}

set fillers_by_row {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    set box [$inst getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set free {}
dict for {y entries} $fillers_by_row {
  set runs {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x0 x1
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  dict set free $y $runs
}

set free_rows [lsort -integer [dict keys $free]]
set first_row_y [lindex $free_rows 0]

# Nearest run of filler that holds the cell with one filler site either side, so a new
# cell abuts only filler and no implant pair can form across it
# New cells keep two filler sites on either side, and a place where many new cells already
# stand costs more, so that the ECO's pins and wires do not crowd the few free tracks that
# the base block's routing leaves there.
set spare [expr {2 * $site_width}]
set crowd_bin [expr {25 * $dbu}]
set crowd_cost [expr {3 * $dbu}]
set crowd {}
proc crowd_at {x y} {
  set key "[expr {$x / $::crowd_bin}],[expr {$y / $::crowd_bin}]"
  return [expr {[dict exists $::crowd $key] ? [dict get $::crowd $key] : 0}]
}

proc find_space {point width} {
  lassign $point px py
  set best ""
  set best_cost 0
  set span [expr {$width + 2 * $::spare}]
  set count [llength $::free_rows]
  set start [expr {max(0, min($count - 1, ($py - $::first_row_y) / $::row_height))}]
  for {set step 0} {$step < 2 * $count} {incr step} {
    set index [expr {$start + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$index < 0 || $index >= $count} {
      continue
    }
    set y [lindex $::free_rows $index]
    set dy [expr {abs($y + $::row_height / 2 - $py)}]
    if {$best ne "" && $dy - $::row_height >= $best_cost} {
      break
    }
    foreach run [dict get $::free $y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $span} {
        continue
      }
      set low [expr {$x0 + $::spare}]
      set high [expr {$x1 - $::spare - $width}]
      set x [expr {$px - $width / 2}]
      set x [expr {max($low, min($high, $x))}]
      set x [expr {$low + (($x - $low) / $::site_width) * $::site_width}]
      set cost [expr {$dy + abs($x + $width / 2 - $px) + [crowd_at $x $y] * $::crowd_cost}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc take_space {x y width} {
  set runs {}
  foreach run [dict get $::free $y] {
    lassign $run x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend runs [list $x0 $x]
      }
      if {$x + $width < $x1} {
        lappend runs [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend runs $run
    }
  }
  dict set ::free $y $runs
}

progress "free space mapped"

# Provisional placement
# Each new cell first stands at its target, snapped to the nearest row, so the new
# logic can be sized on the placement estimate before it is legalized.
proc place_near {inst point} {
  lassign $point px py
  set count [llength $::free_rows]
  set index [expr {max(0, min($count - 1, ($py - $::first_row_y) / $::row_height))}]
  set y [lindex $::free_rows $index]
  set row [lindex [dict get $::row_by_y $y] 3]
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $px - $width / 2))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $::site_width) * $::site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $new_cells] {
  place_near [lindex [dict get $new_cells $name] 0] [dict get $target $name]
}

progress "cells at their targets"

# Old nets
# Where several old nets carry the same signal (a buffered copy), the one whose driver
# lies nearest the cell is taken.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
dict for {name entry} $new_cells {
  lassign $entry inst kind connections
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    lassign $ref type value
    switch -- $type {
      new {
        set net [dict get $new_nets $value]
      }
      old {
        set net ""
        set best 0
        foreach candidate $value {
          set other [find_net $candidate]
          if {$other eq "NULL"} {
            fail "old net $candidate not found"
          }
          set location [net_location $other]
          if {$location eq ""} {
            continue
          }
          set cost [distance $location [centre_of $inst]]
          if {$net eq "" || $cost < $best} {
            set net $other
            set best $cost
          }
        }
      }
      clock {
        # A new clock pin joins the leaf of the nearest register (or gate, for a gate) of
        # the base block that the port's tree reaches through buffers alone
        set net [nearest_leaf $value [sink_kind $inst] [centre_of $inst]]
        puts "eco1: $name/$pin joins clock leaf [$net getName]"
      }
      const {
        fail "constant input on $name/$pin"
      }
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Changed register inputs
set reconnected {}
foreach entry $eco_reconnect {
  lassign $entry kind name pin ref
  if {$kind ne "pin"} {
    fail "changed output port $name is not handled"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "register $name not found"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  lassign $ref type value
  switch -- $type {
    new {
      $iterm connect [dict get $new_nets $value]
    }
    old {
      # An old net that now reaches an old register is taken where its driver lies nearest,
      # and the pin is handed to that net's isolation buffer below
      set net ""
      foreach candidate $value {
        set other [find_net $candidate]
        if {$other eq "NULL"} {
          fail "old net $candidate not found"
        }
        set location [net_location $other]
        if {$location eq ""} {
          continue
        }
        set cost [distance $location [centre_of $inst]]
        if {$net eq "" || $cost < $best} {
          set net $other
          set best $cost
        }
      }
      $iterm connect $net
      touch $net
      dict set reconnected "[$inst getName]/$pin" 1
    }
    default {
      fail "$name/$pin takes a $type net"
    }
  }
}

progress "inputs connected"

# Dead logic
# Old gates left without loads are removed, and the gaps they leave are filled again.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set holes {}
set work [dict values $touched]
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}] || ![unloaded $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $new_cells [$inst getName]] || [$master getType] ne "CORE"
      || [regexp {sdf|dfx|dfr|dfs|dlx|dlclkp|conb} [$master getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set box [$inst getBBox]
  lappend holes [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial]} {
      touch $input
      if {[$iterm isInputSignal]} {
        lappend work $input
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
# Nets left with no pin are removed by the route stage (eco1_route.tcl).
set empty_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    lappend empty_nets $net
  }
}
puts "eco1: [llength $removed] dead cells removed"

# The holes of removed cells are free space too
foreach hole $holes {
  lassign $hole x0 x1 y
  set runs [lsort -integer -index 0 [concat [dict get $free $y] [list [list $x0 $x1]]]]
  set merged {}
  foreach run $runs {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $run 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $run 1])}]
    } else {
      lappend merged $run
    }
  }
  dict set free $y $merged
}
set initial_free $free

progress "dead logic removed"

# Scan chains
# Each chain is traced back from its scan_out. A new scan flop goes into one of the
# shortest chains, ahead of that chain's clk flop nearest to it, and takes the scan enable
# of the nearest old scan flop. The ring_clk flops at the head of chain 7 count in its
# length but never take a new flop.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set ring_part 0
  set ::chain_length($chain) 0
  while 1 {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "scan chain $chain breaks at [$net getName]"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr ::chain_length($chain)
      if {!$ring_part} {
        lappend flops $inst
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__dlxtn_} $cell]} {
      set ring_part 1
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "scan chain $chain passes $cell [$inst getName]"
    }
  }
  return $flops
}

# A new flop takes the scan enable of the nearest scan flop of the base block
set enables {}
foreach flop [$block getInsts] {
  if {![dict exists $new_cells [$flop getName]] && [$flop findITerm SCE] ne "NULL"
      && [[$flop findITerm SCE] getNet] ne "NULL" && [$flop findITerm SCD] ne "NULL"} {
    lappend enables [list [centre_of $flop] [[$flop findITerm SCE] getNet]]
  }
}
proc nearest_enable {point} {
  set best ""
  foreach entry $::enables {
    lassign $entry location net
    set cost [distance $location $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set chain_flops {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [trace_chain $chain]
  dict set chain_flops $chain $flops
  dict set lengths $chain $chain_length($chain)
}
puts "eco1: flops per chain before [dict values $lengths]"
set spliced 0
dict for {name entry} $new_cells {
  lassign $entry inst kind connections
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  set best_cost 0
  dict for {chain flops} $chain_flops {
    if {[dict get $lengths $chain] != $shortest} {
      continue
    }
    foreach flop $flops {
      set cost [distance [centre_of $flop] [centre_of $inst]]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $flop]
        set best_cost $cost
      }
    }
  }
  lassign $best chain flop
  set scan_in [[$flop findITerm SCD] getNet]
  set enable [nearest_enable [centre_of $inst]]
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect $enable
  foreach net [list $scan_in $enable [[$inst findITerm Q] getNet]] {
    touch $net
  }
  dict set chain_flops $chain [linsert [dict get $chain_flops $chain] [lsearch -exact [dict get $chain_flops $chain] $flop] $inst]
  dict incr lengths $chain
  puts [format "eco1: %s spliced into chain %d ahead of %s, %.1f um away" $name $chain [$flop getName] \
          [expr {$best_cost / double($dbu)}]]
  incr spliced
}
puts "eco1: $spliced scan flops spliced, flops per chain after [dict values $lengths]"

progress "scan flops spliced"

# Gated clocks
# Under every clock gate of the base block the tree builder put a clkbuf_16 that drives the
# gate's registers. A new gate's net gets one too, next to the gate: in trial s9 the MARGIN
# gate drove its 12 flops itself, and their clock pins came to 191 ps of slew at tt.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match *lclkp* [[$inst getMaster] getName]] || [dict exists $start_cells [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    fail "new clock gate [$inst getName] drives nothing"
  }
  set sinks [lsearch -all -inline -not [$gated getITerms] [$inst findITerm GCLK]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
                eco1_clkbuf_[$gated getName]]
  set leaf [odb::dbNet_create $block [$gated getName]_leaf]
  $leaf setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  place_near $buffer [centre_of $inst]
  touch $gated
  touch $leaf
  incr gate_buffers
  puts "eco1: [$buffer getName] drives the [llength $sinks] sinks of [$inst getName]"
}

# Isolation of the base block's nets
# A net of the base block that now also feeds new cells, or registers whose inputs changed,
# hands them over to a new buffer next to its driver, so that the old net gains one short
# load and the new part can be repaired. Clock nets keep their new sinks.
set isolated 0
set iso_master [$db findMaster sky130_fd_sc_hd__buf_2]
proc is_new {inst} {
  return [expr {![dict exists $::start_cells [$inst getName]]}]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_new [$driver getInst]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([is_new [$iterm getInst]]
        || [dict exists $reconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set location [net_location $net]
  set buffer [odb::dbInst_create $block $iso_master eco1_iso_$isolated]
  set output [odb::dbNet_create $block eco1_iso_net_$isolated]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  place_near $buffer $location
  touch $net
  touch $output
  incr isolated
}
puts "eco1: $isolated nets of the base block isolated from their new loads"

# Buffers in front of the base block's loads
# A new net that reaches cells of the base block drives them through a buffer placed among
# them, so that every net that the repair may change has new cells alone.
set buffered 0
set load_master [$db findMaster sky130_fd_sc_hd__buf_4]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_new [$driver getInst]]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    fail "new net [$net getName] drives a port"
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_new [$iterm getInst]]} {
      lappend loads $iterm
      lassign [centre_of [$iterm getInst]] cx cy
      incr x $cx
      incr y $cy
    }
  }
  if {![llength $loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block $load_master eco1_load_$buffered]
  set output [odb::dbNet_create $block eco1_load_net_$buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  place_near $buffer [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  touch $net
  touch $output
  incr buffered
}
puts "eco1: $buffered new nets reach cells of the base block through a buffer"

progress "old nets isolated"

# Sizing of the new logic
# Cells and nets of the base block are dont_touch, and so is every net with a pin on them,
# so the repair sizes and buffers the new logic alone. The margins leave room for the
# legalization, which moves each new cell to free space.
proc freeze_start {state} {
  foreach inst [$::block getInsts] {
    if {![is_new $inst]} {
      $inst setDoNotTouch $state
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set old [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![is_new [$iterm getInst]]} {
        set old 1
        break
      }
    }
    if {$old} {
      $net setDoNotTouch $state
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Legalization
# The new cells go into free space nearest to where they stand, widest first. The free
# space is mapped afresh each time, so a second pass keeps the cells that did not change.
proc legalize {} {
  set ::free $::initial_free
  set ::crowd {}
  set cells {}
  foreach inst [$::block getInsts] {
    if {[is_new $inst]} {
      lappend cells [list [[$inst getMaster] getWidth] [$inst getName] $inst]
    }
  }
  set furthest 0
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $cells]] {
    lassign $entry width name inst
    set point [centre_of $inst]
    set spot [find_space $point $width]
    if {$spot eq ""} {
      fail "no free space for $name"
    }
    lassign $spot x y
    take_space [expr {$x - $::spare}] $y [expr {$width + 2 * $::spare}]
    dict incr ::crowd "[expr {$x / $::crowd_bin}],[expr {$y / $::crowd_bin}]"
    $inst setOrient [lindex [dict get $::row_by_y $y] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set furthest [expr {max($furthest, [distance [centre_of $inst] $point])}]
  }
  puts [format "eco1: %d new cells legalized, furthest moved %.1f um" [llength $cells] \
          [expr {$furthest / double($::dbu)}]]
}

proc new_logic_figures {label} {
  estimate_parasitics -placement
  puts [format "eco1: %s setup %.3f hold %.3f slew pins %d cap pins %d" $label \
          [sta::worst_slack -max -corner $::slow_corner] [sta::worst_slack -min -corner ff_n40C_1v95] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# On the extracted route of trial r4 the tie flag's path came out 0.45 ns slower than on
# this estimate, so the new logic is repaired to 0.6 ns of setup slack. Paths of release
# 1.1 cannot be changed here and stay as they are.
# The cells are legalized once before the first repair. Sized on their provisional spots,
# where many stand on top of each other, the repair strung buffers that legalization then
# scattered: trial s2 had seven on a 50 um net of the tie flag, for 1.8 ns.
legalize
new_logic_figures "legalized"
for {set round 1} {$round <= 2} {incr round} {
  freeze_start 1
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  if {[catch {repair_timing -setup -setup_margin 0.6 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
    puts "eco1: timing repair stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin 0.05 -setup_margin 0.0} message]} {
    puts "eco1: hold repair stopped: $message"
  }
  freeze_start 0
  legalize
  new_logic_figures "round $round"
}

progress "new logic sized and legalized"

# Filler
# Only the filler under a new cell and its spare sites is taken out, and the rest of its
# span, together with the holes of removed cells, is filled again under a prefix of its own.
set new_insts {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_insts $inst
  }
}
set cells_by_row {}
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken 0
set spans {}
set seen {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $spare}]
  set right [expr {[$box xMax] + $spare}]
  foreach entry [dict get $fillers_by_row [$box yMin]] {
    lassign $entry x0 x1 filler
    if {$x1 <= $left || $x0 >= $right || [dict exists $seen $filler]} {
      continue
    }
    dict set seen $filler 1
    lappend spans [list $x0 $x1 [$box yMin] [$filler getOrient]]
    odb::dbInst_destroy $filler
    incr taken
  }
}
set spans [concat $spans $holes]
set refill {}
foreach span $spans {
  lassign $span x0 x1 y orient
  set pieces [list [list $x0 $x1]]
  if {[dict exists $cells_by_row $y]} {
    foreach cell [dict get $cells_by_row $y] {
      lassign $cell c0 c1
      set next {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$c1 <= $p0 || $c0 >= $p1} {
          lappend next $piece
          continue
        }
        if {$c0 > $p0} {
          lappend next [list $p0 $c0]
        }
        if {$c1 < $p1} {
          lappend next [list $c1 $p1]
        }
      }
      set pieces $next
    }
  }
  foreach piece $pieces {
    lappend refill [list {*}$piece $y $orient]
  }
}
set filled 0
foreach piece $refill {
  lassign $piece x0 x1 y orient
  set x $x0
  while {$x < $x1} {
    foreach master $filler_masters {
      set width [[$db findMaster $master] getWidth]
      if {$x + $width <= $x1} {
        break
      }
    }
    if {$x + $width > $x1} {
      fail "gap of [expr {$x1 - $x}] at ($x, $y) fits no filler"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $filler_prefix$filled]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr filled
    incr x $width
  }
}
puts "eco1: [llength $new_insts] cells added, $taken fillers taken out, $filled placed under $filler_prefix"

global_connect
check_legal_placement
set npc [npc_pairs]
if {[llength $npc]} {
  fail "[llength $npc] abutments break npc.2"
}

progress "filler replaced"

# Nets given to the router: every net on a new cell, and the old nets whose pins changed
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
set figures [open $out_dir/eco1_changes.txt w]
puts $figures "cells_added [llength $new_insts]"
puts $figures "cells_removed [llength $removed]"
puts $figures "fillers_removed $taken"
puts $figures "fillers_added $filled"
puts $figures "nets_changed [dict size $touched]"
foreach name [lsort -unique $removed] {
  puts $figures "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $figures "net $name"
}
close $figures

# Placed database, before any wire changes, for the frozen check and timing on estimates
write_db $out_dir/6_eco1_placed.odb
write_verilog $out_dir/6_eco1_placed.v
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "placed"} {
  exit
}

# New cells, for the sizing stage and the picture
set boxes [open $out_dir/eco1_boxes.txt w]
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $boxes "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
# Nets left with no pin, which the route stage removes
set figures [open $out_dir/eco1_changes.txt a]
foreach net $empty_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    puts $figures "empty [$net getName]"
  }
}
close $figures
progress "placed"
