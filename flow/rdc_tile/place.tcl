# Tile placement: global placement, scan chains, port buffers, repair and legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
read_flow_constraints $::env(SDC)

# Routing layers
# The tile keeps to M1 to M6. Cell pins take M1, so signals route from M2, and the clock
# from M4 for its lower resistance.
set_routing_layers -signal M2-M6 -clock M4-M6

# Global placement
set density 0.70
global_placement -timing_driven -density $density

# Scan chains
# Four chains on clk, stitched by location once the flops have found their places.
set chains {}
foreach port [get_ports scan_in*] {
  set in_port [get_full_name $port]
  lappend chains [list clk $in_port [string map {scan_in scan_out} $in_port]]
}
puts "scan chains: [scan_stitch [lsort -index 1 $chains]]"

# Spare cells
# Groups on a grid of at most 20 um over the core, placed once the chains are stitched, so
# the spares stay out of them.
source $::env(FLOW_LIB)/spares.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_cells 0
set spare_groups 0
foreach centre [spare_grid [expr {double([$core xMin]) / $unit}] [expr {double([$core yMin]) / $unit}] \
    [expr {double([$core xMax]) / $unit}] [expr {double([$core yMax]) / $unit}] 20.0] {
  lassign $centre x y
  incr spare_cells [spare_group spare_$spare_groups $x $y ""]
  incr spare_groups
}
puts "spare cells: $spare_groups groups, $spare_cells cells"

# Port buffers and electrical repair
# scan_en reaches every flop, so repair_design builds its buffer tree here.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L
repair_design

# Timing repair with ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_stage 3_place $reports
write_db $build/3_place.odb
write_def $build/3_place.def
