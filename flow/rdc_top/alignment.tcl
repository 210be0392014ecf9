# Window for the skew between the clk and axi_clk pins, at the one corner loaded

source $::env(FLOW_LIB)/kit.tcl

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_kit $corner
read_lef -library $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $build/6_final.odb

# The flow's own extraction, or sign-off's for the same corner when SPEF_DIR names it
set spef $build/6_final.spef
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set spef $::env(SPEF_DIR)/$corner.spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack of the paths from one clock to the other
proc crossing_slack {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind]
  if {[llength $paths] == 0} {
    error "alignment: no $kind path from $from to $to"
  }
  return [get_property [lindex $paths 0] slack]
}

# With axi_clk arriving d ps after clk at the pins, paths from axi_clk lose d of setup
# and gain d of hold, and paths into axi_clk the other way round.
set axi_setup [crossing_slack axi_clk clk max]
set axi_hold [crossing_slack axi_clk clk min]
set core_setup [crossing_slack clk axi_clk max]
set core_hold [crossing_slack clk axi_clk min]
set early [expr {-min($axi_hold, $core_setup)}]
set late [expr {min($axi_setup, $core_hold)}]

# Insertion delay, the mean clock arrival at the top's registers
set clk_insertion [mean_clock_arrival clk]
set axi_insertion [mean_clock_arrival axi_clk]

set report $build/reports/alignment_$corner.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out "corner $corner"
puts $out [format "axi_clk to clk setup %.2f ps, hold %.2f ps" $axi_setup $axi_hold]
puts $out [format "clk to axi_clk setup %.2f ps, hold %.2f ps" $core_setup $core_hold]
puts $out [format "axi_clk may arrive from %.2f to %.2f ps after clk" $early $late]
puts $out [format "insertion delay clk %.1f ps, axi_clk %.1f ps" $clk_insertion $axi_insertion]
close $out
puts [format "alignment %s: axi_clk may arrive from %.2f to %.2f ps after clk (%s)" $corner $early $late $spef]

# The SoC is promised 20 ps on either side of zero at every corner
set required 20
if {$early > -$required || $late < $required} {
  puts [format "FAIL  alignment at %s: the window %.2f to %.2f ps does not hold -%d to +%d ps" \
    $corner $early $late $required $required]
  exit 1
}
