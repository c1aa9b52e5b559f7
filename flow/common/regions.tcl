# Placement regions: clock gates beside the clock entry, stages beside their pins

# Keeps INSTS inside the box X0 Y0 X1 Y1 (um, clipped to the core) during placement; other
# cells may share the box.
proc keep_in_box {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {max([$core xMin], round($x0 * $dbu))}] \
    [expr {max([$core yMin], round($y0 * $dbu))}] [expr {min([$core xMax], round($x1 * $dbu))}] \
    [expr {min([$core yMax], round($y1 * $dbu))}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] $x0 $y0 \
    $x1 $y1]
}

# Puts every clock gate, but those whose names match EXCLUDE, in a box of WIDTH x HEIGHT um
# centred on X, Y and moved inside the core. The ungated clock then ends a few microns from
# where it enters, which keeps the idle power low; the gated branches fan out from there.
proc place_clock_gates_near {x y width height {exclude {}}} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {min(max($x - $width / 2.0, [$core xMin] / double($dbu)), \
    [$core xMax] / double($dbu) - $width)}]
  set y0 [expr {min(max($y - $height / 2.0, [$core yMin] / double($dbu)), \
    [$core yMax] / double($dbu) - $height)}]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && \
        ($exclude eq "" || ![string match $exclude [$inst getName]])} {
      lappend gates $inst
    }
  }
  keep_in_box clock_gates $gates $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
}

# Centre of the pin of port NAME, in um.
proc port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Moves the cells that repair put between a port buffer and its partition pin beside that
# buffer, and adds them to the port columns' fence, so that legalizing keeps them in the
# column there. Placed anywhere else first, the legalizer carried them up to 120 um along
# the column. The port buffers are the fence's first members.
proc join_port_columns {} {
  set group [[ord::get_db_block] findGroup port_columns]
  set joined 0
  foreach buffer [$group getInsts] {
    if {![string match port_buffer* [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    if {[[[$buffer findITerm A] getNet] getBTerms] ne ""} {
      set net [[$buffer findITerm Y] getNet]
      set pin_side input
    } else {
      set net [[$buffer findITerm A] getNet]
      set pin_side output
    }
    while {1} {
      set next ""
      set count 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {($pin_side eq "input" && [$iterm isInputSignal]) ||
            ($pin_side eq "output" && [$iterm isOutputSignal])} {
          set next [$iterm getInst]
          incr count
        }
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }

      # A driver that also feeds the top's own logic stays where it is.
      if {$count != 1 || $loads != 1 || ![regexp {^(BUF|HB)} [[$next getMaster] getName]]} {
        break
      }
      if {[$next getGroup] eq "NULL"} {
        $group addInst $next
        $next setLocation $x $y
        incr joined
      }
      set net [[$next findITerm [expr {$pin_side eq "input" ? "Y" : "A"}]] getNet]
    }
  }
  puts "port columns: $joined repair cells joined beside their port buffers"
}
