# Flat timing of the routed top with the tiles' own routed netlists

source $::env(FLOW_LIB)/kit.tcl

set corners {SS FF}
read_kit $corners
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rdc_top

set tiles {}
foreach reader {0 1 2 3} {
  foreach phase {0 1 2} {
    lappend tiles u_tile_r${reader}_p$phase
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $::env(TILE_SPEF)
  }
}

# The SDC comes after the parasitics, so the port delays count from the mean arrival of
# the top's registers over extracted clock nets.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Paths that cross the boundary, in both directions, then all paths
set mode $::env(FLAT_MODE)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set tile_pins [get_pins -of_objects [get_cells $tiles] -filter "direction != internal"]
report_checks -path_delay max -through $tile_pins -group_path_count 20 -format full_clock_expanded \
  > $reports/flat_${mode}_boundary_setup.rpt
report_checks -path_delay min -through $tile_pins -group_path_count 20 -format full_clock_expanded \
  > $reports/flat_${mode}_boundary_hold.rpt
report_checks -path_delay max -group_path_count 20 > $reports/flat_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/flat_${mode}_hold.rpt
report_tns

# Verdict
# The verdict is on the paths that cross the boundary, at least 5 ps in setup and hold, each
# judged with the slow and the fast corner loaded, so each counts its worst corner. Paths
# inside one level are each level's own sign-off's. Here the port budgets count from the
# mean arrival of every register, the tiles' flops included, which came some 30 ps before
# the top's own mean in P48 and P58, so the top's port paths read that much worse than in
# the top's sign-off, and the whole design's worst slack is printed but not judged.
proc worst_through {pins side} {
  set path [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack] 0]
  if {$path eq ""} {
    error "flat: no path through the tile pins"
  }
  get_property $path slack
}
set margin 5.0
set setup [worst_through $tile_pins max]
set hold [worst_through $tile_pins min]
puts [format "flat %s setup %.2f ps, hold %.2f ps across the boundary" $mode $setup $hold]
puts [format "flat %s setup %.2f ps, hold %.2f ps on every path, not judged" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$setup < $margin || $hold < $margin} {
  puts "FAIL  flat timing of mode $mode across the boundary, below $margin ps"
  exit 1
}
puts "PASS  flat timing of mode $mode across the boundary, at least $margin ps"
