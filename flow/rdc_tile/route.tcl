# Tile routing: global route, repair on its wires, fillers, detailed route

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# Global route
# Without adjustments the tile's routes use 15 to 25% of every layer and nothing
# overflows, but the router then counts on M2 tracks that the rails and the cells' pin
# access take. M2 and M3 give up the most, the strapped upper layers little.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.15

# The router writes its congestion report only when it finds congestion, so an old
# report would otherwise stand for this run.
file delete $reports/5_route_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
set setup_margin [by_grade {1470 5 1600 5}]
set hold_margin [by_grade {1470 8 1600 8}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Fillers
# The decap and filler cells go in ahead of detailed routing, so that the router sees
# their metal and no spacing breaks behind it.
filler_placement $::kit_fillers
global_connect
check_placement -verbose
file delete $reports/5_route_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt $reports

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/5_route_drc.rpt

# Antennas
check_antennas -report_file $reports/5_route_antenna.rpt

# Results
write_db $build/5_route.odb
write_def $build/5_route.def
