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
