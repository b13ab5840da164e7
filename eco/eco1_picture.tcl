# Layout picture of the routed ECO with the new cells highlighted
read_db $::env(ECO1_DB)
set names [open $::env(ECO1_BOXES)]
set count 0
foreach line [split [string trim [read $names]] "\n"] {
  select -type Inst -name [lindex $line 0] -highlight 0
  incr count
}
close $names
puts "eco1_picture: $count new cells highlighted"
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} $::env(ECO1_PICTURE)
