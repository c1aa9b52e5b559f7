# Picture of a placed level, drawn by openroad from the DEF

source $::env(FLOW_DIR)/common/kit.tcl

proc env_list {name} {
  return [expr {[info exists ::env($name)] ? [split [string trim $::env($name)]] : {}}]
}

read_kit_lefs
foreach lef [env_list BLOCK_LEFS] {
  read_lef $lef
}
read_def $::env(DEF)

# Placed components of a partition's DEF, as {name master x y orientation} in DEF units,
# with the DEF's units per micron first.
proc read_components {def} {
  set channel [open $def]
  set units 0
  set inside 0
  set components {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside} {
      if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> \
          name master x y orientation]} {
        lappend components [list $name $master $x $y $orientation]
      } elseif {[regexp {^\s*- } $line]} {
        close $channel
        error "$def: unplaced or unread component: $line"
      }
    }
  }
  close $channel
  if {$units == 0 || [llength $components] == 0} {
    error "$def: no units or no placed components"
  }
  return [list $units $components]
}

# Copies the placed cells of each partition into every instance of it in the top, so that
# the picture shows them. PAIRS holds MASTER=DEF items. The partitions stand unrotated or
# mirrored about X (R0 or MX), as the floorplan puts them.
proc copy_partition_cells {pairs} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pair $pairs {
    lassign [split $pair =] partition_master def
    lassign [read_components $def] units components
    set scale [expr {double($dbu) / $units}]
    set copied 0
    foreach partition [$block getInsts] {
      set master [$partition getMaster]
      if {[$master getName] ne $partition_master} {
        continue
      }
      lassign [$partition getLocation] origin_x origin_y
      set orientation [$partition getOrient]
      if {$orientation ni {R0 MX}} {
        error "[$partition getName] stands in $orientation; the picture handles R0 and MX"
      }
      set height [$master getHeight]
      foreach component $components {
        lassign $component name cell x y cell_orientation
        set cell_master [$db findMaster $cell]
        if {$cell_master eq "NULL"} {
          error "$def: no LEF for $cell"
        }
        set y [expr {round($y * $scale)}]
        if {$orientation eq "MX"} {
          set y [expr {$height - $y - [$cell_master getHeight]}]
          set cell_orientation [string map {N FS FS N S FN FN S} $cell_orientation]
        }
        set inst [odb::dbInst_create $block $cell_master "[$partition getName]/$name"]
        $inst setOrient [string map {N R0 FS MX S R180 FN MY} $cell_orientation]
        $inst setLocation [expr {round($x * $scale) + $origin_x}] [expr {$y + $origin_y}]
        $inst setPlacementStatus PLACED
        incr copied
      }
    }
    if {$copied == 0} {
      error "no instance of $partition_master to draw $def in"
    }
    puts "picture: $copied cells of $partition_master copied from $def"
  }
}
copy_partition_cells [env_list PARTITION_DEFS]

# Cells, macros and partitions with their names, without wires or straps. A standard cell
# is drawn only at 0.16 um a pixel or finer, so the picture is drawn at that scale and
# reduced afterwards to at most 1000 pixels on its long side.
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution 0.16 $::env(IMAGE)
}

# The picture needs a drawing surface, which only the GUI's event loop gives.
gui::show draw_picture false
