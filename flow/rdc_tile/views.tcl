# Tile abstract for the top: LEF, and Liberty at the one corner loaded

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(VIEWS_FROM)
read_db $build/$stage.odb

# Wires and clocks of the stage
# A routed stage brings its SPEF, read ahead of the SDC so that the port delays count from
# the mean arrival over extracted clock nets. From the tree on, clocks are propagated, and
# the arcs then hold the tile's own insertion delay.
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
}
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
read_flow_constraints $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {![file exists $spef]} {
  estimate_parasitics -placement
}

set views $build/views
set corner [lindex $corners 0]
file mkdir $views
write_timing_model -library_name rdc_tile_$corner -cell_name rdc_tile $views/rdc_tile_$corner.lib

# LEF with a slot in the obstruction at every pin, so the top's router reaches the pins
# from outside the tile
if {$corner eq "SS"} {
  source $::env(FLOW_LIB)/pin_keepout.tcl
  write_abstract_lef -bloat_occupied_layers $views/rdc_tile.full.lef
  pin_access_cut_lef $views/rdc_tile.full.lef $views/rdc_tile.lef
  file delete $views/rdc_tile.full.lef
}
