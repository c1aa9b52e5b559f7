# Macro queries and outline sizing

# The one macro instance whose name matches PATTERN.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
}

# Standard-cell and macro area in um2; DFFHQN flops count at the size of their scan flop.
proc design_areas {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Rounds VALUE up (or down) to a multiple of STEP.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Width and height of MACRO in a LEF file, in um.
proc lef_size {lef macro} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string first "MACRO $macro\n" $text]
  set size {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;}
  if {$start < 0 || ![regexp -start $start $size $text -> width height]} {
    error "no SIZE of $macro in $lef"
  }
  return [list $width $height]
}

# Least height of at least HEIGHT um made of rows whose count is 4 more than a multiple of
# 8. A bank of that height keeps its horizontal pins on the top's M4 tracks (pitch 0.048,
# offset 0.012) when it is mirrored about X at the die's edge, and the band above it, of
# such a height too, puts the unmirrored banks on them as well.
proc mirror_rows_height {height} {
  set rows [expr {int(ceil($height / 0.27 - 1e-6))}]
  while {$rows % 8 != 4} {
    incr rows
  }
  return [expr {$rows * 0.27}]
}

# Height of the band between the bank rows: the planned 50 um, or more where the east pins
# of the two lanes whose records leave the band (out1_ and out2_ in PIN_FILE) need it, at
# 0.064 um a pin on M4 and M6 in turn with 4 um clear at each end.
proc band_height {pin_file} {
  set lanes [llength [lsearch -all -regexp [read_pin_order $pin_file] {^out[12]_}]]
  return [mirror_rows_height [expr {max(50.0, $lanes * 0.064 + 8.0)}]]
}

# The engine's core height: two banks and the band between them. The front end spans it.
proc engine_height {bank_lef pin_file} {
  lassign [lef_size $bank_lef ofi_bank] - bank_height
  return [expr {2 * $bank_height + [band_height $pin_file]}]
}

# Core box of a die: four sites and one row inside the edge, so that the rails end short of
# it; pdngen would otherwise make supply pins of their ends on M1 and M2.
proc core_inside {width height} {
  return [list 0.216 0.27 [expr {$width - 0.216}] [expr {$height - 0.27}]]
}
