# Engine top level: views with the partitions' abstracts, netlist or stage database, constraints

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design ofi_engine
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set bank_lef $::env(BANK_VIEWS)/ofi_bank.lef
set frontend_lef $::env(FRONTEND_VIEWS)/ofi_frontend.lef

read_kit_libs $corner
read_liberty $::env(BANK_VIEWS)/ofi_bank_$corner.lib
read_liberty $::env(FRONTEND_VIEWS)/ofi_frontend_$corner.lib

# The floorplan swaps in the scan flops, which would leave exceptions on the old instances,
# so constraints come in with the stage databases, from the power grid on.
if {[info exists stage_db]} {
  read_db $stage_db
  read_sdc $::env(SDC)
} else {
  read_kit_lefs
  read_lef $bank_lef
  read_lef $frontend_lef
  read_verilog $::env(NETLIST)
  link_design $design
}

set_kit_rc

# The top routes up to M7, across the partitions north to south only; M8 and M9 carry power.
proc set_layer_ranges {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists stage_db]} {
  set_layer_ranges
}

# M7 supply straps: pairs of a VSS and a VDD strap, each 0.544 um wide and 0.096 um apart.
# Over the band and the channels a pair stands every 10.8 um from 2.16 um. Over a partition
# a pair stands every 5.4 um, laid out from the partition's own outline so that one pair lies
# over its middle, because the sign-off's IR solver draws a partition's whole current where
# its supply pins meet, at their middles. The power grid draws the pairs, and the south pins,
# also on M7, keep off them.
set m7_strap_width 0.544
set m7_strap_spacing 0.096
set m7_strap_pitch 10.8
set m7_strap_offset 2.16
set m7_partition_pitch 5.4

# Centre of the first strap of the pairs over a partition WIDTH um wide, from its west edge
proc m7_partition_offset {width} {
  global m7_strap_width m7_strap_spacing m7_partition_pitch
  set first [expr {($width - $m7_strap_width - $m7_strap_spacing) / 2}]
  return [expr {fmod($first, $m7_partition_pitch)}]
}

# West and east edges of every M7 supply pair, in um, once the partitions are placed
proc m7_strap_pairs {} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset m7_partition_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}]]
    }
  }

  set firsts {}
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  for {set x $m7_strap_offset} {$x < $die_width} {set x [expr {$x + $m7_strap_pitch}]} {
    set over 0
    foreach span $partitions {
      lassign $span west east
      if {$x > $west && $x < $east} {
        set over 1
      }
    }
    if {!$over} {
      lappend firsts $x
    }
  }
  foreach span $partitions {
    lassign $span west east
    set x [expr {$west + [m7_partition_offset [expr {$east - $west}]]}]
    for {} {$x < $east} {set x [expr {$x + $m7_partition_pitch}]} {
      lappend firsts $x
    }
  }

  set pairs {}
  foreach x [lsort -real $firsts] {
    lappend pairs [list [expr {$x - $m7_strap_width / 2}] \
      [expr {$x + 1.5 * $m7_strap_width + $m7_strap_spacing}]]
  }
  return $pairs
}

# cells the repairs may not insert
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
