# Floorplan: outline from the netlist's area, bank field, taps, blockages and pins

source [file dirname [info script]]/common.tcl

read_constraints
check_constraints

# Areas from the netlist
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite unithd] ne "NULL"} {
    set site [$library findSite unithd]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set sram [[ord::get_db] findMaster $sram_master]
set bank_width [$sram getWidth]
set bank_height [$sram getHeight]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength [banks]] != 10} {
  fail "expected 10 banks of $sram_master, found [llength [banks]]"
}

# Outline
# The outline is fixed at RTL freeze (die 3,667.58 x 1,833.79 um, 2:1, from the frozen
# netlist at 48% utilization), so a later RTL change moves no bank, pin or strap.
# Utilization then follows the netlist and is reported below, not solved for.
set tap_distance 14.0
set halo_x [expr {10 * $site_width}]
set halo_y [expr {2 * $row_height}]
set die_width [expr {round(3667.58 * $dbu)}]
set die_height [expr {round(1833.79 * $dbu)}]
set core_llx [expr {22 * $site_width}]
set core_lly [expr {4 * $row_height}]
set core_width [expr {round(3647.34 * $dbu)}]
set core_height [expr {round(1811.52 * $dbu)}]
if {$core_height % $row_height != 0} {
  fail "core height [expr {$core_height / double($dbu)}] um is not a whole number of rows"
}
# Five bank columns and six equal gaps on the site grid fill the core width.
set gap [expr {($core_width - 5 * $bank_width) / 6}]
if {6 * $gap + 5 * $bank_width != $core_width || $gap % $site_width != 0} {
  fail "core width [expr {$core_width / double($dbu)}] um gives no equal bank gaps on the site grid"
}
if {$gap < 30 * $dbu} {
  fail "bank gaps of [expr {$gap / double($dbu)}] um are too narrow"
}
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
if {$core_urx > $die_width - $core_llx + $site_width || $core_ury > $die_height - $core_lly + $row_height} {
  fail "core does not fit the die with its margins"
}

set micron [expr {1.0 / $dbu}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$die_width * $micron}] [expr {$die_height * $micron}]] \
  -core_area [list [expr {$core_llx * $micron}] [expr {$core_lly * $micron}] \
                [expr {$core_urx * $micron}] [expr {$core_ury * $micron}]]
make_tracks
set_routing_layers -signal met1-met4 -clock met1-met4

# Bank rows
# Each row keeps a channel of at least 40 um to the core edge for the write buses.
# Bank top edges sit 0.8 um above a multiple of 6.9 um, where these SRAMs' pins
# routed cleanly on this kit.
set channel [expr {40 * $dbu}]
set track_step [expr {round(6.9 * $dbu)}]
set track_offset [expr {round(0.8 * $dbu)}]
set bottom_top [expr {$core_lly + $channel + $bank_height - $track_offset}]
set bottom_top [expr {int(ceil(double($bottom_top) / $track_step)) * $track_step + $track_offset}]
set top_top [expr {$core_ury - $channel - $track_offset}]
set top_top [expr {int(floor(double($top_top) / $track_step)) * $track_step + $track_offset}]
set row_y(bottom) [expr {$bottom_top - $bank_height}]
set row_y(top) [expr {$top_top - $bank_height}]
if {$row_y(top) - $bottom_top < 600 * $dbu} {
  fail "band between the bank rows is only [expr {($row_y(top) - $bottom_top) / double($dbu)}] um"
}

# Bank columns
# Line-buffer banks j and j+4 share column j, below and above the band, with their read
# ports facing it. The tree banks take the east column with their RW ports facing the band.
foreach bank [banks] {
  set name [$bank getName]
  if {[regexp {u_line_buffer[./]u_bank_([0-7])[./]} $name -> index]} {
    set column [expr {$index % 4}]
    set row [expr {$index < 4 ? "bottom" : "top"}]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
  } elseif {[regexp {u_tree_bank_([01])[./]} $name -> index]} {
    set column 4
    set row [expr {$index == 0 ? "top" : "bottom"}]
    set orient [expr {$index == 0 ? "R0" : "MX"}]
  } else {
    fail "bank $name matches no line-buffer or tree bank"
  }
  if {[info exists taken($column,$row)]} {
    fail "banks $taken($column,$row) and $name both map to column $column, $row row"
  }
  set taken($column,$row) $name
  set x [expr {$core_llx + $gap + $column * ($bank_width + $gap)}]
  place_macro -macro_name $name -location [list [expr {$x * $micron}] [expr {$row_y($row) * $micron}]] -orientation $orient -exact
  $bank setPlacementStatus FIRM
}

# Rows and taps
# Rows stop one halo short of each bank. Rows narrower than the tap distance would get
# no tap, so they are removed.
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x [expr {$halo_x * $micron}] -halo_width_y [expr {$halo_y * $micron}] \
  -row_min_width $tap_distance

# Soft blockages over the gaps
# The gaps between banks carry routes and buffers only. Without a blockage the placer
# fills them with logic and global routing overflows at their mouths.
set mouth [expr {10 * $dbu}]
foreach row {bottom top} {
  set edges [list $core_llx]
  foreach column {0 1 2 3 4} {
    set x [expr {$core_llx + $gap + $column * ($bank_width + $gap)}]
    lappend edges $x [expr {$x + $bank_width}]
  }
  lappend edges $core_urx
  foreach {left right} $edges {
    set blockage [odb::dbBlockage_create $block $left [expr {$row_y($row) - $mouth}] \
                    $right [expr {$row_y($row) + $bank_height + $mouth}]]
    $blockage setSoft
  }
}

# Pins
constrain_pins
place_pins -hor_layers met3 -ver_layers met2

check_banks
write_db $out_dir/2_floorplan.odb

# Report
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set report [open $out_dir/2_floorplan.rpt w]
puts $report [format "cell area        %10.0f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "bank area        %10.0f um2" [expr {$macro_area / $dbu / $dbu}]]
puts $report [format "core             %8.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization      %8.2f %%" [expr {100 * $instance_area / $core_area}]]
puts $report [format "gap              %8.2f um" [expr {$gap / double($dbu)}]]
puts $report [format "band             %8.2f um" [expr {($row_y(top) - $bottom_top) / double($dbu)}]]
puts $report [format "bottom channel   %8.2f um" [expr {($row_y(bottom) - $core_lly) / double($dbu)}]]
puts $report [format "top channel      %8.2f um" [expr {($core_ury - $top_top) / double($dbu)}]]
foreach bank [banks] {
  set box [$bank getBBox]
  puts $report [format "%-40s %-3s %9.2f %9.2f" [$bank getName] [$bank getOrient] \
                  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
