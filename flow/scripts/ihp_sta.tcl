# IHP reference timing at one corner, run as sta -exit from the project root; environment: NETLIST, SDC, REPORT, CORNER
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set report $::env(REPORT)
set corner $::env(CORNER)

# Corner views
# Setup is judged at the slow corner. Hold at the fast one is reported and not judged:
# the reference is synthesis only, with ideal clocks and no hold buffers, which only
# placement and the clock tree would add. The SRAM's fast view is
# characterized at -55 C against the cells' -40 C, both at 1.32 V, and stands in for the
# macros at the fast corner.
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set macro_view slow_1p08V_125C
    set judged max
  }
  fast {
    set cell_view fast_1p32V_m40C
    set macro_view fast_1p32V_m55C
    set judged min
  }
  default {
    puts "ihp_sta: FAIL: unknown corner $corner"
    exit 1
  }
}

set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [list $ihp/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend views $ihp/sg13g2_sram/lib/${macro}_$macro_view.lib
}
foreach view $views {
  if {![file readable $view]} {
    puts "ihp_sta: FAIL: $view missing"
    exit 1
  }
  read_liberty $view
}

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
  puts "ihp_sta: FAIL: $sdc: $error_text"
  exit 1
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
puts $channel "IHP reference timing at $cell_view (macros $macro_view), [expr {$judged eq "max" ? "setup judged" : "hold reported, not judged"}]"
puts $channel "netlist $netlist"
puts $channel "constraints $sdc"
puts -nonewline $channel $messages$problems
close $channel

sta::redirect_file_append_begin $report
report_checks -path_delay $judged -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay [expr {$judged eq "max" ? "min" : "max"}] -group_path_count 2 -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end

set period [get_property [get_clocks clk] period]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "worst setup slack %.3f ns with clk at %g ns" $setup_slack $period]
puts [format "worst hold slack %.3f ns" $hold_slack]

# Worst endpoints of the judged check, and how many are below zero
set check [expr {$judged eq "max" ? "setup" : "hold"}]
set endpoints {}
foreach path [find_timing_paths -path_delay $judged -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0.0] {
  if {[$path slack] < 0} {
    lappend endpoints [get_full_name [$path pin]]
  }
}
set worst {}
foreach path [find_timing_paths -path_delay $judged -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
foreach endpoint [lrange [lsort -real -index 0 $worst] 0 9] {
  puts [format "  %s slack %.3f ns at %s" $check {*}$endpoint]
}
puts "[llength $endpoints] endpoints with negative $check slack"

# Verdict
set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched SDC queries match nothing"
}
if {$problems ne ""} {
  lappend failures "the constraint checks find unconstrained or unclocked points"
}
if {$judged eq "max" && $setup_slack < 0} {
  lappend failures "setup slack is negative"
}
if {$judged eq "min" && $hold_slack < 0} {
  puts [format "ihp_sta: hold at %s is %.3f ns, reported only: no hold repair before placement" $corner $hold_slack]
}
if {[llength $failures]} {
  puts "ihp_sta: FAIL: $corner: [join $failures {; }] (see $report)"
  exit 1
}
puts "ihp_sta: PASS: $corner"
