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

# Timing repair on global-route parasitics
# The incremental router stopped inside repair_timing with an edge usage of 65535
# (GRT-0229), so the repairs see the first route's parasitics, with placement estimates
# on the nets they change, and the whole block is routed again after them.
# Nets that cross a bank are routed around it, up to twice their placed length and on
# met1 and met2, and in run pass5 they left 918 pins over the 0.5 ns slew limit after
# extraction. The repair here sees those detours, with a 30% slew margin. A second round
# on the rerouted block catches the nets that the first one moved. Its repair_design
# alone strung clkbuf_1 repeaters along a critical wire (-0.188 ns in a trial), so
# timing repair follows it too.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
detailed_placement
separate_npc_pairs
check_legal_placement
global_route -congestion_report_file $out_dir/6_1_grt_congestion_repair.rpt -verbose

# Second round
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
detailed_placement
separate_npc_pairs
check_legal_placement
global_route -congestion_report_file $out_dir/6_1_grt_congestion_repair2.rpt -verbose

# Antennas
# The bank pins carry the gate area that the platform's copy of the SRAM view adds.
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
