# ECO'd top: database from the spliced DEF, extraction and timing

source [file join [file dirname [info script]] setup.tcl]

read_def $build/7_3_routed.def
set block [ord::get_db_block]

# Final layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $::kit_fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# Extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Timing on extracted wires
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Paths through the change
# Every spare now in use: the worst setup and hold slack of the paths through its output at
# each corner, and its output slew, the worst of both corners, with the slew and load limits.
proc corner_slack {pin delay corner} {
  set worst {}
  foreach end [find_timing_paths -through $pin -path_delay $delay -scenes $corner \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "ECO-ERROR: no $delay path through [get_full_name $pin] at $corner"
    exit 1
  }
  return $worst
}
set spares {}
set in [open $reports/eco_spares.txt]
foreach line [split [string trim [read $in]] "\n"] {
  if {![string match opened* $line]} {
    lappend spares [lindex $line 2]
  }
}
close $in
set out [open $reports/eco_paths.rpt w]
foreach corner $corners {
  foreach spare $spares {
    set pin [get_pins $spare/Y]
    puts $out [format "%s %-34s setup %8.1f ps  hold %8.1f ps  slew (both corners) %6.1f ps" $corner $spare \
      [corner_slack $pin max $corner] [corner_slack $pin min $corner] [get_property $pin slew_max]]
  }
}
close $out
report_checks -through [get_pins [lmap spare $spares {expr {"$spare/Y"}}]] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -through [get_pins [lmap spare $spares {expr {"$spare/Y"}}]] -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

# Results
check_antennas -report_file $reports/6_final_antenna.rpt
report_clock_tree 6_final $reports clk
report_clock_tree 6_final_axi $reports axi_clk
report_stage 6_final $reports
