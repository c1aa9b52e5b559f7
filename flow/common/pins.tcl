# Edge pins from the committed pin order files

# Reads one port name a line; blank lines and lines starting with # are skipped.
proc read_pin_order {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names $line
  }
  close $channel
  if {[llength $names] == 0} {
    error "pin order file $file lists no ports"
  }
  return $names
}

# Offset and pitch in um of the tracks of LAYER that run across EDGE.
proc edge_tracks {edge layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "south" || $edge eq "north"} {
    lassign [$grid getGridPatternX 0] offset - step
  } else {
    lassign [$grid getGridPatternY 0] offset - step
  }
  return [list [expr {$offset / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Puts the pin of port NAME on EDGE at POSITION along it, on the nearest track of LAYER.
proc place_edge_pin {name edge layer position} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name in [$block getName]"
  }
  lassign [edge_tracks $edge $layer] offset track
  set position [expr {$offset + round(($position - $offset) / $track) * $track}]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  switch $edge {
    south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
    north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
    east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Places the ports NAMES on EDGE (south, north, east or west) in list order, spread evenly
# from FIRST to LAST um along the edge. Order runs west to east on the south and north
# edges, north to south on the east and west edges. With one layer the pitch is a whole
# number of tracks, at least two; with several, the pins take the layers in turn and each
# snaps to its own tracks. ANCHOR {port position} shifts the row so that this port lands
# at that position.
proc place_edge_pins {names edge layers first last {anchor {}}} {
  set count [llength $names]
  set span [expr {abs($last - $first)}]
  set direction [expr {$last >= $first ? 1 : -1}]
  set pitch [expr {$count > 1 ? $span / ($count - 1) : 0}]
  if {$anchor ne ""} {
    lassign $anchor anchor_name anchor_position
    set anchor_index [lsearch -exact $names $anchor_name]
    if {$anchor_index < 0} {
      error "anchor $anchor_name is not among the pins"
    }
    if {$anchor_index > 0} {
      set pitch [expr {min($pitch, abs($anchor_position - $first) / $anchor_index)}]
    }
    if {$anchor_index < $count - 1} {
      set pitch [expr {min($pitch, abs($last - $anchor_position) / ($count - 1 - $anchor_index))}]
    }
  }
  if {[llength $layers] == 1} {
    lassign [edge_tracks $edge $layers] - track
    set pitch [expr {floor($pitch / $track + 1e-6) * $track}]
    set least [expr {2 * $track}]
  } else {
    set least 0
    foreach layer $layers {
      lassign [edge_tracks $edge $layer] - track
      set least [expr {max($least, 2 * $track / [llength $layers])}]
    }
  }
  if {$count > 1 && $pitch < $least - 1e-6} {
    error [format "%d pins need more than %.1f um of %s on the %s edge" $count $span $layers $edge]
  }
  set start [expr {$first + $direction * ($span - $pitch * ($count - 1)) / 2.0}]
  if {$anchor ne ""} {
    set start [expr {$anchor_position - $direction * $anchor_index * $pitch}]
  }

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $edge $layer [expr {$start + $direction * $index * $pitch}]
    incr index
  }
  puts [format "pins: %d on the %s edge, %s, pitch %.3f um" $count $edge [join $layers /] $pitch]
}

# Places the ports NAMES on EDGE in list order on tracks of LAYER from FIRST to LAST um, as
# evenly as the tracks allow, skipping tracks in BLOCKED (a list of {low high} spans along
# the edge, such as supply straps on the same layer) and keeping two tracks between pins. ANCHOR {port position} puts that port on the free track nearest the
# position and spreads the others on either side of it.
proc place_edge_pins_free {names edge layer first last blocked {anchor {}}} {
  lassign [edge_tracks $edge $layer] offset track
  set free {}
  for {set position [expr {$offset + ceil(($first - $offset) / $track) * $track}]} \
      {$position <= $last + 1e-6} {set position [expr {$position + $track}]} {
    set clear 1
    foreach span $blocked {
      lassign $span low high
      if {$position > $low - $track && $position < $high + $track} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }

  # pins on either side of the anchor share the free tracks on that side
  set count [llength $names]
  if {$anchor eq ""} {
    set groups [list [list $names $free]]
  } else {
    lassign $anchor anchor_name anchor_position
    set index [lsearch -exact $names $anchor_name]
    if {$index < 0} {
      error "anchor $anchor_name is not among the pins"
    }
    set nearest 0
    for {set slot 0} {$slot < [llength $free]} {incr slot} {
      set distance [expr {abs([lindex $free $slot] - $anchor_position)}]
      if {$distance < abs([lindex $free $nearest] - $anchor_position)} {
        set nearest $slot
      }
    }
    set groups [list [list [lrange $names 0 $index] [lrange $free 0 $nearest]] \
      [list [lrange $names $index end] [lrange $free $nearest end]]]
  }
  set placed {}
  foreach group $groups {
    lassign $group group_names slots
    set pins [llength $group_names]
    if {$pins > 1 && [llength $slots] < 2 * $pins - 1} {
      error "$pins pins need more free tracks of $layer on the $edge edge than [llength $slots]"
    }
    for {set pin 0} {$pin < $pins} {incr pin} {
      set slot [expr {$pins > 1 ? round(double($pin) * ([llength $slots] - 1) / ($pins - 1)) : 0}]
      dict set placed [lindex $group_names $pin] [lindex $slots $slot]
    }
  }
  dict for {name position} $placed {
    place_edge_pin $name $edge $layer $position
  }
  puts [format "pins: %d on the %s edge, %s, on %d free tracks" $count $edge $layer [llength $free]]
}

# Places each port of NAMES on EDGE level with the pin of instance INST that the map
# MAPPING (pairs for string map) gives from the port's name, on that pin's layer, so the
# wire between them is straight.
proc place_pins_beside {names edge inst mapping} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set previous ""
  foreach name $names {
    set pin_name [string map $mapping $name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "no pin $pin_name on [$inst getName] for port $name"
    }
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    if {$edge eq "south" || $edge eq "north"} {
      set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {$previous ne "" && $position == $previous} {
      error "ports beside $pin_name of [$inst getName] fall on one place"
    }
    set previous $position
    place_edge_pin $name $edge $layer $position
  }
  puts [format "pins: %d on the %s edge beside %s" [llength $names] $edge [$inst getName]]
}

# Fails when a signal port was left out of every pin order file.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports in no pin order file: [lrange $missing 0 9]"
  }
}
