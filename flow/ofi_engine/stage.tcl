# Engine back-end stages: kit and partition views at several corners, then a stage database

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/regions.tcl

# Opens DB with the views of every corner in CORNERS, the partitions' included, and the
# top's constraints. The top routes signals up to M7; M8 and M9 carry power only.
proc open_engine_stage {db corners} {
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
    read_liberty -corner $corner $::env(BANK_VIEWS)/ofi_bank_$corner.lib
    read_liberty -corner $corner $::env(FRONTEND_VIEWS)/ofi_frontend_$corner.lib
  }
  read_db $db
  read_sdc $::env(SDC)
  set_kit_rc
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Pins of PARTITION whose nets run to a port, straight or through its port buffer, as
# {inputs outputs}.
proc port_wired_pins {partition} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set wired [llength [get_ports -quiet -of_objects $net]]
    foreach other [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $other]
      if {![string match port_buffer* [get_name $cell]]} {
        continue
      }
      foreach buffer_pin [get_pins -of_objects $cell] {
        set buffer_net [get_nets -quiet -of_objects $buffer_pin]
        if {$buffer_net ne "" && [llength [get_ports -quiet -of_objects $buffer_net]]} {
          set wired 1
        }
      }
    }
    if {!$wired} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  return [list $inputs $outputs]
}

# Nets from the ingress ports to the partition pins PINS, through the port buffers and the
# delay cells in the port column. The general hold repair is kept off them with
# set_dont_touch: its HB delay cells cost up to 100 ps at SS on these nets, and
# repair_port_hold mends their hold with plain buffers.
proc ingress_nets {pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    while {1} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
      set driver ""
      foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set pin [sta::find_pin [$driver getName]/A]
    }
  }
  puts "hold: [dict size $nets] ingress nets kept from the general hold repair"
  return [dict values $nets]
}

# Hold repair on the port nets in the port columns, where the fence keeps out the general
# repair: a delay cell of CELL at each partition pin of PINS whose hold slack is under
# MARGIN (ps), in the fence beside its driver, for up to ROUNDS rounds.
proc repair_port_hold {pins margin cell rounds} {
  set block [ord::get_db_block]
  set group [$block findGroup port_columns]
  set master [get_lib_cells */$cell]
  unset_dont_use $master
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1] {
      if {[get_property $path slack] < $margin} {
        lappend short [get_property $path endpoint]
      }
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      set net [$block findNet [get_name [get_nets -of_objects $pin]]]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name port_hold \
        -net_name port_hold_net]
      set inst [$block findInst [get_name $inst]]
      $group addInst $inst
      if {$driver ne ""} {
        $inst setLocation {*}[$driver getLocation]
      }
      incr added
    }
    detailed_placement
  }
  set_dont_use $master
  estimate_parasitics -placement
  puts "port hold: $added cells of $cell in $round rounds"
}

# Worst setup or hold slack, over the corners, of the paths from ports into INPUTS and
# from OUTPUTS out to ports, on fresh placement parasitics. HOLD_MARGIN is taken off the
# hold slacks; a negative one makes setup keep that much in hand instead.
proc port_wired_slack {inputs outputs hold_margin} {
  estimate_parasitics -placement
  set worst 1e30
  foreach delay {max min} {
    set paths {}
    if {[llength $inputs]} {
      lappend paths {*}[find_timing_paths -path_delay $delay -from [all_inputs] -to $inputs]
    }
    if {[llength $outputs]} {
      lappend paths {*}[find_timing_paths -path_delay $delay -through $outputs -to [all_outputs]]
    }
    set margin [expr {$delay eq "min" ? $hold_margin : 0}]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack] - $margin)}]
    }
  }
  return $worst
}

# Drives the clock pin PIN from a chain of BUFFER cells fed by NET, one cell every 80 um
# or less along the way from that net's driver, and names them from PREFIX. Returns
# {cells nets}.
proc chain_clock_pin {pin net buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [net_driver_location $net] x0 y0
  lassign [$iterm getAvgXY] - x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / (80.0 * $dbu))))}]

  set name [string map {/ _ . _ [ _ ] _} [get_full_name $pin]]
  set master [[ord::get_db] findMaster $buffer]
  set cells {}
  set nets {}
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $index / double($count))}] \
      [expr {round($y0 + ($y1 - $y0) * $index / double($count))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_${name}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend cells $inst
    lappend nets $net
  }
  $iterm disconnect
  $iterm connect $net
  return [list $cells $nets]
}

# Drives the clock pin PIN through chain_clock_pin from the tree net LEVELS levels above
# the pin's own net. Returns {cells nets old_net} for lower_clock_pin, or nothing where
# the tree has fewer buffer levels above the pin.
proc lift_clock_pin {pin buffer levels} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set old_net [$iterm getNet]
  set net $old_net
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  lassign [chain_clock_pin $pin $net $buffer lifted_clock] cells nets
  return [list $cells $nets $old_net]
}

# Takes back lift_clock_pin.
proc lower_clock_pin {pin lifted} {
  lassign $lifted cells nets old_net
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  $iterm disconnect
  $iterm connect $old_net
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Adds cells of BUFFER ahead of the clock pins PINS, which share a net, up to LIMIT, while
# each raises the port-wired slack above BEST (see port_wired_slack for HOLD_MARGIN). The
# cells are named from NAME. Returns {slack cells}.
proc delay_clock_pins {name pins buffer limit inputs outputs hold_margin best} {
  set cells {}
  while {[llength $cells] < $limit} {
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins \
      -buffer_name clock_delay_$name -net_name clock_delay_net_$name]
    set slack [port_wired_slack $inputs $outputs $hold_margin]
    if {$slack <= $best} {
      remove_buffers $inst
      break
    }
    set best $slack
    lappend cells $inst
  }
  return [list $best $cells]
}

# Adds cells of BUFFER ahead of the clock pin PIN as delay_clock_pins does.
proc delay_clock_pin {pin buffer limit inputs outputs hold_margin best} {
  set name [string map {/ _} [get_full_name $pin]]
  return [delay_clock_pins $name $pin $buffer $limit $inputs $outputs $hold_margin $best]
}

# Moves the clock of PARTITION to where the paths between its port-wired pins and the
# ports have the most slack. The pin stays on its leaf or is fed from up to MAX_LEVELS
# levels up the tree through cells of LIFT_BUFFER, and in each place gets up to LIMIT
# cells of DELAY_BUFFER ahead of it while each gains. The best of these is kept, judged
# as port_wired_slack does with HOLD_MARGIN.
proc balance_partition_clock {partition lift_buffer delay_buffer limit max_levels hold_margin} {
  lassign [port_wired_pins $partition] inputs outputs
  if {![llength $inputs] && ![llength $outputs]} {
    puts "clock balance: $partition has no pin wired to a port"
    return
  }
  set pin [get_pins $partition/clk]
  set start [port_wired_slack $inputs $outputs $hold_margin]
  set best -1e30
  set best_levels 0
  set best_delays 0
  for {set levels 0} {$levels <= $max_levels} {incr levels} {
    set lifted {}
    if {$levels > 0} {
      set lifted [lift_clock_pin $pin $lift_buffer $levels]
      if {![llength $lifted]} {
        break
      }
    }
    set slack [port_wired_slack $inputs $outputs $hold_margin]
    lassign [delay_clock_pin $pin $delay_buffer $limit $inputs $outputs $hold_margin $slack] slack cells
    if {$slack > $best} {
      set best $slack
      set best_levels $levels
      set best_delays [llength $cells]
    }
    if {[llength $cells]} {
      remove_buffers {*}$cells
    }
    if {[llength $lifted]} {
      lower_clock_pin $pin $lifted
    }
  }

  if {$best_levels > 0} {
    lift_clock_pin $pin $lift_buffer $best_levels
  }
  delay_clock_pin $pin $delay_buffer $best_delays $inputs $outputs $hold_margin -1e30
  set slack [port_wired_slack $inputs $outputs $hold_margin]
  puts [format "clock balance: %s fed %d levels up, %d delay cells, port-wired slack %.1f ps, was %.1f ps" \
    $partition $best_levels $best_delays $slack $start]
}

# Clock arrival at the top's own registers on port paths, against the mean arrival of
# their clock that the port budgets count from, at every corner. Sign-off holds each within
# 5% of the period. The partitions are left out, because their pins are reached early by
# their own latency, and so are clock gates and the inputs that carry a constant.
proc report_engine_port_skew {stage} {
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
  set clock_pins [dict create]
  foreach inst [lsort -unique $registers] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [get_pins -of_objects $inst -filter "is_clock==1"]
    foreach clock [get_property $pin clocks] {
      dict lappend clock_pins [get_name $clock] $pin
    }
  }

  dict for {clock pins} $clock_pins {
    set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
    foreach corner [sta::corners] {
      set name [$corner name]
      set mean [mean_clock_arrival $clock $name]
      set over 0
      set worst ""
      set worst_offset 0.0
      foreach pin $pins {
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
      puts [format "%s %s: %s, %d of %d port registers beyond %.1f ps of the mean %.1f ps, worst %s at %+.1f ps" \
        $stage $name $clock $over [llength $pins] $bound $mean $worst $worst_offset]
    }
  }
}
