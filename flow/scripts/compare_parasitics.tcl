# Estimated against extracted delays, stage by stage, on the worst extracted paths at the slow corner
#   COMPARE_PATHS paths, each timed on the extraction, the placement estimate and the global-route estimate

set stage_db $::env(COMPARE_DB)
source [file dirname [info script]]/common.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set path_count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 20}]

# Pins and arrivals along a path
proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend points [get_full_name $pin] [get_property $point arrival]
  }
  return $points
}

# Wire capacitance of every signal net at the slow corner, by name
proc wire_capacitances {} {
  set scene [sta::find_scene $::slow_corner]
  set result {}
  foreach net [get_nets *] {
    dict set result [get_full_name $net] [$net wire_capacitance $scene "max"]
  }
  return $result
}

# Totals and the spread of the ratio to the extraction over nets with at least 2 fF of
# extracted wire
proc compare_capacitances {label estimate extracted} {
  set total_estimate 0.0
  set total_extracted 0.0
  set ratios {}
  dict for {name value} $extracted {
    if {![dict exists $estimate $name]} {
      continue
    }
    set guess [dict get $estimate $name]
    set total_estimate [expr {$total_estimate + $guess}]
    set total_extracted [expr {$total_extracted + $value}]
    if {$value > 2e-15 && $guess > 0} {
      lappend ratios [expr {$value / $guess}]
    }
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  puts [format "wire capacitance, %s: estimate %.1f pF, extracted %.1f pF, ratio %.3f; per net (%d nets) median %.3f, 10%% %.3f, 90%% %.3f" \
          $label [expr {$total_estimate * 1e12}] [expr {$total_extracted * 1e12}] \
          [expr {$total_extracted / $total_estimate}] $count [lindex $ratios [expr {$count / 2}]] \
          [lindex $ratios [expr {$count / 10}]] [lindex $ratios [expr {$count * 9 / 10}]]]
}

# Extracted paths
foreach corner $corners {
  read_spef -corner $corner $::env(COMPARE_SPEF_$corner)
}
set extracted_caps [wire_capacitances]
set paths {}
foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count $path_count \
                -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                   [get_property $path slack] [path_points $path]]
}
if {![llength $paths]} {
  fail "no timing paths found"
}

# The same pins under each estimate
proc retime {paths} {
  set result {}
  foreach path $paths {
    lassign $path start end slack points
    set through {}
    foreach {pin arrival} $points {
      if {$pin ne $start && $pin ne $end && [get_property [get_pins -quiet $pin] direction] eq "output"} {
        lappend through -through [get_pins $pin]
      }
    }
    set from [get_ports -quiet $start]
    if {![llength $from]} {
      set from [get_pins $start]
    }
    set to [get_ports -quiet $end]
    if {![llength $to]} {
      set to [get_pins $end]
    }
    set found [find_timing_paths -path_delay max -corner $::slow_corner -from $from {*}$through -to $to]
    if {![llength $found]} {
      fail "path $start to $end not found again"
    }
    lappend result [list [get_property [lindex $found 0] slack] [path_points [lindex $found 0]]]
  }
  return $result
}

estimate_parasitics -placement
compare_capacitances placement [wire_capacitances] $extracted_caps
set placed [retime $paths]

foreach {layer reserve} {met1 0.5 met2 0.35 met3 0.15 met4 0.1} {
  set_global_routing_layer_adjustment $layer $reserve
}
global_route -allow_congestion
estimate_parasitics -global_routing
compare_capacitances "global route" [wire_capacitances] $extracted_caps
set routed [retime $paths]

# Report: slack per path, then the stages whose delay grew most from the global-route
# estimate to the extraction
puts [format "%-50s %9s %9s %9s" endpoint placement groute extracted]
set growth {}
foreach path $paths placement $placed groute $routed {
  lassign $path start end slack points
  puts [format "%-50s %9.3f %9.3f %9.3f" $end [lindex $placement 0] [lindex $groute 0] $slack]
  set estimate [dict create {*}[lindex $groute 1]]
  set previous ""
  foreach {pin arrival} $points {
    if {$previous ne "" && [dict exists $estimate $pin] && [dict exists $estimate $previous]} {
      set extracted_step [expr {$arrival - [dict get [dict create {*}$points] $previous]}]
      set estimated_step [expr {[dict get $estimate $pin] - [dict get $estimate $previous]}]
      dict set growth "$previous -> $pin" [list [expr {$extracted_step - $estimated_step}] $estimated_step $extracted_step]
    }
    set previous $pin
  }
}
puts "\nstages by growth from global-route estimate to extraction (ns): growth estimated extracted"
set sorted [lsort -real -decreasing -index 1 [lmap {key value} $growth {list $key [lindex $value 0] [lindex $value 1] [lindex $value 2]}]]
foreach entry [lrange $sorted 0 39] {
  lassign $entry key grow estimated extracted
  puts [format "%7.3f %7.3f %7.3f  %s" $grow $estimated $extracted $key]
}
