# ASAP7 views, read where the flow installs them

set ::kit_dir $::env(FLOW_HOME)/platforms/asap7
set ::kit_flavours {L SL}

proc kit_lef_files {} {
  set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $::kit_flavours {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

# LVT comes first, so it sets the units and gives the base flavour.
proc kit_liberty_files {corner} {
  set files {}
  foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# Layout sessions: LEF once, then Liberty for each corner named
proc read_kit {corners} {
  set tech 1
  foreach file [kit_lef_files] {
    if {$tech} {
      read_lef -tech $file
      set tech 0
    } else {
      read_lef -library $file
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [kit_liberty_files $corner] { read_liberty -corner $corner $file }
    }
  } else {
    foreach file [kit_liberty_files [lindex $corners 0]] { read_liberty $file }
  }
}

# Cells kept out of synthesis
# Flops and latches without a rising-edge scan twin, the scan flops themselves (swapped in
# after the floorplan), clock gates other than the instantiated ICGx1, and the fractional
# sizes, which the kit's reference flow also keeps out to ease congestion.
set ::kit_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Layout may size the rising-edge scan flops
set ::kit_dont_use_layout [lmap cell $::kit_dont_use { expr {$cell eq "SDF*" ? "SDFL*" : $cell} }]

# Decap and filler cells, widest first, in both flavours, since a gap takes the flavour of
# its neighbours
set ::kit_fillers {}
foreach flavour $::kit_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend ::kit_fillers ${cell}_ASAP7_75t_$flavour
  }
}
