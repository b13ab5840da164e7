# Every cell that the change's sign-off configuration lists as removed is one that the change
# leaves without loads: each load that its outputs drove in the base block is either removed
# too or, in the changed block, reads a net of another name, and no net of its outputs' names
# reaches an input or a port in the changed block.
# Inputs: ECO1_PLAN (the configuration), ECO1_START_DB (the base block), ECO1_DB (the change).
# The last line is "PASS eco1_removals: ..." or "FAIL eco1_removals: ...".

proc fail {message} {
  puts "FAIL eco1_removals: $message"
  exit 1
}

foreach name {ECO1_PLAN ECO1_START_DB ECO1_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

# The names under [frozen] except
set names {}
set inside 0
set channel [open $::env(ECO1_PLAN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^except = \[} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\]} $line]} {
    set inside 0
  } elseif {$inside} {
    if {![regexp {^\s*"(.*)",?\s*$} $line -> name]} {
      fail "line not read in the except list: $line"
    }
    lappend names [string map {\\\\ \\} $name]
  }
}
close $channel
if {![llength $names]} {
  fail "no except list in $::env(ECO1_PLAN)"
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO1_START_DB)
set start [[$start_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO1_DB)
set eco [[$eco_db getChip] getBlock]

set patterns 0
set added 0
set removed {}
foreach name $names {
  if {[string first "*" $name] >= 0} {
    incr patterns
    continue
  }
  set old [$start findInst $name]
  set new [$eco findInst $name]
  if {$old eq "NULL" && $new ne "NULL"} {
    incr added
  } elseif {$old ne "NULL" && $new eq "NULL"} {
    dict set removed $name 1
  } elseif {$old ne "NULL"} {
    fail "$name is listed but stands in both blocks"
  } else {
    fail "$name is listed but stands in neither block"
  }
}

set misses 0
set loads 0
foreach name [dict keys $removed] {
  set inst [$start findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [$net getName]
    # In the changed block, the net of that name reaches no input and no port
    set now_net [$eco findNet $net_name]
    if {$now_net ne "NULL"} {
      set readers [llength [$now_net getBTerms]]
      foreach pin [$now_net getITerms] {
        if {[$pin isInputSignal]} {
          incr readers
        }
      }
      if {$readers} {
        puts "eco1_removals: $name drove $net_name, which still reaches $readers inputs or ports in the changed block"
        incr misses
      }
    }
    foreach bterm [$net getBTerms] {
      set port [$eco findBTerm [$bterm getName]]
      if {$port ne "NULL" && [$port getNet] ne "NULL" && [[$port getNet] getName] eq $net_name} {
        puts "eco1_removals: $name drove port [$bterm getName], which still reads $net_name"
        incr misses
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      set load_name [[$load getInst] getName]
      if {[dict exists $removed $load_name]} {
        continue
      }
      set now [$eco findInst $load_name]
      if {$now eq "NULL"} {
        puts "eco1_removals: $name drove $load_name, which is gone from the changed block but not listed"
        incr misses
        continue
      }
      set pin [$now findITerm [[$load getMTerm] getName]]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq $net_name} {
        puts "eco1_removals: $name drove $load_name/[[$load getMTerm] getName], which still reads $net_name"
        incr misses
      }
    }
  }
}

puts "eco1_removals: [llength $names] names listed: [dict size $removed] removed cells, $added added cells, $patterns patterns"
if {$misses} {
  fail "$misses loads of listed cells still read their nets"
}
puts "PASS eco1_removals: each of the [dict size $removed] removed cells leaves its $loads loads either removed or on other nets, and its output nets reach no input or port"
