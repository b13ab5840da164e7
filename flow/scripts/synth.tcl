# Synthesis, run as yosys -c; environment: KIT (sky130 or ihp), VERILOG_FILES, TOP, PIXELS_PER_CYCLE, OUT_DIR
yosys -import

foreach name {KIT VERILOG_FILES TOP PIXELS_PER_CYCLE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth: $name is not set"
  }
}
set kit $::env(KIT)
set top $::env(TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Kit views and cells
if {$kit eq "sky130"} {
  set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  set macro_libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
  set macro_cells {t:sky130_sram_2kbyte_1rw1r_32x512_8}
  set gate_cells {t:sky130_fd_sc_hd__sdlclkp_*}
  set drive_cells {t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__conb_*}
  set tie_high {sky130_fd_sc_hd__conb_1 HI}
  set tie_low {sky130_fd_sc_hd__conb_1 LO}
  set buffer {sky130_fd_sc_hd__buf_2 A X}
  set abc_driver sky130_fd_sc_hd__buf_2
  # Scan, enable, clock and delay cells are left to the back end, which swaps plain flops
  # for their scan twins, builds the clock tree and repairs hold.
  set dont_use {*probe* *lpflow* *sdf* *sedf* *edf* *dlx* *dlr* *dlclkp* *clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal* *ebuf* *einv* *conb* *fill* *tap* *decap* *diode*}
  # ABC maps for least delay with area recovery, then sizes and buffers. Yosys's own
  # script kept long carry chains and missed the period at the slow corner.
  set abc_script {+strash;dch;map;topo;stime -c;buffer -c;upsize -c;dnsize -c}
} elseif {$kit eq "ihp"} {
  set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_lib $ihp/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set macro_libs [list \
    $ihp/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $ihp/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
  set macro_cells {t:RM_IHPSG13_2P_512x32_c2_bm_bist t:RM_IHPSG13_1P_512x32_c2_bm_bist}
  set gate_cells {t:sg13g2_slgcp_*}
  set drive_cells {t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo}
  set tie_high {sg13g2_tiehi L_HI}
  set tie_low {sg13g2_tielo L_LO}
  set buffer {sg13g2_buf_2 A X}
  set abc_driver sg13g2_buf_2
  set dont_use {*sdf* *lgcp* *sighold* *dfrbp_2 *dlh* *dll* *dlygate* *ebufn* *einvn* *tie* *fill* *decap* *antenna*}
  # Yosys's own ABC script meets the period here. The sky130 script more than doubled
  # the cell count with buffers and gave less slack.
  set abc_script {}
} else {
  error "synth: KIT is sky130 or ihp, not $kit"
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Elaboration
read_slang --top $top -G PIXELS_PER_CYCLE=$::env(PIXELS_PER_CYCLE) --ignore-assertions {*}$::env(VERILOG_FILES)
hierarchy -check -top $top
setattr -set keep 1 {*}$macro_cells {*}$gate_cells

# Register arrays
# Unpacked arrays come from the reader as memories. They are mapped to flops here, word by
# word, so that every flop keeps the element and bit of the RTL. The memory step of generic
# synthesis would widen an array whose ports reach every word into one word of the whole
# width (square_row[0][26] for bit 2 of square_row[1]), and opt_mem would drop constant
# lanes and shift the bit numbers down. Sign-off and equivalence could then pair neither.
yosys proc
flatten
opt_clean
opt_mem_priority
opt_mem_feedback
memory_share
opt_clean
memory_collect
memory_map

# Generic synthesis
synth -flatten -top $top -run :fine
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr}
synth -top $top -run fine:check

# Register names
# Each flop is named after the register bit that it holds, so that equivalence and
# sign-off match registers by name.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Reset buffers
# Each asynchronous set or reset pin gets a buffer of its own, so that ABC sees every pin
# as a load and builds a buffer tree for the reset nets. Otherwise a reset reaches
# hundreds of flops on one unbuffered net and fails recovery in post-synthesis timing.
# Nothing may clean the design between this step and ABC, since that drops the buffers.
proc buffered_flop {type pins async} {
  set ports {}
  foreach pin [concat $pins $async] {
    lappend ports [expr {$pin eq "Q" ? "output Q" : "input $pin"}]
  }
  set connections {}
  foreach pin $pins {
    lappend connections ".$pin\($pin\)"
  }
  set lines [list "module \\$type ([join $ports {, }]);"]
  foreach pin $async {
    lappend lines "  wire ${pin}_buffered;"
    lappend lines "  \\\$_BUF_ _TECHMAP_${pin}_ (.A($pin), .Y(${pin}_buffered));"
    lappend connections ".$pin\(${pin}_buffered\)"
  }
  lappend lines "  \\$type _TECHMAP_REPLACE_ ([join $connections {, }]);" "endmodule"
  return [join $lines "\n"]
}

set map [open $out_dir/reset_buffers.v w]
foreach clock {N P} {
  foreach level {N P} {
    foreach value {0 1} {
      puts $map [buffered_flop "\$_DFF_$clock$level${value}_" {D C Q} {R}]
      foreach enable {N P} {
        puts $map [buffered_flop "\$_DFFE_$clock$level$value${enable}_" {D C E Q} {R}]
      }
    }
    foreach reset {N P} {
      puts $map [buffered_flop "\$_DFFSR_$clock$level${reset}_" {D C Q} {S R}]
      foreach enable {N P} {
        puts $map [buffered_flop "\$_DFFSRE_$clock$level$reset${enable}_" {D C E Q} {S R}]
      }
    }
  }
}
close $map
techmap -max_iter 1 -map $out_dir/reset_buffers.v

# Flops
dfflibmap -liberty $cell_lib {*}$dont_use_args

# Logic
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load 5"
close $constraints

# The clock period is the delay target of Yosys's own ABC script. The sky130 script maps
# for least delay instead, because ABC sees neither the flops' own delays nor the port
# budgets, and even a 10.5 ns target gave back area until paths failed.
set period_ps 12500
set abc_args [list -D $period_ps -liberty $cell_lib -constr $out_dir/abc.constr {*}$dont_use_args]
if {$abc_script ne ""} {
  lappend abc_args -script $abc_script
}
abc {*}$abc_args
select -assert-none {t:$_DLATCH*}

# Cleanup
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Reports
set lib_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}

proc cell_count {text} {
  if {![regexp {\n\s*(\d+)\s+\S+\s+cells\n} $text -> count]} {
    error "synth: no cell count in the stat report"
  }
  return $count
}

proc cell_area {text} {
  if {![regexp {Chip area for module \S+: ([0-9.]+)} $text -> area]} {
    error "synth: no area in the stat report"
  }
  return $area
}

set every_cell [tee -q -s result.string -o $out_dir/1_synth_stat.txt stat {*}$lib_args]
set without {}
foreach cells [concat $drive_cells $macro_cells] {
  lappend without $cells %d
}
set logic_cells [tee -q -s result.string -o $out_dir/1_synth_logic_stat.txt stat {*}$lib_args * {*}$without]
set macros [tee -q -s result.string stat {*}$lib_args {*}$macro_cells]

set summary [open $out_dir/1_synth_summary.json w]
puts $summary "\{"
puts $summary "  \"kit\": \"$kit\","
puts $summary "  \"top\": \"$top\","
puts $summary "  \"pixels_per_cycle\": $::env(PIXELS_PER_CYCLE),"
puts $summary "  \"cells\": [cell_count $every_cell],"
puts $summary "  \"logic_cells\": [cell_count $logic_cells],"
puts $summary "  \"macros\": [cell_count $macros],"
puts $summary "  \"area_um2\": [cell_area $every_cell],"
puts $summary "  \"cell_area_um2\": [format %.1f [expr {[cell_area $every_cell] - [cell_area $macros]}]]"
puts $summary "\}"
close $summary
