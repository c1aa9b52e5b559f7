# Timing at the partition pins of the routed top at one corner, for the partition budgets

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set corner $::env(CORNER)

read_kit_lefs
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_kit_libs $corner
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The constraints as sign-off reads them: functional mode on the built tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out [join {kind instance master pin direction late_rise late_fall early_rise early_fall setup_slack hold_slack} \t]
puts $out [join [list worst [worst_slack -max] [worst_slack -min]] \t]
foreach clock [all_clocks] {
  puts $out [join [list clock [get_name $clock] [get_property $clock period]] \t]
}

# Every pin of every partition instance, the clock pins with the arrival of the clock.
set masters $::env(PARTITIONS)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set row [list pin [$inst getName] $master [get_property $pin lib_pin_name] [get_property $pin direction]]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
      lappend row [get_property $pin $property]
    }
    puts $out [join $row \t]
  }
}
close $out
puts [format "boundary %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
