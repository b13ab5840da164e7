# Global placement with regions along the data flow (trial flow_trial, not in the flow)
#   PLACE_STEP=global PLACE_TIMING_DRIVEN=1 ... openroad -exit flow/trials/place_regions.tcl
# The stock global step of place.tcl runs, with the regions laid before its
# global_placement. The placer charges every soft blockage in the core to each region's
# own area, which left the tree region more than full, so the gap blockages are lifted
# for global placement and laid again after it.

set regions_script [file join [file dirname [info script]] regions.tcl]
rename global_placement stock_global_placement
proc global_placement {args} {
  uplevel #0 [list source $::regions_script]
  set gap_blockages {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend gap_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  stock_global_placement {*}$args
  foreach box $gap_blockages {
    [odb::dbBlockage_create $::block {*}$box] setSoft
  }
}

set ::env(PLACE_STEP) global
source [file join [file dirname [info script]] .. scripts place.tcl]
