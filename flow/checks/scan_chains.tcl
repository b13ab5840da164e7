# Scan chain lengths, traced in the netlist from each scan_out back to its scan_in

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set chain_count 8

proc fail {message} {
  puts "FAIL scan_chains: $message"
  exit 1
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

if {[catch {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  read_verilog $::env(NETLIST)
  link_design curacao_dfc
} message]} {
  fail "netlist not read: $message"
}
set block [ord::get_db_block]

# Backward trace
# A scan flop is entered at Q and left at SCD. Buffers pass, and the lockup latch passes
# without a cycle of its own because it is open while its clock is low. Anything else,
# an inverted output included, ends the trace as a fault.
set lengths {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set visited {}
  while 1 {
    if {[dict exists $visited [$net getName]]} {
      fail "chain $chain loops at net [$net getName]"
    }
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain: net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at port [$driver getName]"
      }
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SCD] ne "NULL" && $pin eq "Q"} {
      incr flops
      if {[dict exists $chained [$inst getName]]} {
        fail "flop [$inst getName] stands twice in the chains"
      }
      dict set chained [$inst getName] $chain
      set net [input_net $inst SCD]
    } elseif {[regexp {__dlxtn_\d+$} $cell] && $pin eq "Q"} {
      incr latches
      set net [input_net $inst D]
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $cell] && $pin eq "X"} {
      set net [input_net $inst A]
    } else {
      fail "chain $chain passes $cell [$inst getName] at $pin"
    }
  }
  puts "chain $chain: $flops flops, $latches lockup latches"
  lappend lengths $flops
}
puts "lengths $lengths"

# Every flop of the netlist in a chain
# A flop that an ECO adds outside the chains leaves every chain intact, so the trace
# alone would still pass.
set outside {}
set netlist_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s?e?df\w+_\d+$} $cell]} {
    continue
  }
  incr netlist_flops
  if {![dict exists $chained [$inst getName]]} {
    lappend outside "[$inst getName] ($cell)"
  }
}
puts "flops: [dict size $chained] in the chains, $netlist_flops in the netlist"
if {[llength $outside]} {
  fail "[llength $outside] flops of the netlist in no chain, first [lrange $outside 0 4]"
}
