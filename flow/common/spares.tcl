# Spare cells for metal-only changes, in tied clusters over the logic

# Every spare instance and net starts with this, and the figures and checks count by it.
set spare_prefix spare_

# Standard cells of the block that carry logic, with their centres in database units.
# Taps, fill and the cells of fenced groups (the top's port columns) are left out, and so
# are cells that global placement left over a macro or a partition, since legalizing moves
# them to the nearest rows.
proc spare_logic_cells {} {
  global spare_prefix
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[$inst getGroup] ne "NULL" || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach macro $macros {
      if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend cells [list $x $y]
    }
  }
  return $cells
}

# COUNT cluster centres for the logic cells CELLS, by Lloyd's iterations from a farthest-first
# spread, so that each centre serves about the same number of cells. The iterations run on
# every fourth cell to save time.
proc spare_centres {cells count} {
  set sample {}
  for {set index 0} {$index < [llength $cells]} {incr index 4} {
    lappend sample [lindex $cells $index]
  }

  # farthest-first start from the cell nearest the middle of the logic
  set sum_x 0
  set sum_y 0
  foreach cell $sample {
    lassign $cell x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $sample]}] [expr {$sum_y / [llength $sample]}]]
  set centre ""
  foreach cell $sample {
    set gap [expr {abs([lindex $cell 0] - [lindex $middle 0]) + abs([lindex $cell 1] - [lindex $middle 1])}]
    if {$centre eq "" || $gap < $centre_gap} {
      set centre $cell
      set centre_gap $gap
    }
  }
  set centres {}
  set gaps [lrepeat [llength $sample] -1]
  while {1} {
    lappend centres $centre
    lassign $centre centre_x centre_y
    set far -1
    set index 0
    foreach cell $sample {
      set gap [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
      set kept [lindex $gaps $index]
      if {$kept < 0 || $gap < $kept} {
        lset gaps $index $gap
        set kept $gap
      }
      if {$kept > $far} {
        set far $kept
        set far_cell $cell
      }
      incr index
    }
    if {[llength $centres] == $count} {
      break
    }
    set centre $far_cell
  }

  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach cell $sample {
      lassign $cell x y
      set best 0
      set best_gap -1
      set index 0
      foreach centre $centres {
        set gap [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_gap < 0 || $gap < $best_gap} {
          set best $index
          set best_gap $gap
        }
        incr index
      }
      lassign [lindex $sums $best] total_x total_y members
      lset sums $best [list [expr {$total_x + $x}] [expr {$total_y + $y}] [expr {$members + 1}]]
    }
    set moved 0
    set index 0
    foreach sum $sums {
      lassign $sum total_x total_y members
      if {$members} {
        set centre [list [expr {$total_x / $members}] [expr {$total_y / $members}]]
        if {$centre ne [lindex $centres $index]} {
          set moved 1
        }
        lset centres $index $centre
      }
      incr index
    }
    if {!$moved} {
      break
    }
  }
  return $centres
}

# The logic cell farthest from every point of ANCHORS, and that distance, along x plus y.
proc spare_farthest {cells anchors} {
  set farthest -1
  set farthest_cell ""
  foreach cell $cells {
    lassign $cell x y
    set nearest ""
    foreach anchor $anchors {
      set gap [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $cell
    }
  }
  return [list $farthest $farthest_cell]
}

# Puts COUNT clusters of MIX, a list of cell and count pairs, over the logic, each at the
# logic cell nearest a centre from spare_centres. Every input is tied low by the cluster's own
# tie cell, and every output is left open. Flops take CLOCK on their clock pins, so that the
# tree reaches them and a change needs only their D and QN wired. Where a logic cell still
# lies further than REACH um (along x plus along y) from every cluster, the farthest one gets
# a cluster of its own, until none is left.
#
# The repairs keep off the tied gates and their tie nets with set_dont_touch. The flops stay
# free, because the tree builder stops (ODB-0370) at a sink that it may not reconnect. With D
# tied and QN open they lie on no path that a repair would touch.
#
# Call it after the first global placement, once the chains are stitched, since the
# stitcher takes every scan flop it finds.
proc insert_spare_cells {mix count reach {clock clk}} {
  global spare_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {[string match SDF* [[$inst getMaster] getName]] && $si ne "NULL" && [$si getNet] eq "NULL"} {
      error "spares: [$inst getName] has no scan input yet; stitch the chains first"
    }
  }
  set clock_term [$block findBTerm $clock]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "spares: no net on the clock port $clock"
  }
  set clock_net [$clock_term getNet]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set per_cluster 1
  foreach {name copies} $mix {
    if {[$db findMaster $name] eq "NULL"} {
      error "spares: no cell $name"
    }
    incr per_cluster $copies
  }

  # each centre moved onto the logic cell nearest it, so that no cluster starts on a macro
  set logic [spare_logic_cells]
  set anchors {}
  foreach centre [spare_centres $logic $count] {
    lassign $centre centre_x centre_y
    set best ""
    foreach cell $logic {
      set gap [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    lappend anchors $best
  }
  set reach_dbu [expr {$reach * $dbu}]
  while {1} {
    lassign [spare_farthest $logic $anchors] farthest cell
    if {$farthest <= $reach_dbu} {
      break
    }
    lappend anchors $cell
  }
  set count [llength $anchors]

  # the clusters
  set index 0
  foreach anchor $anchors {
    lassign $anchor x y
    set label [format "%s%02d" $spare_prefix $index]
    set tie [odb::dbInst_create $block $tie_master ${label}_tie]
    set low [odb::dbNet_create $block ${label}_low]
    [$tie findITerm L] connect $low
    set placed [list $tie]
    foreach {name copies} $mix {
      set master [$db findMaster $name]
      set kind [string tolower [lindex [split $name _] 0]]
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master ${label}_${kind}_$copy]
        set flop [expr {[$master isSequential] && ![string match ICG* $name]}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$flop && [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
        if {!$flop} {
          $inst setDoNotTouch 1
        }
        lappend placed $inst
      }
    }
    foreach inst $placed {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
    }
    $low setDoNotTouch 1
    incr index
  }

  # supply pins of the new cells, by the rules that the power grid stage stored
  global_connect

  set farthest [expr {double($farthest) / $dbu}]
  puts [format "spares: %d clusters of %d cells, %d cells (%.2f%% of %d logic cells), farthest logic cell %.1f um from a cluster" \
    $count $per_cluster [expr {$count * $per_cluster}] [expr {100.0 * $count * $per_cluster / [llength $logic]}] \
    [llength $logic] $farthest]
  return $anchors
}
