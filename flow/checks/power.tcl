# Standard-cell and SRAM power of one level, once for the activity of each of its instances

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

read_kit_libs $::env(CORNER)
read_db $::env(DB)

# A placed level has no clock tree, so its estimate keeps the clocks ideal: the bare
# clock nets would reach the registers with edges slower than any tree gives.
if {!$::env(ESTIMATE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)
if {!$::env(ESTIMATE)} {
  set_propagated_clock [all_clocks]
}

# -activity counts per period of the fastest clock, which must be the one simulated
set period [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]

set registers 0
foreach cell [all_registers -cells -edge_triggered] {
  if {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
    incr registers
  }
}
set inputs 0
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::find_pin [get_full_name $port]]]} {
    incr inputs
  }
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $kit_srams} {
    lappend srams [sta::find_instance [$inst getName]]
  }
}

# Each line of an activity file names a register output, a pin of a cell that the RTL
# instantiates, or a port. Input pins, clock ports and names that are no pin or port here
# are left to propagation and the clocks.
proc apply_activity {file period} {
  set in [open $file]
  set header [gets $in]
  if {![regexp {period ([0-9.]+) ns} $header - simulated]} {
    error "$file: no simulated period in its first line"
  }
  if {abs($simulated * 1000.0 - $period) > 0.01 * $period} {
    error "$file was simulated at $simulated ns, the constraints give [expr {$period / 1000.0}] ns"
  }
  set counts [dict create register 0 pin 0 port 0]
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] kind name activity duty
    if {$kind eq "port"} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1 || [get_property $port direction] ne "input"
          || [sta::is_clock_src [sta::find_pin $name]]} {
        continue
      }
      set_power_activity -input_ports $port -activity $activity -duty $duty
    } elseif {$kind in {register pin}} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set_power_activity -pins $pin -activity $activity -duty $duty
    } else {
      error "$file: unreadable line: $line"
    }
    dict incr counts $kind
  }
  close $in
  return $counts
}

set scene [lindex [sta::scenes] 0]
set result [open $::env(RESULT) w]
close [open $::env(REPORT) w]
foreach entry $::env(ACTIVITY) {
  lassign [split $entry =] instance file
  set counts [apply_activity $file $period]

  # total, sequential, combinational, clock, macro and pad, four figures each
  set groups [sta::design_power $scene]
  set total [lindex $groups 3]
  set macros [lindex $groups 19]
  set pads [lindex $groups 23]
  set sram 0.0
  foreach cell $srams {
    set sram [expr {$sram + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  set line [format "%s %s %s standard_mw %.4f sram_mw %.4f registers %d %d inputs %d %d pins %d" \
    $::env(RUN) $::env(LEVEL) $instance [expr {1000.0 * ($total - $macros - $pads)}] [expr {1000.0 * $sram}] \
    [dict get $counts register] $registers [dict get $counts port] $inputs [dict get $counts pin]]
  puts $line
  puts $result $line
  set report [open $::env(REPORT) a]
  puts $report "$instance, $::env(RUN) run"
  close $report
  report_power -scene $scene >> $::env(REPORT)
}
close $result
