# Top global route and repair on its wires

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
keep_clock_window
set_propagated_clock [all_clocks]
routing_settings

# Global route
# The router writes its congestion report only when it finds congestion, so an old
# report would otherwise stand for this run.
file delete $reports/5_1_grt_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt

# Repair on global routes
# Timing only. The global routes bring no slew or capacitance miss, and repair_design
# here would buffer some 8,000 nets into and over the tiles for no limit, enough to crowd
# the west spine past what detailed routing closes.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Fillers
# Decap and filler cells go in ahead of detailed routing, so that the router sees their
# metal and no spacing breaks behind it.
filler_placement $::kit_fillers
global_connect
check_placement -verbose
file delete $reports/5_1_grt_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt

# Results
estimate_parasitics -global_routing
report_stage 5_1_grt $reports
write_db $build/5_1_grt.odb
