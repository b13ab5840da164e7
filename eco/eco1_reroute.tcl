# Engineering change 1: route of a set of nets on the ECO's database
# The nets lose their wires and are routed afresh: a global route of the nets without
# wires, which takes the wires of every other net off its capacity, then the detailed
# route. Old wires that cross a new cell stay in place, and the detailed router moves
# only what blocks a new pin.
#
# Sourced by eco1_route.tcl, eco1_size.tcl and eco1_finish.tcl, after common.tcl.

proc eco1_route {route_nets label} {
  foreach net $route_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $::out_dir/6_eco1_congestion_$label.rpt
  detailed_route -output_drc $::out_dir/6_eco1_drc.rpt -output_maze $::out_dir/6_eco1_maze.log \
    -droute_end_iter 64 -verbose 1
  set unrouted 0
  foreach net $route_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    fail "$unrouted nets of the ECO have no wire after the route"
  }
}
