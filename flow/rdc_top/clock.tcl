# Top clock trees, port budgets against the built tree, and repair with propagated clocks

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_flow_constraints $::env(SDC)
set block [ord::get_db_block]

# Regions end with placement
# The tree builder puts its buffers only where no region lies, which would leave the
# spine without clock buffers. The placed cells keep their places, and later
# legalization moves them locally.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Trees
# The tiles' clock pins carry the tile's own insertion delay in its Liberty view (its
# clock tree path), so the tree reaches them that much before the top's flops and both
# levels' flops see the same edge. Skew is held to 30 ps, the port registers' limit
# (5% of 680 ps is 34 ps), or the builder would spend it on data paths.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30
detailed_placement

# Port budgets
# at_mean_arrival now gives each budget a reference pin at the mean arrival of the tree.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)

# Repair with the tree
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_stage 4_cts $reports
report_clock_skew > $reports/4_cts.skew.rpt
write_db $build/4_cts.odb
write_def $build/4_cts.def
