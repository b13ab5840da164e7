# Engineering change 1: antenna diodes on the routed ECO, then the final database
# The stage runs twice: on the last sizing pass's database (6_eco1_sized.odb, written as
# 6_eco1_finished.odb), and on the mending pass's (ECO1_FINISH_IN, written as 6_eco1.odb).
# ECO1_FINISH_TAG keeps the second run's cell names apart from the first's.

set finish_in [expr {[info exists ::env(ECO1_FINISH_IN)] ? $::env(ECO1_FINISH_IN) : "sized"}]
set finish_out [expr {[info exists ::env(ECO1_FINISH_OUT)] ? $::env(ECO1_FINISH_OUT) : ""}]
set tag [expr {[info exists ::env(ECO1_FINISH_TAG)] ? $::env(ECO1_FINISH_TAG) : ""}]
set stage_db $::env(OUT_DIR)/6_eco1_$finish_in.odb
source $::env(FLOW_SCRIPTS)/common.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins over an antenna ratio, from the checker's own report
proc antenna_pins {round} {
  set report $::out_dir/6_eco1_antenna_$::tag$round.rpt
  check_antennas -verbose -report_file $report
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^  Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set pins "$net $pin" 1
    }
  }
  close $file
  return [dict keys $pins]
}

# Filler runs by row, as in the layout script
proc filler_runs {} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}

# A diode goes into the nearest filler that holds it with one filler site either side.
# Only the filler under it is taken out, and the rest of that span is filled again under
# the ECO's filler prefix.
proc place_diode {diode point runs_name} {
  upvar $runs_name runs
  lassign $point px py
  set width [[$diode getMaster] getWidth]
  set best ""
  dict for {y entries} $runs {
    set dy [expr {abs($y - $py)}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    set sorted [lsort -integer -index 0 $entries]
    set start 0
    while {$start < [llength $sorted]} {
      set end $start
      while {$end + 1 < [llength $sorted] && [lindex $sorted [expr {$end + 1}] 0] == [lindex $sorted $end 1]} {
        incr end
      }
      set x0 [lindex $sorted $start 0]
      set x1 [lindex $sorted $end 1]
      if {$x1 - $x0 >= $width + 2 * $::site_width} {
        set x [expr {max($x0 + $::site_width, min($x1 - $::site_width - $width, $px - $width / 2))}]
        set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
        set cost [expr {$dy + abs($x + $width / 2 - $px)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y [lrange $sorted $start $end]]
          set best_cost $cost
        }
      }
      set start [expr {$end + 1}]
    }
  }
  if {$best eq ""} {
    fail "no filler holds a diode near $point"
  }
  lassign $best x y fillers
  set orient [[lindex $fillers 0 2] getOrient]
  set left [expr {$x - $::site_width}]
  set right [expr {$x + $width + $::site_width}]
  set keep {}
  foreach entry $fillers {
    lassign $entry f0 f1 filler
    if {$f1 <= $left || $f0 >= $right} {
      lappend keep $entry
      continue
    }
    foreach piece [list [list $f0 [expr {min($f1, $x)}]] [list [expr {max($f0, $x + $width)}] $f1]] {
      lassign $piece p0 p1
      while {$p0 < $p1} {
        foreach master $::filler_masters {
          set piece_width [[[ord::get_db] findMaster $master] getWidth]
          if {$p0 + $piece_width <= $p1} {
            break
          }
        }
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ECO1_FILLER_D$::tag$::refilled]
        $inst setOrient $orient
        $inst setLocation $p0 $y
        $inst setPlacementStatus PLACED
        incr ::refilled
        incr p0 $piece_width
      }
    }
    odb::dbInst_destroy $filler
  }
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # The diode's own span and its spare sites leave the free runs
  set others {}
  foreach entry [dict get $runs $y] {
    if {[lsearch -exact -index 2 $fillers [lindex $entry 2]] < 0} {
      lappend others $entry
    }
  }
  dict set runs $y $others
}

set refilled 0
set diodes 0
set buffers 0
set diode_pins {}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
source $::env(ECO1_SCRIPTS)/eco1_reroute.tcl
for {set round 1} {$round <= 4} {incr round} {
  set pins [antenna_pins $round]
  puts "eco1: antenna check $round, [llength $pins] pins over their ratio"
  if {![llength $pins]} {
    break
  }
  if {$round == 4} {
    fail "antenna violations remain after three rounds of diodes and buffers"
  }
  set runs [filler_runs]
  set diode_nets {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL" || $iterm eq "NULL"} {
      fail "antenna pin $pin_name of $net_name not found"
    }
    if {[dict exists $diode_pins $pin_name]} {
      # A pin still over its ratio after a diode takes a buffer beside it instead, which
      # leaves it only a short wire: in trial s13 the scan input of
      # u_tree_engine.node_word[40] stayed at a met2 side ratio of 504 with three diodes
      set buffer [odb::dbInst_create $block $buffer_master ECO1_ANTENNA_BUF_$tag$buffers]
      set short [odb::dbNet_create $block ECO1_ANTENNA_NET_$tag$buffers]
      place_diode $buffer [centre_of [$iterm getInst]] runs
      $iterm disconnect
      $iterm connect $short
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $short
      dict set diode_nets [$short getName] $short
      puts "eco1: [$buffer getName] in front of $pin_name"
      incr buffers
    } else {
      set diode [odb::dbInst_create $block $diode_master ECO1_DIODE_$tag$diodes]
      place_diode $diode [centre_of [$iterm getInst]] runs
      [$diode findITerm DIODE] connect $net
      dict set diode_pins $pin_name 1
      incr diodes
    }
    dict set diode_nets [$net getName] $net
  }
  global_connect
  # A net that takes a diode or a buffer is routed again in full
  eco1_route [dict values $diode_nets] antenna_$tag$round
}
puts "eco1: $diodes diodes and $buffers buffers placed, $refilled fillers put back around them"

check_legal_placement
set npc [npc_pairs]
if {[llength $npc]} {
  fail "[llength $npc] abutments break npc.2"
}
global_connect
check_supply_pins
write_db $out_dir/6_eco1$finish_out.odb
write_verilog $out_dir/6_eco1$finish_out.v

set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out_dir/6_eco1_drc.rpt]]]]
if {$violations > 0} {
  fail "the ECO route left $violations violations in 6_eco1_drc.rpt"
}
