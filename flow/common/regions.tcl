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
