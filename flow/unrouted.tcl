# Signal nets of the routed database that connect two or more pins and carry no wire

read_db $::env(BUILD_DIR)/final.odb

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set out [open $::env(BUILD_DIR)/final_unrouted.rpt w]
puts $out "unrouted nets [llength $unrouted]"
foreach name $unrouted {
  puts $out $name
}
close $out
puts "unrouted nets [llength $unrouted] [lrange $unrouted 0 4]"
