# Power grid: met1 rails and met4 straps around the banks, met5 straps over the whole die

set stage_db $::env(OUT_DIR)/2_floorplan.odb
source [file dirname [info script]]/common.tcl

# Supply nets
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# Strap positions from the bank field
# Fourteen met4 pairs repeat at the bank column pitch, and the first of them stands at
# the centre of a gap, so every gap holds one VDD and VSS pair. Pairs that would cross
# a bank are cut at its halo and leave stubs in the band and the channels.
set columns {}
foreach bank [banks] {
  lappend columns [[$bank getBBox] xMin]
}
set columns [lsort -integer -unique $columns]
set bank_width [[[lindex [banks] 0] getMaster] getWidth]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set gap [expr {$column_pitch - $bank_width}]
set core [$block getCoreArea]
set strap_width 1.6
set pair_spacing 3.4
set first_gap_centre [expr {([lindex $columns 0] - $gap / 2.0 - [$core xMin]) / $dbu}]
set met4_offsets {}
for {set pair 0} {$pair < 14} {incr pair} {
  set centre [expr {$first_gap_centre + $pair * $column_pitch / 14.0 / $dbu}]
  lappend met4_offsets [expr {round(($centre - $pair_spacing / 2 - $strap_width) * 100) / 100.0}]
}

# Core grid
# The met5 pitch is a multiple of both the met5 track and the row height, so the chip's
# grid can share it. The met5 straps are the block's supply pins. An offset of three rows
# keeps the top pair inside the core, where the grid generator would otherwise pull its
# VGND strap off the pitch.
define_pdn_grid -name core -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach offset $met4_offsets {
  add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $pair_spacing \
    -pitch [expr {$column_pitch / double($dbu)}] -offset $offset
}
add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $pair_spacing \
  -pitch 54.4 -offset 8.16
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Banks
# Each bank's own met4 supply stripes at its left and right edges take via4 from the
# met5 straps above. The halo keeps core met4 and met1 clear of the bank edges and pins.
define_pdn_grid -macro -name banks -cells $sram_master -halo {10 10} -starts_with POWER
add_pdn_connect -grid banks -layers {met4 met5}

pdngen

# Checks
check_supply_pins
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

write_db $out_dir/3_pdn.odb
