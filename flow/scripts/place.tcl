# Placement in three steps (PLACE_STEP): global, repair and detail, each with its own database

set step $::env(PLACE_STEP)
set inputs {global 3_pdn.odb repair 4_1_global_place.odb detail 4_2_repair.odb}
set stage_db $::env(OUT_DIR)/[dict get $inputs $step]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
read_constraints
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Band edges, where the gaps between banks open into the band
proc band_edges {} {
  set core [$::block getCoreArea]
  set low [$core yMin]
  set high [$core yMax]
  foreach bank [banks] {
    set box [$bank getBBox]
    if {[$box yMin] < [$core yCenter]} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  return [list $low $high]
}

# Ports on the north and south edges
# Their nets run up the gap between two banks into the band. Each gets a buffer at the
# gap's mouth, so the wire in the gap is one straight run between that buffer and the
# port buffer at the pin, which is raised to buf_8 for it. Without the mouth buffer the
# resizer strings repeaters on the straight line over a bank, and legalizing drops them
# at the bank's edges.
proc buffer_port_crossings {} {
  lassign [band_edges] band_low band_high
  set inset [expr {12 * $::dbu}]
  set core [$::block getCoreArea]
  set micron [expr {1.0 / $::dbu}]
  set ports 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in {clk ring_clk}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] <= [$core yMin]} {
      set mouth_y [expr {$band_low + $inset}]
    } elseif {[$box yMin] >= [$core yMax]} {
      set mouth_y [expr {$band_high - $inset}]
    } else {
      continue
    }
    set buffer [port_buffer $net]
    replace_cell [get_cells [$buffer getName]] sky130_fd_sc_hd__buf_8
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/X]] \
                   -filter "direction == input"]
    } else {
      set loads [list [sta::find_pin "[$buffer getName]/A"]]
    }
    set name port_mouth_$ports
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
      -location [list [expr {[$box xCenter] * $micron}] [expr {$mouth_y * $micron}]] \
      -buffer_name $name -net_name ${name}_net
    incr ports
  }
  puts "port crossings: $ports mouth buffers"
}

# The buffer that buffer_ports put on a port's net
proc port_buffer {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1 || ![regexp {__buf_} [[[lindex $cells 0] getMaster] getName]]} {
    fail "port net [$net getName] has no single port buffer"
  }
  return [lindex $cells 0]
}

switch -- $step {
  global {
    check_constraints
    insert_scan_flops

    # Global placement
    # Net weights come from one timing pass halfway down the overflow. The resizer's
    # changes in that pass are dropped, because buffers sized for the rough placement
    # stayed behind on single-fanout nets and lengthened the worst path. The pass costs
    # a full repair_design, about ten minutes on this design. The band is about a tenth
    # full, but the placer packs the datapath into one cluster east of its centre. At a
    # target density of 0.6 four global-route cells overflowed there, and at 0.5 the
    # cluster used up to all of its reserved tracks and left 13,000 met1 shorts after
    # three detailed-routing passes, so the cells are spread to 0.35.
    if {$::env(PLACE_TIMING_DRIVEN)} {
      global_placement -timing_driven -density 0.35 -timing_driven_net_reweight_overflow {50} \
        -keep_resize_below_overflow 0
    } else {
      global_placement -density 0.35
    }

    # Pins follow the placed cells within their edge regions
    constrain_pins
    place_pins -hor_layers met3 -ver_layers met2
    write_db $out_dir/4_1_global_place.odb
  }

  repair {
    # Scan chains by placement
    stitch_scan_chains
    repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
    repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
    global_connect
    check_constraints

    # Electrical repair
    # repair_design leaves nets under case analysis alone, and the functional SDC holds
    # the test controls low. They switch in the shift mode, so they are released here
    # for the repair to buffer the scan enable tree and the reset bypass selects.
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Port buffers at the pins, and mouth buffers for the north and south ports
    buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
    buffer_port_crossings

    estimate_parasitics -placement
    repair_design
    write_db $out_dir/4_2_repair.odb
  }

  detail {
    # Legalization
    # conb_1 abutting some cells breaks the npc.2 spacing rule, so it is padded, and
    # other pairs that break it are parted a site after legalization.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    optimize_mirroring
    separate_npc_pairs
    check_constraints
    check_legal_placement
    check_banks
    global_connect
    check_supply_pins
    write_db $out_dir/4_place.odb

    # Reports at the slow corner
    estimate_parasitics -placement
    utl::teeFileBegin $out_dir/4_place.rpt
    report_design_area
    puts [format "worst setup slack at %s: %.3f ns" $slow_corner [sta::worst_slack -max -corner $slow_corner]]
    puts [format "total negative setup slack at %s: %.3f ns" $slow_corner \
            [sta::total_negative_slack -max -corner $slow_corner]]
    report_checks -path_delay max -corner $slow_corner -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::teeFileEnd

    # Congestion estimate from a global route that is not kept
    utl::teeFileBegin $out_dir/4_place_congestion.rpt
    global_route -allow_congestion -verbose
    utl::teeFileEnd

    save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Instances/Physical/* false} $out_dir/4_place.png
  }

  default {
    fail "PLACE_STEP is global, repair or detail, not $step"
  }
}
