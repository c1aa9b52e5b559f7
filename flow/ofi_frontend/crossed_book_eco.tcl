# Release 1.3 ECO of the routed front end: a bid share of one half on a crossed book

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/start.odb {SS FF}
extract_routed
reload_constraints
extract_routed
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {0 1 2 3}
set bits 17
set half_bit 15

# The share registers of a lane and the sign register of its stage 9 spread, which
# holds the same event as the divider's stage 9 registers.
proc share_register {lane bit} {
  set cells [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.u_divider.quotient\\\[$bit\\\]*"]
  if {[llength $cells] != 1} {
    error "eco: lane $lane has [llength $cells] share registers for bit $bit"
  }
  return [sta::sta_to_db_inst $cells]
}

proc sign_register {lane} {
  set cells [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.g_price\\\[9\\\].spread\\\[32\\\]*"]
  if {[llength $cells] != 1} {
    error "eco: lane $lane has [llength $cells] stage 9 spread sign registers"
  }
  return [sta::sta_to_db_inst $cells]
}

# Setup slack at SS and hold slack at FF on the D pins of the share registers
proc report_share_paths {stage file} {
  global lanes bits
  set out [open $file a]
  foreach lane $lanes {
    set setup {}
    set hold {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set pin [get_pins "[get_full_name [sta::db_inst_to_sta [share_register $lane $bit]]]/D"]
      lappend setup [get_property [find_timing_paths -to $pin -path_delay max -corner SS] slack]
      lappend hold [get_property [find_timing_paths -to $pin -path_delay min -corner FF] slack]
    }
    set line [format "%s lane %d: share registers' setup SS %.1f ps (bit 0 %.1f ps), hold FF %.1f ps" \
      $stage $lane [tcl::mathfunc::min {*}$setup] [lindex $setup 0] [tcl::mathfunc::min {*}$hold]]
    puts $line
    puts $out $line
  }
  close $out
  foreach lane $lanes {
    set register [get_full_name [sta::db_inst_to_sta [share_register $lane 0]]]
    report_checks -to $register/D -path_delay max -corner SS -digits 1 -fields {slew cap fanout} >> $file
  }
}

file delete $build_dir/eco_share_paths.rpt
report_share_paths start $build_dir/eco_share_paths.rpt
report_stage start $build_dir/eco_start_timing.rpt

# The incremental global route follows every net whose pins change from here on.
global_route -start_incremental

# Only the new cells may move. Each base cell's status is kept to be set back.
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

proc add_cell {master_name name x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# new select cells of each lane
set added {}
set touched {}
foreach lane $lanes {
  set sign [sign_register $lane]
  set inverted_sign [[$sign findITerm QN] getNet]
  if {$inverted_sign eq "NULL"} {
    error "eco: lane $lane sign register drives no net"
  }
  lappend touched $inverted_sign

  # The AND gates sit at their registers, and the buffer that feeds them at the
  # middle of those registers.
  set registers {}
  set sum_x 0
  set sum_y 0
  for {set bit 0} {$bit < $bits} {incr bit} {
    set register [share_register $lane $bit]
    lappend registers $register
    lassign [$register getLocation] x y
    if {$bit != $half_bit} {
      incr sum_x $x
      incr sum_y $y
    }
  }
  set middle_x [expr {double($sum_x) / ($bits - 1)}]
  set middle_y [expr {double($sum_y) / ($bits - 1)}]

  set keep_net [add_net crossed_lane${lane}_keep]
  set buffer [add_cell BUFx2_ASAP7_75t_R crossed_lane${lane}_keep_buffer $middle_x $middle_y]
  connect $buffer A $inverted_sign
  connect $buffer Y $keep_net
  lappend added $buffer
  lappend touched $keep_net

  lassign [[lindex $registers $half_bit] getLocation] half_x half_y
  set crossed_net [add_net crossed_lane${lane}]
  set inverter [add_cell INVx1_ASAP7_75t_R crossed_lane${lane}_inverter $half_x $half_y]
  connect $inverter A $inverted_sign
  connect $inverter Y $crossed_net
  lappend added $inverter
  lappend touched $crossed_net

  # bit 15 is set on a crossed book and every other bit cleared
  for {set bit 0} {$bit < $bits} {incr bit} {
    set register [lindex $registers $bit]
    set data [$register findITerm D]
    set quotient_net [$data getNet]
    lassign [$register getLocation] x y
    set share_net [add_net crossed_lane${lane}_share${bit}]
    if {$bit == $half_bit} {
      set gate [add_cell OR2x2_ASAP7_75t_R crossed_lane${lane}_set${bit} $x $y]
      connect $gate B $crossed_net
    } else {
      set gate [add_cell AND2x2_ASAP7_75t_R crossed_lane${lane}_clear${bit} $x $y]
      connect $gate B $keep_net
    }
    $data disconnect
    connect $gate A $quotient_net
    connect $gate Y $share_net
    $data connect $share_net
    lappend added $gate
    lappend touched $quotient_net $share_net
  }
}
puts "eco: [llength $added] cells added in [llength $lanes] lanes"

# Legalize the new cells alone. The fill cells are taken out first, and those
# that no new cell covers are put back where they were, under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}

set new_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set refilled 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
puts "eco: $refilled fill cells put back, [llength $dropped] under new cells taken out"

# Fill cells of each threshold voltage close the gaps beside the new cells.
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $filler_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# where the new cells went, also for the picture of them
set cell_file [open $build_dir/eco_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  puts [format "eco: %s at %.3f %.3f" [$inst getName] {*}[lrange $corners 0 1]]
  puts $cell_file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] {*}$corners]
}
close $cell_file

# The nets whose pins changed lose their wires and are routed again. Every other
# net keeps its wiring, and the router only needs guides for the changed ones.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/final_drc.rpt -verbose 1
check_antennas -report_file $build_dir/final_antenna.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_routed
report_share_paths final $build_dir/eco_share_paths.rpt
report_stage route $build_dir/final_timing.rpt
