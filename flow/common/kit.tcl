# ASAP7 views, read in place from the platform folder

set kit_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                     : "$::env(FLOW_HOME)/platforms/asap7"}]
set kit_vts {R L SL}
set kit_srams {fakeram_256x128 fakeram_256x64 fakeram7_256x256}

proc read_kit_lefs {} {
  global kit_dir kit_vts kit_srams
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $kit_srams {
    read_lef $kit_dir/lef/$sram.lef
  }
}

# corner is SS, TT or FF
proc read_kit_libs {corner} {
  global kit_dir kit_vts kit_srams
  foreach vt $kit_vts {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }

  # the SRAMs have a typical view only
  foreach sram $kit_srams {
    read_liberty $kit_dir/lib/NLDM/$sram.lib
  }
}

# parasitic estimates before extraction
proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The platform's clock value (51 ohm/um) overstates a tree built on M5.
  set_wire_rc -clock -layer M5
}

# The writer times internal paths with every output port at the top of its load table
# (the driver's limit, 368.64 fF on a bank record bit) and caps the result at the clock
# period. Record bits that also feed SRAM write data from the port's own net then leave
# the clock period itself as the minimum_period. We replace it with the timer's own
# figure for the register and SRAM paths at the constrained loads.
# FLOORS, a dict of clock names and periods in ps, raises a clock's figure to at least
# that, for a level whose partitions need a longer period than its own paths.
proc restate_min_period {liberty_file {floors {}}} {
  set channel [open $liberty_file]
  set liberty [read $channel]
  close $channel
  if {![string match {*time_unit : "1ps";*} $liberty]} {
    error "views: $liberty_file is not in ps"
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    with_output_to_variable report {report_clock_min_period -clocks $clock}
    if {![regexp "(?:^|\n)$name period_min = (\[0-9.\]+) " $report -> period] || $period <= 0} {
      error "views: no minimum period of $name in: $report"
    }
    if {[dict exists $floors $name]} {
      set period [expr {max($period, [dict get $floors $name])}]
    }

    set pin [get_full_name [get_property $clock sources]]
    set arc [string map [list PIN $pin] {(related_pin : "PIN";\s+timing_type : minimum_period;\s+rise_constraint\(scalar\) \{\s+values\(")([^"]*)("\);\s+\}\s+fall_constraint\(scalar\) \{\s+values\(")[^"]*(")}]
    if {![regexp $arc $liberty -> - written]} {
      error "views: no minimum_period arc on $pin in $liberty_file"
    }
    if {[regsub -all $arc $liberty "\\1$period\\3$period\\4" liberty] != 1} {
      error "views: more than one minimum_period arc on $pin in $liberty_file"
    }
    puts "views: $pin minimum_period $period, written as $written"
  }
  set channel [open $liberty_file w]
  puts -nonewline $channel $liberty
  close $channel
}
