# Shared steps of the partitions' back end: corners, SRAM clock pins, stage reports

source $::env(FLOW_DIR)/common/kit.tcl

# Opens a stage database with the views of every corner in CORNERS (SS, TT or FF), the
# level's constraints and the parasitic estimates. Repair then works on all of them.
proc open_stage {db corners} {
  global kit_dir kit_vts kit_srams
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $kit_vts {
      set tag [string map {R RVT L LVT SL SLVT} $vt]
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }

    # the SRAMs have a typical view only, used at every corner
    foreach sram $kit_srams {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$sram.lib
    }
  }
  read_db $db
  read_sdc $::env(SDC)
  set_kit_rc
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Puts a buffer between each switching port and its logic gates where none stands there
# yet: after an input port whose net reaches a gate other than an inverter or a buffer, a
# register among them, and before an output port whose net has such a gate on it, as
# driver or as a load beside the port (a scan output taken from a register that also feeds
# logic). Output ports driven by a register alone keep it unless REGISTER_OUTPUTS is 1, and
# the clock ports keep theirs.
proc buffer_bare_ports {buffer {register_outputs 0}} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[sta::is_clock_src [sta::find_pin [$bterm getName]]]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]] || [$master isBlock]} {
        continue
      }
      if {$input || ![$master isSequential] || $register_outputs} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    if {$input} {
      set inst [insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net]
    } else {
      set inst [insert_buffer -buffer_cell $buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer -net_name port_net]
    }

    # Later repairs rebuilt the logic at some ports and took their buffers out with it, so
    # the buffers are kept as they are.
    set_dont_touch $inst
    incr count
  }
  puts "ports: $count buffers put between ports and logic"
}

# The constraints again, now with port budgets counted from the built tree. The budgets
# refer to the register nearest the mean clock arrival, which is picked from the delays at
# hand, so the tree's parasitics must be set first. Read before them, the pick was 20 ps
# off the mean, and repair and reports aimed at other port slacks than sign-off reads.
# With both corners loaded, the pick serves both at once, and a later repair does not move
# it, so a stage's port slacks can still be a few ps from sign-off's. The final timing
# (final_timing.tcl) reads each corner alone, as sign-off does.
proc reload_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Parasitics of the routed wires, extracted with the kit's rules.
proc extract_routed {} {
  global kit_dir
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
}

# Hold repair with the kit's delay cells, which the general list bars because their
# weak drive suits no other use. One of them replaces two or three buffers on a scan link.
proc repair_hold {margin {buffer_percent 20}} {
  set delay_cells [get_lib_cells */HB*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
}

# Nets on the paths from PORTS to the enables of clock gates. Hold repair is kept off them
# with set_dont_touch, so that the delay for the ports' short paths into registers goes on
# the registers' own branches, and the enables, which have the least setup time of any
# input path, get none of it.
proc gate_enable_nets {ports} {
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend enables [sta::find_pin [$inst getName]/ENA]
    }
  }
  foreach pin [get_fanin -to $enables -flat] {
    set back([get_full_name $pin]) 1
  }
  set nets [dict create]
  foreach pin [get_fanout -from $ports -flat] {
    if {[info exists back([get_full_name $pin])] && ![$pin is_top_level_port]} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  puts "hold: [dict size $nets] nets between [llength $ports] ports and the clock gates kept free of hold cells"
  return [dict values $nets]
}

# Runs SCRIPT, a hold repair, with the nets between PORTS and the clock gates held.
proc keep_gate_enables {ports script} {
  set nets [gate_enable_nets $ports]
  set_dont_touch $nets
  uplevel 1 $script
  unset_dont_touch $nets
}

# Hold repair pads a path at the first net along it whose loads miss hold. Where a register
# drives a port and also an SRAM input or a scan link, that is the register's own net, and
# the port then carries the SRAM's hold delay too. This runs SCRIPT, a hold repair, with the
# paths into PORTS held: the register and macro inputs on their nets are first moved behind
# a BUFFER of their own, placed at the net's driver, and the nets and their drivers are then
# kept from the repair with set_dont_touch. Marks that were set before stay.
proc keep_port_paths {ports buffer script} {
  if {![llength $ports]} {
    error "keep_port_paths: no ports to hold"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set path_pins [get_fanin -to $ports -flat]
  set on_path {}
  foreach pin $path_pins {
    dict set on_path [get_full_name $pin] 1
  }

  set nets {}
  set drivers {}
  set moved 0
  foreach pin $path_pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    lappend nets $net
    lappend drivers [get_cells -of_objects $pin]

    # register and macro inputs beside the path
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[dict exists $on_path [get_full_name $load]]} {
        continue
      }
      set master [[sta::sta_to_db_inst [$load instance]] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend loads $load
      }
    }
    if {[llength $loads]} {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name branch_buffer -net_name branch_net
      incr moved [llength $loads]
    }
  }

  set held {}
  foreach net $nets {
    if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
      lappend held $net
    }
  }
  foreach inst $drivers {
    if {![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      lappend held $inst
    }
  }
  puts "hold: [llength $nets] nets on the paths into [llength $ports] ports kept free of hold cells,\
    $moved register and macro inputs moved to branches"
  set_dont_touch $held
  uplevel 1 $script
  unset_dont_touch $held
}

# Takes the clock pins of the SRAMs off their nets and returns {iterm net} pairs. The tree
# builder would otherwise put the SRAMs on a macro tree of their own, clocked well before
# the registers that they talk to.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "cts: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

# Nets below NET through the tree's buffers and inverters, down to the nets that reach
# register clock pins; clock gates start trees of their own and are not entered.
proc tree_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_sink 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {*INV*} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[$master isBlock] == 0 && ![string match ICG* [$master getName]]} {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Driver location of NET in database units.
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

# Gives each SRAM clock pin a pair of buffers, fed from the tree net one level above the
# registers whose driver stands nearest: one beside that driver, one beside the pin. A leaf
# net itself would carry the pin's load and a long wire to the macro edge, and the SRAM
# would be clocked late; one level up, the SRAM comes nearer the registers' arrival.
#
# The wire from the driver to the macro edge runs 70 to 160 um in the bank. Hung on the
# tree net itself, it slowed that net's edges, and the registers on its other leaves (the
# SRAM address registers among them) were clocked 50 to 60 ps after the mean. The buffer
# beside the driver keeps the wire off the tree net.
proc attach_sram_clocks {detached buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  foreach pair $detached {
    lassign $pair iterm net
    set parents {}
    foreach leaf [tree_leaf_nets $net] {
      foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
          set input [[$term getInst] findITerm A]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend parents [$input getNet]
          }
        }
      }
    }
    set parents [lsort -unique $parents]
    if {![llength $parents]} {
      error "no register tree below [$net getName] for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 0
    foreach parent $parents {
      lassign [net_driver_location $parent] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }

    # buffer beside the tree net's driver
    set branch [odb::dbInst_create $block $master sram_clock_branch_buffer_$index]
    $branch setLocation {*}[net_driver_location $best]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block sram_clock_branch_$index]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $best
    [$branch findITerm Y] connect $branch_net

    # buffer beside the SRAM clock pin
    set name sram_clock_buffer_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $inst setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    [$inst findITerm A] connect $branch_net
    [$inst findITerm Y] connect $sram_net
    $iterm connect $sram_net
    incr index
    puts [format "cts: %s/%s behind %s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

# Standard cells without taps and fill, their area, and utilization as sign-off counts it.
proc logic_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} {
      continue
    }
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set used [expr {$used + $size}]
    if {![$master isBlock] && ![string match TAPCELL* $name]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  return [list $cells $area [expr {100.0 * $used / $core_area}]]
}

# Worst setup and hold slack, TNS, skew and insertion delay of the stage at each corner,
# printed and written to FILE with the worst paths.
proc report_stage {stage file} {
  set out [open $file w]
  set figures [dict create]
  foreach corner [sta::corners] {
    set name [$corner name]
    set wns [worst_slack -max -corner $name]
    set tns [total_negative_slack -max -corner $name]
    set hold [worst_slack -min -corner $name]
    set line [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $name $wns $tns $hold]
    puts $line
    puts $out $line
    dict set figures $name [list $wns $tns $hold]
  }
  # The spare cells are among the cells and their area, and are counted apart as well.
  lassign [logic_figures] cells area utilization
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  set line [format "%s: cells %d (%d spare), area %.1f um2, utilization %.1f%%" $stage $cells $spares \
    $area $utilization]
  puts $line
  puts $out $line
  close $out
  report_clock_skew >> $file
  report_clock_latency >> $file
  foreach corner [sta::corners] {
    report_checks -corner [$corner name] -path_delay max -group_path_count 3 -digits 1 \
      -fields {slew cap fanout} >> $file
    report_checks -corner [$corner name] -path_delay min -group_path_count 3 -digits 1 >> $file
  }
  return $figures
}

# Clock arrival at the registers on port paths, against the mean over all registers that
# the port budgets count from. Sign-off holds each within 5% of the period at every corner.
# Inputs that carry a constant (the test controls in the functional mode) and the clock
# are left out, and so are clock gates.
proc report_port_skew {stage} {
  set inputs {}
  foreach port [all_inputs] {
    set pin [sta::find_pin [get_name $port]]
    if {![sta::is_clock_src $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend registers [$pin instance]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend registers [$pin instance]
    }
  }
  set clock_pins {}
  foreach inst [lsort -unique $registers] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend clock_pins [get_pins -of_objects $inst -filter "is_clock==1"]
    }
  }

  set clock [lindex [all_clocks] 0]
  set bound [expr {0.05 * [get_property $clock period]}]
  foreach corner [sta::corners] {
    set name [$corner name]
    set mean [mean_clock_arrival [get_name $clock] $name]
    set over 0
    set worst ""
    set worst_offset 0.0
    foreach pin $clock_pins {
      with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set offset [expr {($early + $late) / 2.0 - $mean}]
      if {abs($offset) > $bound} {
        incr over
      }
      if {abs($offset) >= abs($worst_offset)} {
        set worst [get_full_name $pin]
        set worst_offset $offset
      }
    }
    puts [format "%s %s: %d of %d port registers beyond %.1f ps of the mean %.1f ps, worst %s at %+.1f ps" \
      $stage $name $over [llength $clock_pins] $bound $mean $worst $worst_offset]
  }
}

# Largest fanout on the scan enable after buffering; a tree shows as a small figure.
proc report_scan_enable {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [expr {[llength [$net getITerms]]}]
  puts "scan_en: the port drives $loads pins"
}
