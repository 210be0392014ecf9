# Window for the skew between the clk and axi_clk pins, at the one corner loaded

source $::env(FLOW_LIB)/kit.tcl

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_kit $corner
read_lef -library $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $build/6_final.odb
read_spef $build/6_final.spef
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

set reports $build/reports
file mkdir $reports
set out [open $reports/alignment_$corner.txt w]
puts $out "corner $corner"
puts $out [format "axi_clk to clk setup %.2f ps, hold %.2f ps" $axi_setup $axi_hold]
puts $out [format "clk to axi_clk setup %.2f ps, hold %.2f ps" $core_setup $core_hold]
puts $out [format "axi_clk may arrive from %.2f to %.2f ps after clk" $early $late]
puts $out [format "insertion delay clk %.1f ps, axi_clk %.1f ps" $clk_insertion $axi_insertion]
close $out
puts [format "alignment %s: axi_clk may arrive from %.2f to %.2f ps after clk" $corner $early $late]
if {$early > $late} {
  puts "FAIL  alignment at $corner: the window is empty"
  exit 1
}
