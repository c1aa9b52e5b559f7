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
  set group [$block findGroup port_columns_west]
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

# Worst slack of the paths through PINS at CORNER, setup (max) or hold (min), or 1e30 where
# no path passes.
proc worst_through {delay pins corner} {
  set paths [find_timing_paths -path_delay $delay -through $pins -corner $corner]
  if {![llength $paths]} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Slack of the front end's boundary classes on fresh placement parasitics, as a dict: lane
# data and valid into the skids (setup at SS, hold at FF), the events and in_ready out of the
# lanes (hold at FF) and the crossbar's advance into them (setup at SS).
proc front_end_window {} {
  estimate_parasitics -placement
  set data [get_pins u_frontend/in?_data*]
  set valid [get_pins u_frontend/in?_valid]
  set events [get_pins {u_frontend/ev?_data* u_frontend/ev?_level_error}]
  set window [dict create]
  dict set window data_setup [worst_through max $data SS]
  dict set window data_hold [worst_through min $data FF]
  dict set window valid_setup [worst_through max $valid SS]
  dict set window valid_hold [worst_through min $valid FF]
  dict set window ready_hold [worst_through min [get_pins u_frontend/in?_ready] FF]
  dict set window event_hold [worst_through min $events FF]
  dict set window advance_setup [worst_through max [get_pins u_frontend/ev?_advance] SS]
  return $window
}

# One figure for the front end's window: the least slack of the lane data and valid, setup at
# SS less 10 ps and hold at FF less 6 ps. The events' hold at FF, which falls as the lane
# data's rises, is left to the general hold repair.
proc front_end_score {window} {
  return [expr {min([dict get $window data_setup] - 10.0, [dict get $window data_hold] - 6.0, \
    [dict get $window valid_setup] - 10.0, [dict get $window valid_hold] - 6.0)}]
}

proc format_window {window} {
  set text {}
  dict for {name value} $window {
    lappend text [format "%s %.1f" $name $value]
  }
  return [join $text ", "]
}

# Worst of the setup slack at SS and the hold slack at FF less HOLD_MARGIN on every path
# through the pins of PARTITION.
proc boundary_slack {partition hold_margin} {
  estimate_parasitics -placement
  set pins {}
  foreach pin [get_pins $partition/*] {
    if {[get_name $pin] ne "clk"} {
      lappend pins $pin
    }
  }
  return [expr {min([worst_through max $pins SS], [worst_through min $pins FF] - $hold_margin)}]
}

# Puts up to LIMIT cells of BUFFER ahead of the clock pin of PARTITION while each raises its
# boundary_slack, or exactly COUNT cells where COUNT is not empty. Returns the cells.
proc balance_boundary_clock {partition buffer limit hold_margin {count {}}} {
  set pin [get_pins $partition/clk]
  set name [string map {/ _} [get_full_name $pin]]
  set start [boundary_slack $partition $hold_margin]
  set best $start
  set cells {}
  while {[llength $cells] < ($count eq "" ? $limit : $count)} {
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pin \
      -buffer_name clock_delay_$name -net_name clock_delay_net_$name]
    set slack [boundary_slack $partition $hold_margin]
    if {$count eq "" && $slack <= $best} {
      remove_buffers $inst
      break
    }
    set best $slack
    lappend cells $inst
  }
  puts [format "clock balance: %s behind %d delay cells, boundary slack %.1f ps, was %.1f ps" \
    $partition [llength $cells] $best $start]
  return $cells
}

# The cells that repair put between a port buffer and its partition pin go beside that
# buffer, into the fence of the buffer's own column. Placed anywhere else first, the
# legalizer carried them up to 120 um along the column.
proc join_port_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach side {west east} {
    set group [$block findGroup port_columns_$side]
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
  }
  puts "port columns: $joined repair cells joined beside their port buffers"
}
