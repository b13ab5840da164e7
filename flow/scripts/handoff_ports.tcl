# Port slack at one corner, flat on the final database or through the timing model

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set handoff_dir $out_dir/handoff
set check_dir $handoff_dir/checks
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Model against flat, in ns
# The model keeps each port's worst setup and hold margin as one number and its output
# delays as a table over load, so 20 ps covers interpolation and the driver seen through
# a lumped pin load instead of the port's wire.
set tolerance 0.020

proc fail {message} {
  puts stderr "HANDOFF FAIL: $message"
  exit 1
}

# Views
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
if {$view eq "flat"} {
  read_db $out_dir/6_final.odb
  read_spef $handoff_dir/${top}_$corner.spef
} else {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $handoff_dir/$top.lef
  read_liberty $handoff_dir/${top}_$corner.lib
  read_verilog $check_dir/${top}_wrapper.v
  link_design ${top}_wrapper
}

# Port delays from the clock ports
# A Liberty model has no registers that at_mean_arrival could refer to, so both views read
# the SDC while the clocks are still ideal, which puts every port delay on its clock port.
# The flat view then measures each clock's mean arrival at its registers, and both views
# move their port delays by it: inputs later and outputs earlier. This is the budget of
# the specification as the chip sees it at the block's clock pins.
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::port_delays COMMAND $args
    ::handoff_COMMAND {*}$args
  }]
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
if {[regexp -nocase -line {^.*warning.*$} $log line]} {
  fail "SDC reading warned: $line"
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
set_propagated_clock [all_clocks]

set arrival_file $check_dir/clock_arrival_$corner.tcl
if {$view eq "flat"} {
  set channel [open $arrival_file w]
  foreach clock {clk ring_clk} {
    set arrival($clock) [mean_clock_arrival $clock]
    if {$arrival($clock) <= 0} {
      fail "$clock has no propagated arrival at its registers"
    }
    puts $channel [list set arrival($clock) $arrival($clock)]
  }
  close $channel

  # Input transitions that the SDC's drivers give, for the model writer
  set channel [open $check_dir/input_slews_$corner.tcl w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      foreach side {min max} {
        puts $channel [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side \
                         [get_property $port slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  close $channel
} else {
  source $arrival_file
}

foreach {command arguments} $port_delays {
  set clock ""
  set positions {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      if {$word eq "-clock"} {
        set clock [lindex $arguments [expr {$index + 1}]]
      }
      incr index
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      lappend positions $index
    }
  }
  if {$clock eq "" || [llength $positions] != 2} {
    fail "$command $arguments: no clock or no single delay"
  }
  set position [lindex $positions 0]
  set shift [expr {$command eq "set_input_delay" ? $arrival($clock) : -$arrival($clock)}]
  $command {*}[lreplace $arguments $position $position [expr {[lindex $arguments $position] + $shift}]]
}

# Slack of every timed port
# Scan, test and reset ports are left out. Their paths are cut, held by case analysis or
# bounded by set_max_delay, which a Liberty model doesn't carry.
set groups {
  pix_in {pix_valid pix_data[*] pix_sof pix_eol}
  pix_ready pix_ready
  desc_in {desc_valid desc_data[*]}
  desc_ready desc_ready
  res_out {res_valid res_data[*]}
  res_ready res_ready
  ring_in {ring_in_valid ring_in_data[*]}
  ring_out {ring_out_valid ring_out_data[*]}
}
proc port_slack {port delay} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The model writer sets derates aside, so the model holds nominal delays, and a chip's
# derates scale its output arcs but never its setup and hold checks. Every port is
# therefore timed with the SDC's derates and again with none. The nominal figures and
# the derated ones of the outputs must agree, and the derated ones of the inputs show
# the on-chip variation that the model leaves out.
proc port_table {} {
  set table {}
  foreach {group patterns} $::groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set setup [port_slack $name max]
      set hold [port_slack $name min]
      if {$setup eq "" || $hold eq ""} {
        fail "$::view: port $name has no timed path"
      }
      dict set table $name [list $group $setup $hold]
    }
  }
  return $table
}
set derated [port_table]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [port_table]

set channel [open $check_dir/ports_${view}_$corner.txt w]
dict for {name values} $nominal {
  lassign $values group setup hold
  lassign [dict get $derated $name] group derated_setup derated_hold
  puts $channel [list $group $name $setup $hold $derated_setup $derated_hold]
}
close $channel
puts [format "ports: %s at %s, clk arrives %.3f ns and ring_clk %.3f ns after its port" \
        $view $corner $arrival(clk) $arrival(ring_clk)]

if {$view eq "flat"} {
  exit
}

# Model against flat
set channel [open $check_dir/ports_flat_$corner.txt]
set flat {}
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line group name setup hold derated_setup derated_hold
  dict set flat $name [list $setup $hold $derated_setup $derated_hold]
}
close $channel
set model {}
dict for {name values} $nominal {
  lassign $values group setup hold
  lassign [dict get $derated $name] group derated_setup derated_hold
  dict set model $name [list $setup $hold $derated_setup $derated_hold]
}

set misses 0
set summary {}
dict for {name values} $model {
  set group [lindex [dict get $nominal $name] 0]
  if {![dict exists $flat $name]} {
    fail "port $name has no flat slack"
  }
  foreach check {setup hold "derated setup" "derated hold"} model_slack $values flat_slack [dict get $flat $name] {
    set difference [expr {$model_slack - $flat_slack}]
    set judged [expr {![string match derated* $check] || [get_property [get_ports $name] direction] eq "output"}]
    if {$judged && abs($difference) > $tolerance} {
      puts [format "ports: %s %s slack %.3f ns in the model, %.3f ns flat" $name $check $model_slack $flat_slack]
      incr misses
    }
    set key [list $group $check]
    if {![dict exists $summary $key]} {
      dict set summary $key [list $model_slack $flat_slack $difference]
    }
    lassign [dict get $summary $key] worst_model worst_flat worst_difference
    dict set summary $key [list [expr {min($worst_model, $model_slack)}] [expr {min($worst_flat, $flat_slack)}] \
                             [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}]]
  }
}

puts [format "%-12s %-14s %8s %8s %11s" group check model flat "worst diff"]
foreach check {setup hold "derated setup" "derated hold"} {
  dict for {key values} $summary {
    lassign $key group key_check
    if {$key_check eq $check} {
      puts [format "%-12s %-14s %8.3f %8.3f %11.3f" $group $check {*}$values]
    }
  }
}
if {$misses} {
  puts "ports: FAIL, $misses port slacks differ by more than [expr {round($tolerance * 1000)}] ps at $corner"
  exit 1
}
puts "ports: PASS, the model's port slack lies within [expr {round($tolerance * 1000)}] ps of the flat one at $corner, nominal on every port and derated on the outputs"
