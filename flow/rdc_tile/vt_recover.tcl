# Tile Vt recovery: SLVT cells with slack go back to LVT on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/vt_recover.tcl

# Margins after the swaps, in ps
set ::vt_setup_margin [by_grade {1470 12 1600 12}]
set ::vt_hold_margin [by_grade {1470 5 1600 5}]

set start [clock milliseconds]
set input $build/5_route.odb
read_db $input

# Extracted wires
# One SPEF serves both corners, as in the final stage. The SDC is read after it, so the
# port delays count from the mean arrival over extracted clock nets.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $build/5_3_vt.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_vt.spef
}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set before [vt_figures]
set extracted [clock milliseconds]

# Swaps
set result [vt_recover]
set after [vt_figures]
set swapped [clock milliseconds]

# Power at TT and the swapped database
# Extraction drops the router's patches, so the swaps are made again on the database as
# read, and that is written.
set typical [vt_typical_power $input $build/5_3_vt.spef $::env(SDC) [dict get $result swapped] {}]
write_db $build/5_3_vt.odb

# Report
vt_report $reports/5_3_vt.rpt "rdc_tile on 5_route.odb" $result $before $after $typical \
  [list $start $extracted $swapped [clock milliseconds]]
