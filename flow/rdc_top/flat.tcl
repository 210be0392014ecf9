# Flat timing across the tile-top boundary: the top's placed netlist with every tile's
# own placed netlist in place of its abstract, each with its estimated parasitics

source $::env(FLOW_LIB)/kit.tcl

set corner SS
set flat $::env(BUILD_DIR)/flat
read_kit $corner
read_verilog $flat/rdc_tile.v
read_verilog $flat/rdc_top.v
link_design -hier rdc_top
read_sdc $::env(SDC)

read_spef $flat/rdc_top_$corner.spef
set tiles {}
foreach reader {0 1 2 3} {
  foreach phase {0 1 2} {
    lappend tiles u_tile_r${reader}_p$phase
    read_spef -path u_tile_r${reader}_p$phase $flat/rdc_tile_$corner.spef
  }
}
set tiles [get_cells $tiles]

# Paths that cross the boundary, in both directions, then all paths
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set tile_pins [get_pins -of_objects $tiles -filter "direction != internal"]
report_checks -path_delay max -through $tile_pins -group_path_count 20 -format full_clock_expanded \
  > $reports/flat_boundary_setup.rpt
report_checks -path_delay min -through $tile_pins -group_path_count 20 -format full_clock_expanded \
  > $reports/flat_boundary_hold.rpt
report_checks -path_delay max -group_path_count 20 > $reports/flat_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
