# Placed timing and size reports

# Hierarchy of the instance that owns a pin: "u_lane0.u_div.q_reg[3]/D" gives "u_lane0.u_div",
# and a partition's pin gives the partition.
proc pin_module {pin_name} {
  set inst [string map {"\\" ""} [file dirname $pin_name]]
  if {$inst eq "."} {
    return "(port)"
  }
  set depth 0
  set cut -1
  for {set index 0} {$index < [string length $inst]} {incr index} {
    switch -- [string index $inst $index] {
      "\[" { incr depth }
      "\]" { incr depth -1 }
      "." { if {$depth == 0} { set cut $index } }
    }
  }
  if {$cut < 0} {
    set owner [[ord::get_db_block] findInst $inst]
    if {$owner ne "NULL" && [$owner isBlock]} {
      return $inst
    }
    return "(top)"
  }
  return [string range $inst 0 [expr {$cut - 1}]]
}

# Standard cells (without taps and endcaps) and their area, and utilization as sign-off counts
# it: cells, taps and macros over the core.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set used [expr {$used + $size}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  return [list $cells $area [expr {100.0 * $used / $core_area}]]
}

# Power and ground pins of the placed instances, repair buffers and partitions included,
# that are on no net.
proc supply_pins_on_no_net {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

# Writes FILE with the slack figures, the worst paths, and the failing endpoints by module.
# Returns a dict of the figures for the run table.
proc report_placed_timing {file {paths 20}} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  lassign [cell_figures] cells area utilization

  set open_supplies [supply_pins_on_no_net]

  set out [open $file w]
  puts $out [format "cells %d, area %.1f um2, utilization %.1f%%" $cells $area $utilization]
  puts $out [format "setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" \
    $wns $tns $hold]
  puts $out [string trimright [format "supply pins on no net %d %s" [llength $open_supplies] \
    [lrange $open_supplies 0 2]]]
  puts $out ""

  # worst endpoints with the modules they start and end in
  puts $out [format "%9s  %-28s %-28s %s" slack start_module end_module endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
      -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%9.1f  %-28s %-28s %s" [get_property $path slack] [pin_module $start] \
      [pin_module $end] $end]
  }
  puts $out ""

  # every failing endpoint, counted by module
  set by_module [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set module [pin_module [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {[dict exists $by_module $module]} {
      lassign [dict get $by_module $module] count worst
      dict set by_module $module [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set by_module $module [list 1 $slack]
    }
  }
  puts $out [format "%-40s %9s %9s" end_module failing worst]
  foreach {module figures} [lsort -stride 2 -real -index {1 1} $by_module] {
    puts $out [format "%-40s %9d %9.1f" $module {*}$figures]
  }
  puts $out ""
  close $out

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 1 -digits 1 >> $file
  puts [format "placed: cells %d, utilization %.1f%%, setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $cells $utilization $wns $tns $hold]
  return [dict create cells $cells area $area utilization $utilization wns $wns tns $tns hold $hold]
}

# Global routing of the placed level as an estimate of its congestion; the routes are not
# kept. The overflow, summed over the edges of the congestion report, is appended to the
# timing report, where the placed-timing check reads it. The router writes no congestion
# report when nothing overflows, so an old one is removed first.
proc estimate_congestion {timing_report congestion_report} {
  file delete $congestion_report
  global_route -allow_congestion -verbose -congestion_report_file $congestion_report

  set overflow 0
  set edges 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set text [read $channel]
    close $channel
    set entries [regexp -all {violation type:} $text]
    foreach {- count} [regexp -all -inline {congestion:(\d+)} $text] {
      incr overflow $count
      incr edges
    }
    if {$edges != $entries} {
      error "congestion report $congestion_report: $entries entries, $edges with a figure"
    }
  }

  set out [open $timing_report a]
  puts $out [format "global route overflow %d tracks on %d edges" $overflow $edges]
  close $out
  puts [format "congestion: overflow %d tracks on %d edges" $overflow $edges]
  return $overflow
}
