# Final database: filler, checks, netlist, DEF for streaming, extracted parasitics and reports

# The ECO's result, or the routed database where the ECO's check rejected it
set stage_db $::env(FINAL_INPUT_DB)
source [file dirname [info script]]/common.tcl

# Filler
# Filler cells carry only the rails, so they go in after routing without new wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_legal_placement
check_supply_pins
if {[check_antennas]} {
  fail "antenna violations in the final database"
}
set npc_abutments [npc_pairs]
puts "npc pairs: [llength $npc_abutments] offending abutments"
foreach pair $npc_abutments {
  puts "npc pair: [[lindex $pair 0] getName] [[lindex $pair 1] getName]"
}

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_power.v

# Parasitics with the kit's maximum rules, as the ECO stage extracts the slow corner. The
# reports below use them at both corners, so the fast corner's hold is pessimistic here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

# Reports
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
utl::teeFileBegin $out_dir/6_final.rpt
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

# Longest routed port net on each edge
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  dict lappend edges $edge [[$bterm getNet] getName]
}
set report [open $out_dir/6_final.rpt a]
dict for {edge names} $edges {
  utl::teeStringBegin
  report_wire_length -net [lsort -unique $names] -detailed_route
  set lengths [utl::teeStringEnd]
  set longest 0.0
  set longest_net ""
  foreach {line net length} [regexp -all -inline {Net (\S+) detailed route wire length: ([\d.]+)um} $lengths] {
    if {$length > $longest} {
      set longest $length
      set longest_net $net
    }
  }
  if {$longest_net eq ""} {
    fail "no routed length for the $edge port nets"
  }
  puts $report [format "longest port net on the %s edge: %s %.1f um" $edge $longest_net $longest]
}
close $report

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $out_dir/6_final.png

