# Engineering change 1: sizing of the new logic on the extracted route
# The layout stage sizes the new logic on the placement estimate. On the routed database,
# extracted at both corners (the flow's extract.tcl), a new cell that drives a net over
# its slew target or capacitance limit, or that lies on a path short of setup, takes the
# next size of its family. It grows into the filler beside it, which every new cell has,
# keeping one filler site on that side; a cell with no room keeps its size. Cells of
# the base block are never touched. The nets of every resized cell are then routed again, as
# the route stage routes the changed nets.
#
# The stage runs in passes (ECO1_SIZE_PASS of ECO1_SIZE_PASSES): each later pass reads the
# one before's database, extracted again, and mends what that pass's route and repeaters
# left. Pass 1 reads 6_eco1_routed.odb, pass N writes 6_eco1_sized_N.odb, and the last
# pass 6_eco1_sized.odb.

set pass $::env(ECO1_SIZE_PASS)
set stage_in [expr {$pass == 1 ? "routed" : "sized_[expr {$pass - 1}]"}]
set stage_out [expr {$pass == $::env(ECO1_SIZE_PASSES) ? "sized" : "sized_$pass"}]
# The mending pass after the antenna stage names its own database (ECO1_SIZE_IN, _OUT)
if {[info exists ::env(ECO1_SIZE_IN)]} {
  set stage_in $::env(ECO1_SIZE_IN)
  set stage_out $::env(ECO1_SIZE_OUT)
}
set stage_db $::env(OUT_DIR)/6_eco1_$stage_in.odb
source $::env(FLOW_SCRIPTS)/common.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
source $::env(ECO1_SCRIPTS)/eco1_reroute.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner $out_dir/6_eco1_${stage_in}_$corner.spef
}
# Slew target
# A net that a new cell drives is sized to 0.45 ns, 50 ps inside the constraints' 0.5 ns:
# in trial s14 the nets that the repeaters' route and the antenna diodes changed after
# this stage ended up to 34 ps over the limit (28 pins), and one weak driver whose
# repeater stood 25 um away at 0.602 ns. A net that a cell of the base block drives is taken
# only over 0.49 ns, which leaves the nets that the base block closed as they are.
set new_target 0.45
set old_target 0.49
set_max_transition $new_target [current_design]

# The new cells, as the layout stage listed them
set new_cells {}
set list [open $out_dir/eco1_boxes.txt]
while {[gets $list line] >= 0} {
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a flattened name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "new cell $name of eco1_boxes.txt not found"
  }
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} {
    fail "new cell $name not found by the timer"
  }
  dict set new_cells [get_full_name $cell] $inst
}
close $list
# The first pass's repeaters are new cells too
foreach inst [$block getInsts] {
  if {[string match eco1_repeater_* [$inst getName]]} {
    dict set new_cells [get_full_name [get_cells [$inst getName]]] $inst
  }
}
puts "eco1: [dict size $new_cells] new cells"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set refilled 0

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
  fail "net [$net getName] has no driver"
}

proc is_filler {inst} {
  return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}

# Filler by row, in order of x, kept up to date as cells grow
set fillers_of {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    set box [$inst getBBox]
    dict lappend fillers_of [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y entries} $fillers_of {
  dict set fillers_of $y [lsort -integer -index 0 $entries]
}

proc fillers_at {y} {
  return [expr {[dict exists $::fillers_of $y] ? [dict get $::fillers_of $y] : {}}]
}

# Fills x0 to x1 of a row and returns the new entries
proc fill_span {x0 x1 y orient} {
  set entries {}
  while {$x0 < $x1} {
    foreach master $::filler_masters {
      set width [[[ord::get_db] findMaster $master] getWidth]
      if {$x0 + $width <= $x1} {
        break
      }
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] \
                ECO1_FILLER_S${::pass}_$::refilled]
    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    lappend entries [list $x0 [expr {$x0 + $width}] $inst]
    incr ::refilled
    incr x0 $width
  }
  return $entries
}

# Gives inst the wider master if the filler beside it holds the growth, with one filler
# site kept on each side. The cell may shift within that filler, as its nets are routed
# again anyway.
proc grow {inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set width [$master getWidth]
  set growth [expr {$width - ($x1 - $x0)}]
  if {$growth < 0} {
    return 0
  }
  set need [expr {$growth + $::site_width}]
  set fillers [fillers_at $y]
  # Contiguous filler from each edge outwards, as far as the growth could need
  set run {}
  set right $x1
  foreach entry $fillers {
    if {[lindex $entry 0] == $right && $right - $x1 < $need} {
      lappend run $entry
      set right [lindex $entry 1]
    }
  }
  set left $x0
  foreach entry [lreverse $fillers] {
    if {[lindex $entry 1] == $left && $x0 - $left < $need} {
      lappend run $entry
      set left [lindex $entry 0]
    }
  }
  set low [expr {$left + ($left < $x0 ? $::site_width : 0)}]
  set high [expr {$right - ($right > $x1 ? $::site_width : 0)}]
  if {$high - $low < $width || ($left == $x0 && $right - $x1 < $need)
      || ($right == $x1 && $x0 - $left < $need)} {
    return 0
  }
  set nx [expr {max($low, min($x0, $high - $width))}]
  set orient [[lindex $run 0 2] getOrient]
  set kept {}
  foreach entry $fillers {
    if {[lsearch -exact -index 2 $run [lindex $entry 2]] < 0} {
      lappend kept $entry
    }
  }
  foreach entry $run {
    odb::dbInst_destroy [lindex $entry 2]
  }
  replace_cell [$inst getName] [$master getName]
  $inst setLocation $nx $y
  $inst setPlacementStatus PLACED
  set added [concat [fill_span $left $nx $y $orient] [fill_span [expr {$nx + $width}] $right $y $orient]]
  dict set ::fillers_of $y [lsort -integer -index 0 [concat $kept $added]]
  return 1
}

# Next size up in the cell's family
proc next_size {name} {
  if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $name -> family size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size} {
      lappend sizes $other
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  return ${family}_[lindex [lsort -integer -unique $sizes] 0]
}

set resized {}
set no_room 0
proc upsize {inst} {
  set name [next_size [[$inst getMaster] getName]]
  if {$name eq ""} {
    puts "eco1: [$inst getName] is at the largest size of its family"
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![grow $inst $master]} {
    incr ::no_room
    puts "eco1: no room for [$inst getName] to grow to $name"
    return 0
  }
  dict set ::resized [$inst getName] $inst
  return 1
}

# Drivers of nets over their slew target or capacitance limit, without clock nets
proc over_limit_drivers {} {
  set drivers {}
  set parsed 0
  foreach kind {-max_slew -max_capacitance} {
    utl::redirectStringBegin
    report_check_types $kind -violators
    set report [utl::redirectStringEnd]
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name value]} {
        continue
      }
      incr parsed
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets $name]
      } else {
        set net [get_nets -of_objects [get_pins $name]]
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {$kind eq "-max_slew" && ![dict exists $::new_cells $cell] && $value <= $::old_target} {
        continue
      }
      dict set drivers $cell [get_full_name $net]
    }
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 && !$parsed} {
    fail "slew violations counted but none parsed from report_check_types"
  }
  return $drivers
}

proc figures {label} {
  puts [format "eco1: %s setup %.3f hold %.3f slew pins %d cap pins %d" $label \
          [sta::worst_slack -max -corner ss_100C_1v60] [sta::worst_slack -min -corner ff_n40C_1v95] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
figures "pass $pass, $stage_in"

for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach name [dict keys [over_limit_drivers]] {
    if {[dict exists $new_cells $name]} {
      incr changed [upsize [dict get $new_cells $name]]
    }
  }
  # New cells on paths short of setup, the worst first
  set short {}
  dict for {name inst} $new_cells {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 0.1} {
          lappend short [list $slack $inst]
        }
      }
    }
  }
  foreach entry [lsort -real -index 0 $short] {
    incr changed [upsize [lindex $entry 1]]
  }
  figures "round $round, $changed cells upsized"
  if {!$changed} {
    break
  }
}
puts "eco1: [dict size $resized] new cells upsized, $no_room upsizes found no room, $refilled fillers put back"

# Repeaters
# A net still over its target takes a buffer next to its driver, put into the nearest
# filler with one filler site either side, which then drives the whole net. Its driver is
# a new cell at its family's largest size or without room to grow, or a cell of release
# 1.1 whose net the route has made longer; clock nets are left to the clock checks. In
# trial s10 the repeater stood where the net's guides lie as far from the driver as from
# the furthest load, as the flow's own ECO places it, and the weak drivers still missed
# the limit on the half net before it (22 pins, worst 0.632 ns). The buffer is a buf_12
# where one fits within 10 um of the driver, else the largest of buf_8, buf_6 and buf_4
# that does, else the one that fits nearest: in trial s14 a buf_12 25 um from an xor2_1
# left that driver at 0.602 ns. A driver of size 4 or more drives a short wire well, so
# its buffer may stand up to 50 um away: in trial s15 a buf_4 repeater, 29 um from the
# buf_4 before it, drove five loads at 0.595 ns.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc find_filler {width point} {
  lassign $point px py
  set best ""
  set best_cost 0
  dict for {y entries} $::fillers_of {
    set dy [expr {abs($y + $::row_height / 2 - $py)}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    set start 0
    while {$start < [llength $entries]} {
      set end $start
      while {$end + 1 < [llength $entries]
             && [lindex $entries [expr {$end + 1}] 0] == [lindex $entries $end 1]} {
        incr end
      }
      set x0 [lindex $entries $start 0]
      set x1 [lindex $entries $end 1]
      if {$x1 - $x0 >= $width + 2 * $::site_width} {
        set x [expr {max($x0 + $::site_width, min($x1 - $::site_width - $width, $px - $width / 2))}]
        set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
        set cost [expr {$dy + abs($x + $width / 2 - $px)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y [lrange $entries $start $end]]
          set best_cost $cost
        }
      }
      set start [expr {$end + 1}]
    }
  }
  return [list $best [expr {$best eq "" ? 1e18 : $best_cost}]]
}

proc place_in_filler {inst point} {
  set width [[$inst getMaster] getWidth]
  lassign [find_filler $width $point] best best_cost
  if {$best eq ""} {
    fail "no filler holds [$inst getName] near $point"
  }
  lassign $best x y run
  set orient [[lindex $run 0 2] getOrient]
  set taken {}
  set kept {}
  foreach entry [fillers_at $y] {
    lassign $entry f0 f1 filler
    if {[lsearch -exact -index 2 $run $filler] >= 0 && $f1 > $x && $f0 < $x + $width} {
      lappend taken $entry
    } else {
      lappend kept $entry
    }
  }
  set added {}
  foreach entry $taken {
    lassign $entry f0 f1 filler
    odb::dbInst_destroy $filler
    set added [concat $added [fill_span $f0 [expr {min($f1, $x)}] $y $orient] \
                 [fill_span [expr {max($f0, $x + $width)}] $f1 $y $orient]]
  }
  dict set ::fillers_of $y [lsort -integer -index 0 [concat $kept $added]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

set repeaters {}
dict for {cell name} [over_limit_drivers] {
  if {[regexp {^(clkbuf_|delaybuf_|clk_)} $cell] || [get_nets -quiet $name] eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets $name]]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver_inst [[driver_of $net] getInst]
  set best [centre_of $driver_inst]
  set reach [expr {[regexp {_(\d+)$} [[$driver_inst getMaster] getName] -> drive] && $drive >= 4 ? 50 : 10}]
  set buffer_cell ""
  set nearest ""
  foreach size {12 8 6 4} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$size]
    set cost [lindex [find_filler [$master getWidth] $best] 1]
    if {$cost <= $reach * $dbu} {
      set buffer_cell sky130_fd_sc_hd__buf_$size
      break
    }
    if {$nearest eq "" || $cost < $nearest_cost} {
      set nearest sky130_fd_sc_hd__buf_$size
      set nearest_cost $cost
    }
  }
  if {$buffer_cell eq ""} {
    set buffer_cell $nearest
  }
  set buffer eco1_repeater_p${pass}_[llength $repeaters]
  # insert_buffer appends a number to the names it is given
  set made [insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
    -location [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]] \
    -buffer_name $buffer -net_name ${buffer}_net]
  set inst [sta::sta_to_db_inst $made]
  if {$inst eq "NULL" || ![string match ${buffer}* [$inst getName]]} {
    fail "repeater $buffer on $name was not made"
  }
  set moved [place_in_filler $inst $best]
  puts [format "eco1: %s %s on %s (driver %s), %.1f um from the driver" [$inst getName] \
          [[$inst getMaster] getName] $name $cell \
          [expr {$moved / double($dbu)}]]
  lappend repeaters $inst
}
puts "eco1: [llength $repeaters] repeaters"
check_legal_placement

# The nets of every resized cell and every repeater are routed again
set nets {}
foreach inst $repeaters {
  dict set resized [$inst getName] $inst
}
dict for {name inst} $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
if {[dict size $nets]} {
  eco1_route [dict values $nets] size_$pass
}
puts "eco1: [dict size $nets] nets routed again"
write_db $out_dir/6_eco1_$stage_out.odb

set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out_dir/6_eco1_drc.rpt]]]]
if {$violations > 0} {
  fail "the sized ECO's route left $violations violations in 6_eco1_drc.rpt"
}
