# Worst setup slack by cycle class, on one stage of a level

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]

set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
set spef $build/$stage.spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_flow_constraints $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# The top's stages from the tree on estimate wires from the extraction rules
if {$level eq "rdc_top" && [scan $stage %d] >= 4} {
  routing_settings
  set_extraction_rules_file $::kit_dir/rcx_patterns.rules
}
if {![file exists $spef]} {
  if {[scan $stage %d] >= 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Classes
# Each is a name and the startpoints and endpoints that define it, by instance name of
# the flat netlist. The tile's ports stand for the top's side of a boundary cycle.
set tile_classes {
  phase_mu_input      {phase_mu*}                      {u_farrow.*}
  farrow_products     {u_farrow.*}                     {u_farrow.*}
  farrow_to_fir       {u_farrow.*}                     {u_fir.*}
  fir_stages          {u_fir.*}                        {u_fir.*}
  fir_to_detector     {u_fir.*}                        {u_detector.* u_correlator.*}
  detector_outputs    {u_detector.*}                   {ted_error* ged_error*}
  lms_gradient        {u_lms_gradient.*}               {u_lms_gradient.* lms_*}
  exchange_outputs    {*}                              {xch_*_out*}
  other               {*}                              {*}
}
set top_classes {
  error_return        {u_tile_*}                       {u_reader_r*.u_timing_loop.proportional_term* u_reader_r*.u_timing_loop.integral_term* u_reader_r*.u_timing_loop.terms_sum* u_reader_r*.u_timing_loop.*shift_held*}
  phase_accumulate    {u_reader_r*.u_timing_loop.*}    {u_reader_r*.u_timing_loop.phase_acc_loop* u_reader_r*.u_timing_loop.phase_acc_fanout* u_reader_r*.u_timing_loop.freq*}
  phase_fanout        {u_reader_r*.u_timing_loop.*}    {u_tile_*}
  clk_to_axi_clk      {u_reader_r*.read_value*}        {u_axi_slave.*}
  read_stage          {u_reader_r*}                    {u_reader_r*.read_value*}
  gain_loop           {u_tile_*}                       {u_reader_r*.u_gain_loop.*}
  coefficient_write   {u_request_register.*}           {u_reader_r*.u_lms_update.*}
  lms_update          {u_reader_r*.u_lms_update.* u_tile_*} {u_reader_r*.u_lms_update.*}
  tile_inputs         {*}                              {u_tile_*}
  other               {*}                              {*}
}
set classes [expr {$level eq "rdc_tile" ? $tile_classes : $top_classes}]

proc pins_of {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {$pattern eq "*"} {
      return {}
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      lappend pins {*}$ports
      continue
    }
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell ref_name] eq "rdc_tile"} {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      } else {
        lappend pins $cell
      }
    }
  }
  return $pins
}

proc pins_to {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {$pattern eq "*"} {
      return {}
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      lappend pins {*}$ports
      continue
    }
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell ref_name] eq "rdc_tile"} {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
      } else {
        lappend pins $cell
      }
    }
  }
  return $pins
}

set out [open $::env(REPORT) w]
puts $out "$level $stage, grade $::grade, worst setup slack by cycle class (ps)"
puts $out [format "%-20s %9s  %s" class slack "startpoint -> endpoint"]
foreach {name from to} $classes {
  set args {}
  set from_pins [pins_of $from]
  set to_pins [pins_to $to]
  if {[llength $from_pins]} {
    lappend args -from $from_pins
  }
  if {[llength $to_pins]} {
    lappend args -to $to_pins
  }
  if {[llength $from] && ![llength $from_pins] && $from ne "*"} {
    puts $out [format "%-20s %9s  %s" $name - "no startpoint matches $from"]
    continue
  }
  if {[llength $to] && ![llength $to_pins] && $to ne "*"} {
    puts $out [format "%-20s %9s  %s" $name - "no endpoint matches $to"]
    continue
  }
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out [format "%-20s %9s  %s" $name - "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-20s %9.1f  %s -> %s" $name $slack $start $end]
}
close $out
puts "wrote $::env(REPORT)"
