# Hand-off abstracts and one corner's Liberty read together in a fresh session, as an integrator would

set corner $::env(CORNER)
set designs $::env(DESIGNS)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# One instance of every level, so that each abstract links to its Liberty cell.
set wrapper $::env(WORK_DIR)/handoff_load_$corner.v
set channel [open $wrapper w]
puts $channel "module handoff_load;"
foreach design $designs {
  puts $channel "  $design u_$design ();"
}
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design handoff_load

set faults 0
foreach design $designs {
  set library ${design}_$corner
  if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
    puts "load: no cell $design in the library $library"
    incr faults
    continue
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} {
    puts "load: no block $design among the abstracts"
    incr faults
    continue
  }

  # pins of the abstract against the pins of the timing view
  set abstract {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set timing {}
  foreach pin [get_pins u_$design/*] {
    dict set timing [get_property $pin lib_pin_name] [get_property $pin direction]
  }
  foreach name [lsort [dict keys $abstract]] {
    if {![dict exists $timing $name]} {
      puts "load: $design pin $name is in the abstract, not in $library"
      incr faults
    } elseif {[dict get $timing $name] ne [dict get $abstract $name]} {
      puts "load: $design pin $name is [dict get $abstract $name] in the abstract, [dict get $timing $name] in $library"
      incr faults
    }
  }
  foreach name [lsort [dict keys $timing]] {
    if {![dict exists $abstract $name]} {
      puts "load: $design pin $name is in $library, not in the abstract"
      incr faults
    }
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "load %s: %s %.3f x %.3f um, %d pins alike in the abstract and %s" $corner $design \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [dict size $abstract] $library]
}

if {$faults} {
  error "load $corner: $faults faults between the abstracts and the Liberty views"
}
