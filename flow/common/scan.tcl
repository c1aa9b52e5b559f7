# Scan insertion by odb edits: flop swap after the floorplan, stitching after a first placement

# Replaces every DFFHQN flop by the SDFH flop of the same drive and Vt, keeping its name,
# and ties the new SE pins to scan_en. SI stays open until the chains are stitched.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    # The kit's scan flop has extra pins, so it is a new instance, not a new master.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# Net on a port, made if the netlist left the port unconnected.
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Clock port that reaches a flop's CLK pin through buffers, inverters and clock gates.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

# Orders flops up the west half of their box and back down the east half, in bands of
# one row pair, so that a chain starts and ends near the south edge.
proc scan_order {flops} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set band [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 0.54}]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend up [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    } else {
      lappend down [list $row [expr {$row % 2 ? $x : -$x}] $flop]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Stitches the scan flops into CHAINS chains (a dict of clock port and chain numbers), each
# no longer than LONGEST, split by location within each clock. scan_in[c] feeds the first
# SI of chain c and the last QN drives scan_out[c]. Flops whose names match a pattern of
# NO_END never end a chain.
proc scan_stitch {chains longest {no_end {}}} {
  set block [ord::get_db_block]

  # flops by clock
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_clock [scan_clock_of $inst] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains $clock]} {
      error "scan: flops on clock $clock but no chains for it"
    }
  }

  set report {}
  dict for {clock numbers} $chains {
    if {![dict exists $by_clock $clock]} {
      error "scan: chains for clock $clock but no flops on it"
    }
    set flops [dict get $by_clock $clock]
    set count [llength $numbers]
    if {[llength $flops] > $count * $longest} {
      error "scan: [llength $flops] flops on $clock do not fit $count chains of $longest"
    }

    # strips of equal count across the longer side of the die
    set die [$block getDieArea]
    set axis [expr {[$die dx] >= [$die dy] ? 0 : 1}]
    set sorted {}
    foreach flop $flops {
      lappend sorted [list [lindex [$flop getLocation] $axis] $flop]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set strip {}
      foreach item [lrange $sorted $first $last] {
        lappend strip [lindex $item 1]
      }
      set order [scan_order $strip]
      set order [scan_keep_off_ends $order $no_end]
      scan_connect [lindex $numbers $index] $order
      lappend report [list [lindex $numbers $index] $clock [llength $order]]
    }
  }
  foreach line [lsort -integer -index 0 $report] {
    lassign $line number clock length
    puts "scan: chain $number on $clock, $length flops"
  }
  return $report
}

proc scan_keep_off_ends {order patterns} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a chain matches $patterns"
  }
  set last [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $last
  return $order
}

# Wires one chain: scan_in[number] -> SI ... QN -> SI ... QN -> scan_out[number].
proc scan_connect {number flops} {
  set block [ord::get_db_block]
  set previous [scan_port_net "scan_in\[$number\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  scan_drive_port "scan_out\[$number\]" $previous
}

# The netlist drives a scan output from a tie cell, often through a port buffer. The buffer
# stays and takes the chain's last net; a tie left without loads is removed.
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  scan_remove_tie $old
}

proc scan_remove_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
