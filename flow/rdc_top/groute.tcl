# Top global route and repair on its wires

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
keep_clock_window
set_propagated_clock [all_clocks]
routing_settings

# Estimates from the extraction rules, as in the clock stage, so that repair sees the tree
# as it was balanced. On the per-length values the global routes put the register gate's
# registers 38 ps after the tree's mean and some tiles 31 ps before it, where the routed
# wires have 13 and 7 ps, and hold repair had put in 3,422 buffers by the end of this
# stage, against 1,579 on the rules.
set_extraction_rules_file $::kit_dir/rcx_patterns.rules

# Global route
# The router writes its congestion report only when it finds congestion, so an old
# report would otherwise stand for this run.
file delete $reports/5_1_grt_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Reader branches on the global routes
# The clock stage balances the branches on wires estimated from placement, and a reader
# gate's branch can come out well later on the global routes, which the detailed routes
# then follow. In P66 reader r3's branch lay 15 ps after the clk tree's mean on the global
# routes and more once routed, where the update's paths from its pipeline into the
# settings port and the master copies missed by 10.7 ps and its port registers lay up to
# 21 ps late. A branch later than the mean by more than half of its last delay buffer
# loses that buffer here, ahead of repair. An early branch keeps its delay, because it
# costs only hold, which repair mends.
set corner SS
set block [ord::get_db_block]
set reference [mean_arrival [clock_sinks [[$block findBTerm clk] getNet]] $corner]
global_route -start_incremental
foreach gate [lsort [lmap inst [$block getInsts] {
  expr {[string match u_reader_r?.u_clock_gate.* [$inst getName]]
        && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]] {
  regexp {u_reader_(r\d)} [$gate getName] -> reader
  set late [expr {[mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]] $corner] - $reference}]
  set buffer [[[[$block findITerm clk_tap_gate_${reader}_buf/A] getNet] getFirstOutput] getInst]
  set action "kept"
  if {[string match *_delay* [$buffer getName]]} {
    set name [$buffer getName]
    set delay [expr {[arrival $name/Y $corner] - [arrival $name/A $corner]}]
    if {$late > $delay / 2} {
      # The tree's cells are kept from repair, so each load is freed for the move.
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $buffer} {
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $input
          $load setDoNotTouch $kept
        }
      }
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set action [format "%s (%.1f ps) taken out" $name $delay]
    }
  }
  puts [format "reader branches: %s %+.1f ps after the mean at %s, delay %s" $reader $late $corner $action]
}
global_route -end_incremental

# Repair on global routes
# Timing only. The global routes bring no slew or capacitance miss, and repair_design
# here would buffer some 8,000 nets into and over the tiles for no limit, enough to crowd
# the west spine past what detailed routing closes.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Fillers
# Decap and filler cells go in ahead of detailed routing, so that the router sees their
# metal and no spacing breaks behind it.
filler_placement $::kit_fillers
global_connect
check_placement -verbose
file delete $reports/5_1_grt_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt

# Results
estimate_parasitics -global_routing
report_stage 5_1_grt $reports
write_db $build/5_1_grt.odb
