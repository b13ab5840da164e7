# Timing, slew and power of one database on its own extraction, in one mode

set stage_db $::env(ECO1_TIMING_DB)
source $::env(FLOW_SCRIPTS)/common.tcl
set mode $::env(ECO1_MODE)
set label $::env(ECO1_LABEL)

set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
# Extracted parasitics, or the placement estimate where no extraction is given
if {[info exists ::env(ECO1_SPEF_DIR)] && $::env(ECO1_SPEF_DIR) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO1_SPEF_DIR)/${label}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

utl::teeFileBegin $out_dir/${label}_$mode.rpt
foreach corner $corners {
  puts [format "%s %s setup_%s %.3f" $label $mode $corner [sta::worst_slack -max -corner $corner]]
  puts [format "%s %s hold_%s %.3f" $label $mode $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "%s %s tns_%s %.3f" $label $mode $slow_corner [sta::total_negative_slack -max -corner $slow_corner]]
puts "$label $mode slew [sta::max_slew_violation_count]"
puts "$label $mode capacitance [sta::max_capacitance_violation_count]"

# Tie flag, the new compare's path
if {[get_pins -quiet {u_result.out_word[14]$_DFF_P_/D}] ne ""} {
  foreach corner $corners {
    set path [lindex [find_timing_paths -to [get_pins {u_result.out_word[14]$_DFF_P_/D}] -path_delay max -corner $corner] 0]
    puts [format "%s %s tie_setup_%s %.3f" $label $mode $corner [get_property $path slack]]
  }
  report_checks -to [get_pins {u_result.out_word[14]$_DFF_P_/D}] -path_delay max -corner $slow_corner \
    -fields {slew cap fanout} -digits 3
}
report_checks -path_delay max -corner $slow_corner -group_path_count 1 -digits 3
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -violators

utl::teeFileEnd

# Power at the slow corner with the tool's default activity
if {$mode eq "func"} {
  utl::teeStringBegin
  report_power -corner $slow_corner
  set power [utl::teeStringEnd]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    fail "no total in report_power"
  }
  set report [open $out_dir/${label}_$mode.rpt a]
  puts $report $power
  puts $report "$label $mode power_w $total"
  close $report
  puts "$label $mode power_w $total"
}
