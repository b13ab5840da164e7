# IHP reference timing at slow_1p08V_125C, run as sta -exit from the project root; environment: NETLIST, SDC, REPORT
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set report $::env(REPORT)

# Slow corner views
set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $ihp/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $ihp/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $ihp/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_verilog $netlist
link_design curacao_dfc

# Constraints
# Warnings are caught while the SDC is read, because a query that matches nothing only
# warns and leaves its constraint out.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} error_text]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_error} {
  error "ihp_sta: $sdc: $error_text"
}
set unmatched [regexp -all -line {^Warning.*not found} $messages]

# Constraint checks
# An input without a delay passes where a set_max_delay bounds its paths, as for the
# asynchronous resets, or where it drives nothing, as for the unstitched scan inputs.
proc excused {port} {
  if {[llength [get_fanout -from [get_ports $port] -flat -pin_levels 1]] <= 1} {
    return 1
  }
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max] {
    if {[$path is_path_delay]} {
      return 1
    }
  }
  return 0
}

set problems {}
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set names [lrange $finding 1 end]
  if {[string match "*missing set_input_delay*" [lindex $finding 0]]} {
    set names [lmap name $names {expr {[excused $name] ? [continue] : $name}}]
  }
  if {[llength $names]} {
    append problems "[lindex $finding 0]\n  [join $names "\n  "]\n"
  }
}
puts -nonewline $problems

# Reports
set channel [open $report w]
puts $channel "IHP reference timing at slow_1p08V_125C"
puts $channel "netlist $netlist"
puts $channel "constraints $sdc"
puts -nonewline $channel $messages$problems
close $channel

sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end

set setup_slack [worst_slack -max]
set period [get_property [get_clocks clk] period]
puts [format "worst setup slack %.3f ns with clk at %g ns" $setup_slack $period]

# Verdict
set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched SDC queries match nothing"
}
if {$problems ne ""} {
  lappend failures "the constraint checks find unconstrained or unclocked points"
}
if {$setup_slack < 0} {
  lappend failures "setup slack is negative"
}
if {[llength $failures]} {
  puts "ihp_sta: FAIL: [join $failures {; }] (see $report)"
  exit 1
}
puts "ihp_sta: PASS"
