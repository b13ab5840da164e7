# Slew on every clock-tree net at ss and tt, with each clock's insertion delay and skew

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(PLATFORM_DIR)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set report_corners {ss_100C_1v60 tt_025C_1v80}

proc fail {message} {
  puts "FAIL clock_nets: $message"
  exit 1
}

foreach name {DB SDC REPORT CLOCK_NET_SLEW_LIMIT_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit $::env(CLOCK_NET_SLEW_LIMIT_NS)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "CLOCK_NET_SLEW_LIMIT_NS is $limit"
}

# Views and parasitics
# The flow's layer RC covers ss and ff only. The tt corner takes the ss wire values,
# which makes its figures slightly pessimistic.
if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $platform_dir/${sram_master}_TT_1p8V_25C.lib
  }
  read_db $::env(DB)
  source $platform_dir/layer_rc.tcl
  set layer_rc [open $platform_dir/layer_rc.tcl]
  set copied 0
  foreach line [split [read $layer_rc] "\n"] {
    if {[regexp {^set_(layer|wire)_rc -corner ss_100C_1v60 } $line]} {
      eval [string map {ss_100C_1v60 tt_025C_1v80} $line]
      incr copied
    }
  }
  close $layer_rc
  if {$copied == 0} {
    error "no ss lines in layer_rc.tcl"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} message]} {
  fail "design not read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

proc is_repeater {cell} {
  return [regexp {__(clk)?(buf|inv|invlp|bufinv|dlybuf\w*|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $cell]
}

proc worst_slew {pin corner} {
  set worst -1.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf [list [sta::find_scene $corner]] max false 6]
      set value [sta::time_ui_sta $text]
      if {![string is double -strict $value] || abs($value) > 1e-6} {
        fail "no slew at [get_full_name $pin] for $corner"
      }
      set worst [expr {max($worst, $value * 1e9)}]
    }
  }
  return $worst
}

# Insertion delay and skew of a clock at one corner, from the rising edge's latency report
proc latency {clock corner} {
  utl::teeStringBegin
  report_clock_latency -clocks $clock -scenes $corner -digits 3
  set text [utl::teeStringEnd]
  if {![regexp {rise -> rise\s.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $text -> earliest latest skew]} {
    fail "no rise latency for $clock at $corner in: [string range $text 0 200]"
  }
  return [list $earliest $latest $skew]
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    fail "no timing pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Tree nets and sinks
# Walked from each port through repeaters, delay cells and clock gates. Every net on the
# way is a tree net.
set nets {}
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $clock $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {__s?dlclkp_\d+$} $cell] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater $cell]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Worst slew over each net's pins
set rows {}
foreach {clock net} $nets {
  set worst {}
  foreach corner $report_corners {
    dict set worst $corner [list -1.0 ""]
  }
  set driver "port"
  set loads 0
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]])"
    } else {
      incr loads
    }
    foreach corner $report_corners {
      set slew [worst_slew $pin $corner]
      if {$slew > [lindex [dict get $worst $corner] 0]} {
        dict set worst $corner [list $slew [get_full_name $pin]]
      }
    }
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  lassign [dict get $worst ss_100C_1v60] ss_slew ss_pin
  lassign [dict get $worst tt_025C_1v80] tt_slew tt_pin
  lappend rows [list $ss_slew $tt_slew $clock [$net getName] $driver $loads $span $ss_pin]
}

set latencies {}
foreach clock {clk ring_clk} {
  foreach corner $report_corners {
    dict set latencies $clock $corner [latency $clock $corner]
  }
}

utl::teeFileBegin $::env(REPORT)
puts "Clock nets of $::env(DB), placement parasitics, no derates"
puts ""
puts "Insertion delay and skew over the register and bank clock pins, rising edge, in ns"
puts [format "%-9s %-13s %8s %8s %8s" clock corner earliest latest skew]
foreach clock {clk ring_clk} {
  foreach corner $report_corners {
    puts [format "%-9s %-13s %8.3f %8.3f %8.3f" $clock $corner {*}[dict get $latencies $clock $corner]]
  }
}
puts ""

set over_limit 0
set over_limit_tt 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over_limit
  }
  if {[lindex $row 1] > $limit} {
    incr over_limit_tt
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "%d tree nets, worst slew %.3f ns at ss and %.3f ns at tt, %d nets over %.3f ns at ss, %d at tt" \
        [llength $rows] [lindex $rows 0 0] [lindex [lsort -real -decreasing -index 1 $rows] 0 1] \
        $over_limit $limit $over_limit_tt]
puts ""
puts "Worst pin slew of each tree net, in ns; span is the pins' half perimeter in um"
puts [format "%7s %7s %-8s %-45s %-45s %5s %6s  %s" ss tt clock net driver loads span "worst pin at ss"]
foreach row $rows {
  lassign $row ss_slew tt_slew clock net driver loads span pin
  puts [format "%7.3f %7.3f %-8s %-45s %-45s %5d %6.0f  %s" $ss_slew $tt_slew $clock $net $driver $loads $span $pin]
}
utl::teeFileEnd

if {$over_limit > 0} {
  puts "FAIL clock_nets: $over_limit tree nets over $limit ns at ss, worst [format %.3f [lindex $rows 0 0]] ns on [lindex $rows 0 3]"
  exit 1
}
puts [format "PASS clock_nets: %d tree nets, worst %.3f ns at ss" [llength $rows] [lindex $rows 0 0]]
