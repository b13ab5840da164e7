# Engineering change 1 on release 1.1's routed and filled database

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

# Cells as in release 1.1
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The router's guides are loaded ahead of every edit, so only the nets that change are
# routed again
global_route -start_incremental
progress "guides loaded"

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

# Clock gates of release 1.1, for the new gate's leaf
set old_gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
    lappend old_gates $inst
  }
}

set pending [dict keys $new_cells]
while {[llength $pending]} {
  set next {}
  set progress 0
  foreach name $pending {
    lassign [dict get $new_cells $name] inst kind connections
    set points {}
    set waiting 0
    foreach {pin ref} $connections {
      set mterm [[$inst findITerm $pin] getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [lindex $ref 0] eq "clock"} {
        continue
      }
      set point [input_location $ref]
      if {$point eq ""} {
        incr waiting
      } else {
        lappend points $point
      }
    }
    if {$waiting} {
      lappend next $name
      continue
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
proc find_space {point width} {
  lassign $point px py
  set best ""
  set best_cost 0
  set span [expr {$width + 2 * $::site_width}]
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
      set low [expr {$x0 + $::site_width}]
      set high [expr {$x1 - $::site_width - $width}]
      set x [expr {$px - $width / 2}]
      set x [expr {max($low, min($high, $x))}]
      set x [expr {$low + (($x - $low) / $::site_width) * $::site_width}]
      set cost [expr {$dy + abs($x + $width / 2 - $px)}]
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

# Placement
# Every cell of release 1.1 is LOCKED while the new cells go in, and PLACED again after.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moved_from_target 0
foreach name [dict keys $new_cells] {
  set inst [lindex [dict get $new_cells $name] 0]
  set width [[$inst getMaster] getWidth]
  set spot [find_space [dict get $target $name] $width]
  if {$spot eq ""} {
    fail "no free space for $name"
  }
  lassign $spot x y
  take_space [expr {$x - $site_width}] $y [expr {$width + 2 * $site_width}]
  $inst setOrient [lindex [dict get $row_by_y $y] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set moved_from_target [expr {max($moved_from_target, [distance [centre_of $inst] [dict get $target $name]])}]
}
puts [format "eco1: %d cells placed, furthest %.1f um from its fanin's mean" [dict size $new_cells] \
        [expr {$moved_from_target / double($dbu)}]]

progress "cells placed"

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
        # The new gate joins the leaf of the nearest existing clock gate
        set nearest ""
        foreach gate $old_gates {
          set cost [distance [centre_of $gate] [centre_of $inst]]
          if {$nearest eq "" || $cost < $best} {
            set nearest $gate
            set best $cost
          }
        }
        set net [[$nearest findITerm CLK] getNet]
        puts "eco1: $name joins clock leaf [$net getName] of [$nearest getName]"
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
  if {$type ne "new"} {
    fail "$name/$pin takes an old net"
  }
  $iterm connect [dict get $new_nets $value]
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
# Nets left with no pin are destroyed only after the incremental route, since the
# router keeps them on its list of changed nets and crashed on a destroyed one.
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

progress "dead logic removed"

# Scan chains
# Each chain is traced back from its scan_out. A new scan flop goes into one of the
# shortest chains, ahead of that chain's clk flop nearest to it, and takes that flop's
# scan enable. The ring_clk flops at the head of chain 7 count in its length but never
# take a new flop.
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
  set enable [[$flop findITerm SCE] getNet]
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

# Filler
# Only the filler under a new cell is taken out, and the rest of its run, together with
# the holes of removed cells, is filled again under a prefix of its own.
set taken 0
set gaps {}
dict for {name entry} $new_cells {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $site_width}]
  set right [expr {[$box xMax] + $site_width}]
  foreach entry [dict get $fillers_by_row [$box yMin]] {
    lassign $entry x0 x1 filler
    if {$x1 <= $left || $x0 >= $right} {
      continue
    }
    lappend gaps [list $x0 [$box yMin] $x1 [$filler getOrient] $filler]
  }
}
set cells_by_row {}
dict for {name entry} $new_cells {
  set box [[lindex $entry 0] getBBox]
  dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set seen {}
set refill {}
foreach gap $gaps {
  lassign $gap x0 y x1 orient filler
  if {[dict exists $seen $filler]} {
    continue
  }
  dict set seen $filler 1
  odb::dbInst_destroy $filler
  incr taken
  set pieces [list [list $x0 $x1]]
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
  foreach piece $pieces {
    lappend refill [list {*}$piece $y $orient]
  }
}
foreach hole $holes {
  lappend refill $hole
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
puts "eco1: $taken fillers taken out, $filled placed under $filler_prefix"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_legal_placement
set npc [npc_pairs]
if {[llength $npc]} {
  fail "[llength $npc] abutments break npc.2"
}

progress "filler replaced"

# Placed database, before any wire changes, for the frozen check and timing on estimates
write_db $out_dir/6_eco1_placed.odb
write_verilog $out_dir/6_eco1_placed.v
set figures [open $out_dir/eco1_changes.txt w]
foreach name [dict keys $touched] {
  puts $figures "net $name"
}
close $figures
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "placed"} {
  exit
}

# Routing of the changed nets alone
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added [expr {[dict size $new_cells]}]
puts "eco1: $added cells added, [llength $removed] removed, [dict size $touched] nets routed again"
set figures [open $out_dir/eco1_changes.txt w]
puts $figures "cells_added $added"
puts $figures "cells_removed [llength $removed]"
puts $figures "fillers_removed $taken"
puts $figures "fillers_added $filled"
puts $figures "nets_changed [dict size $touched]"
foreach name [lsort -unique $removed] {
  puts $figures "removed $name"
}
foreach name [dict keys $touched] {
  puts $figures "net $name"
}
close $figures
global_route -end_incremental -verbose
foreach net $empty_nets {
  odb::dbNet_destroy $net
}
progress "global route done"

set route_args [list -output_drc $out_dir/6_eco1_drc.rpt -output_maze $out_dir/6_eco1_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
global_connect
check_supply_pins
write_db $out_dir/6_eco1.odb
write_verilog $out_dir/6_eco1.v

set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out_dir/6_eco1_drc.rpt]]]]
if {$violations > 0} {
  fail "the ECO route left $violations violations in 6_eco1_drc.rpt"
}
if {[check_antennas]} {
  fail "antenna violations remain after the ECO route"
}
