# Top global route and repair on its wires

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
keep_clock_window
set_propagated_clock [all_clocks]
routing_settings

# Estimates from the extraction rules, as in the clock stage, so that repair sees the tree
# as it was balanced. On the per-length values the global routes put the register gate's
# registers 38 ps after the tree's mean and some tiles 31 ps before it, where the routed
# wires have 13 and 7 ps, and hold repair had put in 3,422 buffers by the end of this
# stage, against 1,579 on the rules.
set_extraction_rules_file $::kit_dir/rcx_patterns.rules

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
