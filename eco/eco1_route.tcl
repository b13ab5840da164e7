# Engineering change 1: route of the placed ECO database
# Every net on a new cell and every old net whose pins changed is routed afresh
# (eco1_reroute.tcl). The nets come from eco1_changes.txt, which the layout stage writes
# with the placed database.

set stage_db $::env(OUT_DIR)/6_eco1_placed.odb
source $::env(FLOW_SCRIPTS)/common.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
source $::env(ECO1_SCRIPTS)/eco1_reroute.tcl

proc listed_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    fail "net $name of eco1_changes.txt not found"
  }
  return $net
}

set route_nets {}
set counts {net 0 empty 0}
set file [open $out_dir/eco1_changes.txt]
while {[gets $file line] >= 0} {
  lassign [split $line " "] kind name
  switch -- $kind {
    net {
      lappend route_nets [listed_net $name]
      dict incr counts $kind
    }
    empty {
      set net [listed_net $name]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        fail "net $name is listed as empty but has pins"
      }
      odb::dbNet_destroy $net
      dict incr counts $kind
    }
  }
}
close $file
if {![dict get $counts net]} {
  fail "eco1_changes.txt lists no changed net"
}
puts "eco1: [dict get $counts net] changed nets to route, [dict get $counts empty] empty nets removed"

eco1_route $route_nets layout
write_db $out_dir/6_eco1_routed.odb

set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out_dir/6_eco1_drc.rpt]]]]
if {$violations > 0} {
  fail "the ECO route left $violations violations in 6_eco1_drc.rpt"
}
