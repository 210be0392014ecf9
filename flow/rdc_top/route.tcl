# Top detailed route

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
routing_settings

# Guides
# The database keeps no guides, so the global route is made again on the same settings.
global_route -congestion_report_file $reports/5_route_congestion.rpt

# Detailed route
# M1 carries only the cells' pins, and M8 and M9 only the supply mesh.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/5_route_drc.rpt -verbose 1

# Antennas
check_antennas -report_file $reports/5_route_antenna.rpt

# Results
write_db $build/5_route.odb
write_def $build/5_route.def
