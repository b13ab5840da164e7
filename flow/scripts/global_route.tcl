# Global routing, with timing repair on its parasitics and antenna repair

set stage_db $::env(OUT_DIR)/5_cts.odb
source [file dirname [info script]]/common.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Signals and clocks stay on met1 to met4, under the chip's met5 grid
set_routing_layers -signal met1-met4 -clock met1-met4

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints
unset_case_analysis [get_ports {scan_en test_mode}]

# Global route
# met1 loses half its tracks to the rails and pin access, and met2 a third to the
# cells' pins. The band is sparse, so the reserve costs little and keeps the detailed
# router's repairs short.
set layer_reserves {met1 0.5 met2 0.35 met3 0.15 met4 0.1}
foreach {layer reserve} $layer_reserves {
  set_global_routing_layer_adjustment $layer $reserve
}
global_route -congestion_report_file $out_dir/6_1_grt_congestion.rpt -verbose

# Nets whose global route runs well over their pins' bounding box
# Such a net goes around a bank, mostly on met1 and met2, and its extracted slew came
# out up to 60% over the global-route estimate in run pass7, so these nets get a
# margin of their own, 50% and then 40%, since two of them still ended at 0.50 and
# 0.53 ns after the ECO with 30% and 20% (run pass9). Every other net gets a smaller
# one. A 30% margin on every net resized 10,169 cells in run pass7, and no margin off
# the detours left 652 pins over the limit after extraction in run margins, against 75
# at the estimate.
proc detour_nets {ratio} {
  set file $::out_dir/6_1_grt_detours.txt
  grt::write_segments $file
  set segments [open $file]
  set lengths {}
  while {[gets $segments line] >= 0} {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
      set net $line
      set length 0
    } elseif {[llength $line] == 6} {
      lassign $line x1 y1 layer1 x2 y2 layer2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    } elseif {$line eq ")"} {
      dict set lengths $net $length
    }
  }
  close $segments
  set detours {}
  dict for {name length} $lengths {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $length < 100 * $::dbu} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$length > $ratio * $span} {
      lappend detours $net
    }
  }
  return $detours
}

# Electrical repair with a larger margin on the detours
proc repair_electrical {margin detour_margin} {
  repair_design -slew_margin $margin -cap_margin $margin
  set detours [detour_nets 1.3]
  set others {}
  set keep [dict create]
  foreach net $detours {
    dict set keep [$net getName] 1
  }
  foreach net [$::block getNets] {
    if {![dict exists $keep [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      lappend others [sta::find_net [$net getName]]
    }
  }
  puts "electrical repair: slew margin $margin%, [llength $detours] nets detour, $detour_margin% on them"
  set_dont_touch $others
  repair_design -slew_margin $detour_margin -cap_margin 20
  unset_dont_touch $others
}

# Timing repair on global-route parasitics
# The incremental router stopped inside repair_timing with an edge usage of 65535
# (GRT-0229), so the repairs see the first route's parasitics, with placement estimates
# on the nets they change, and the whole block is routed again after them. A second
# round on the rerouted block catches the nets that the first one made. Its
# repair_design alone strung clkbuf_1 repeaters along a critical wire (-0.188 ns in a
# trial), so timing repair follows it too.
foreach {round margin detour_margin} {1 15 50 2 15 40} {
  estimate_parasitics -global_routing
  repair_electrical $margin $detour_margin
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
  detailed_placement
  separate_npc_pairs
  check_legal_placement
  global_route -congestion_report_file $out_dir/6_1_grt_congestion_repair$round.rpt -verbose
}

# Antennas
# The bank pins carry the gate area that the platform's copy of the SRAM view adds. The
# diodes load their nets after the slew repair, and the estimate no longer holds once
# antenna repair has moved routes, so what they push over the limit is left to the ECO
# stage on the extracted block.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supply_pins
write_db $out_dir/6_1_grt.odb

estimate_parasitics -global_routing
utl::teeFileBegin $out_dir/6_1_grt.rpt
report_design_area
foreach corner $corners {
  puts [format "worst setup slack at %s: %.3f ns" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "worst hold slack at %s: %.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "total negative setup slack at %s: %.3f ns" $slow_corner \
        [sta::total_negative_slack -max -corner $slow_corner]]
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
utl::teeFileEnd

# Congestion picture input: the routed segments and the outline with each layer's reserve
grt::write_segments $out_dir/6_1_grt_segments.txt
set outline [open $out_dir/6_1_grt_outline.txt w]
set die [$block getDieArea]
puts $outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach {layer reserve} $layer_reserves {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  puts $outline "layer $layer [$tech_layer getPitch] [$tech_layer getDirection] $reserve"
}
foreach bank [banks] {
  set box [$bank getBBox]
  puts $outline "bank [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $outline
