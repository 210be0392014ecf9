# Top Vt recovery: SLVT cells with slack go back to LVT on the ECO'd database

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/vt_recover.tcl

# Margins after the swaps, in ps
# Setup keeps 16 ps, so that paths across the die, which sign-off's extraction reads up to
# 16 ps below the flow's, stay on SLVT. With 12 ps the standard top of P67 kept +12.0 ps in
# the flow and +3.2 ps at sign-off, and with 16 ps (P69) +15.9 and +8.7 ps.
set ::vt_setup_margin 16
set ::vt_hold_margin 5

set start [clock milliseconds]
set input $build/5_2_eco.odb
read_db $input

# Extracted wires
# One SPEF serves both corners, as in the ECO and final stages, and the SDC follows it.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $build/5_3_vt.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_vt.spef
}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)

# Repair margins of the ECO stage
# The swaps keep the hold budget on scan_en, the margin of the tiles' chain ends and the
# window between the clock pins that the ECO's rounds closed to, so they undo none of its
# repair.
shift_enable_hold
tile_chain_ends
keep_clock_window
set_propagated_clock [all_clocks]
set before [vt_figures]
set extracted [clock milliseconds]

# Swaps
# The tiles are blocks, so only the top's own cells are candidates.
set result [vt_recover]
set after [vt_figures]
set swapped [clock milliseconds]

# Power at TT and the swapped database
# Extraction drops the router's patches, so the swaps are made again on the database as
# read, and that is written. The tiles' typical view carries no power, so the figures are
# those of the top's own cells.
set typical [vt_typical_power $input $build/5_3_vt.spef $::env(SDC) [dict get $result swapped] \
  [list $::env(TILE_LIB_TYPICAL)]]
write_db $build/5_3_vt.odb

# Report
vt_report $reports/5_3_vt.rpt "rdc_top on 5_2_eco.odb, the tiles' own power left out" $result \
  $before $after $typical [list $start $extracted $swapped [clock milliseconds]]
