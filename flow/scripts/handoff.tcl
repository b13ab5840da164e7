# Hand-off views of the final database: the abstract, or the timing model of one corner

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set handoff_dir $out_dir/handoff
set check_dir $handoff_dir/checks
set step $::env(HANDOFF_STEP)
file mkdir $check_dir

proc fail {message} {
  puts stderr "HANDOFF FAIL: $message"
  exit 1
}

read_db $out_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [ord::microns_to_dbu 1.0]

proc microns {x origin} {
  format %.3f [expr {double($x - $origin) / $::dbu}]
}

proc rect {box} {
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  return "RECT [microns [$box xMin] $x0] [microns [$box yMin] $y0] [microns [$box xMax] $x0] [microns [$box yMax] $y0] ;"
}

# Abstract
# Written here rather than by write_abstract_lef, whose bloated obstructions also cover
# met5 and would keep the chip's straps off the block. Met1 to met4 are obstructed over
# the whole outline, because the chip routes no signal across the block. Met5 holds only
# the supply straps, which are the supply pins, together with the met4 straps that a
# chip grid at another offset could reach through via4.
if {$step eq "lef"} {
  set lines {}
  lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;"
  lappend lines "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" ""
  lappend lines "MACRO $top" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $top 0 0 ;"
  lappend lines "  SIZE [microns [$die xMax] [$die xMin]] BY [microns [$die yMax] [$die yMin]] ;"

  # Signal pins
  set signals 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [rect $box]
      }
    }
    if {$shapes eq ""} {
      fail "port $name has no pin shape"
    }
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;"
    lappend lines "    USE [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}] ;" "    PORT"
    foreach {layer shape} $shapes {
      lappend lines "      LAYER $layer ;" "        $shape"
    }
    lappend lines "    END" "  END $name"
    incr signals
  }

  # Supply pins
  foreach {name use} {VPWR POWER VGND GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no supply net $name"
    }
    set shapes {met5 {} met4 {}}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {met4 met5}} {
          dict lappend shapes $layer [rect $box]
        }
      }
    }
    dict for {layer rects} $shapes {
      if {$rects eq ""} {
        fail "supply net $name has no $layer straps"
      }
    }
    lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    dict for {layer rects} $shapes {
      lappend lines "      LAYER $layer ;"
      foreach shape $rects {
        lappend lines "        $shape"
      }
    }
    lappend lines "    END" "  END $name"
    puts "lef: $name on [llength [dict get $shapes met5]] met5 and [llength [dict get $shapes met4]] met4 straps"
  }

  # Obstructions
  lappend lines "  OBS"
  foreach layer {li1 met1 met2 met3 met4} {
    lappend lines "    LAYER $layer ;" "      [rect $die]"
  }
  lappend lines "  END" "END $top" "" "END LIBRARY"

  set channel [open $handoff_dir/$top.lef w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "lef: $handoff_dir/$top.lef written, $signals signal pins"
  exit
}

if {$step ne "model"} {
  fail "unknown step $step"
}
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Timing model of one corner
# Each corner is written in a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output delays.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
read_spef $handoff_dir/${top}_$corner.spef

# Functional constraints without the port drivers
# The model writer keeps set_driving_cell while it times each input, so the driver's
# delay would land in every input arc and be counted again by the chip's own driver.
# Port delays, loads and derates are set aside by the writer, so the model holds the
# block's nominal delays and the chip applies its own derates to them.
set sdc_text [read [set channel [open $::env(SDC_FILE)]]]
close $channel
set model_sdc {}
set drivers 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers
    continue
  }
  lappend model_sdc $line
}
if {$drivers == 0} {
  fail "no set_driving_cell line in $::env(SDC_FILE)"
}
set channel [open $check_dir/${top}_model.sdc w]
puts $channel [join $model_sdc "\n"]
close $channel

utl::teeStringBegin
read_sdc $check_dir/${top}_model.sdc
set log [utl::teeStringEnd]
if {[regexp -nocase -line {^.*warning.*$} $log line]} {
  fail "SDC reading warned: $line"
}

# Each input, the clocks included, takes the transition that the SDC's driver gives it in
# the flat timing, without the driver's delay. With ideal edges the clock pins' slew into
# the first clock buffers would be missing from every arc, 28 ps on the outputs in a trial.
set slews $check_dir/input_slews_$corner.tcl
if {![file exists $slews]} {
  fail "no input transitions in $slews"
}
source $slews
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
puts "model: $handoff_dir/${top}_$corner.lib written"

# Wrapper netlist that instantiates the model with the block's own ports
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  lassign [dict get $buses $name] direction high
  lappend declarations [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
  lappend connections "    .$name\($name\)"
}
set channel [open $check_dir/${top}_wrapper.v w]
puts $channel "module ${top}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $top u_$top (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
