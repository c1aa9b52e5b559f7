# Utilization, clock insertion delay and skew of one level at the slow corner

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set level $::env(LEVEL)
set stage [expr {$::env(ESTIMATE) ? "placed (estimate)" : "routed"}]
read_kit_libs SS
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells with the taps, without fill and decap (the kit's spacer class). The spare
# cells are among them, and their count and area are given apart as well.
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocked [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}

# The placeable area is the rows less what macros, their keep-outs and hard blockages
# cover. The keep-outs around the SRAMs are cut out of the rows already.
proc box_corners {box} {
  if {[llength $box] == 4} {
    return $box
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placeable 0.0
foreach row [$block getRows] {
  lassign [box_corners [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  set spans {}
  foreach box $blocked {
    lassign [box_corners $box] x0 y0 x1 y1
    if {$y1 <= $row_y0 || $y0 >= $row_y1 || $x1 <= $row_x0 || $x0 >= $row_x1} {
      continue
    }
    lappend spans [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
  }
  set free [expr {$row_x1 - $row_x0}]
  set reach $row_x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 > $reach} {
      set free [expr {$free - ($x1 - max($x0, $reach))}]
      set reach $x1
    }
  }
  set placeable [expr {$placeable + $free * double($row_y1 - $row_y0)}]
}
if {$placeable <= 0} {
  error "figures: $level has no placeable rows"
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set spare_area [expr {$spare_area / $dbu / $dbu}]
set placeable [expr {$placeable / $dbu / $dbu}]
# Density: cells over the placeable rows. Utilization, as the specification and sign-off
# count it, is cells, taps and macros over the core; the placement reports give that one.
set density [expr {100.0 * $cell_area / $placeable}]

# Clock arrival at the registers without the OCV derates. A placed level has no tree
# yet, and its figures show the bare clock nets under estimated parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

if {![llength [all_clocks]]} {
  error "figures: the constraints of $level define no clock"
}
set out [open $::env(RESULT) w]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    # clock gates are no sinks
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    # the arrival of this clock's rising edge, early and late, midway between them
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
      error "figures: $level has no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "figures: $level has no register on [get_name $clock]"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s\t%s\t%.1f\t%.0f\t%d\t%.0f\t%.0f\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $level $stage $density \
    $cell_area $spare_cells $spare_area $placeable [get_name $clock] [llength $arrivals] $low $high $mean \
    [expr {$high - $low}]]
  puts $line
  puts $out $line
}
close $out
