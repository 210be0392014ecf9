# Tile abstract for the top: LEF, and Liberty at the one corner loaded

source [file join [file dirname [info script]] setup.tcl]

read_db $build/$::env(VIEWS_FROM).odb
read_flow_constraints $::env(SDC)
estimate_parasitics -placement

set views $build/views
set corner [lindex $corners 0]
file mkdir $views
write_timing_model -library_name rdc_tile_$corner -cell_name rdc_tile $views/rdc_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rdc_tile.lef
}
