# Tile final: database, DEF and netlist, extraction and the final timing

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_3_vt.odb

# Final layout
# Written ahead of the extraction, which drops the patches that the router added.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $::kit_fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# Extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Timing on extracted wires
# The SDC is read after the SPEF, so the port delays count from the mean arrival over
# extracted clock nets.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Results
report_clock_tree 6_final $reports clk
report_stage 6_final $reports
