# Tile clock tree: gate placement, tree, timing repair on propagated clocks

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_flow_constraints $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Clock gates
# The datapath gate clocks most of the flops, and the register gates clock groups that load
# seldom: the coefficients, the other settings and the gradient's holding register. Each
# gate is moved to the centroid of the registers it drives, so its tree spreads from the
# middle of its group and the trunk from the clk pin on the south edge runs straight to
# it. The enable flops stay on the free-running branch.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[$block findInst u_clock_gate.u_icg] eq "NULL"} {
  error "clock: no datapath clock gate u_clock_gate.u_icg"
}
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [scan_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $gate setPlacementStatus PLACED
  puts [format "clock gate: %s drives %d sinks, placed at %.2f %.2f um" [$gate getName] $sinks \
    [expr {[[$gate getBBox] xMin] / 1000.0}] [expr {[[$gate getBBox] yMin] / 1000.0}]]
}
detailed_placement

# Tree
# LVT buffers only, so the tree adds nothing to the SLVT share. Skew is bounded at 20 ps,
# well inside the 30 ps by which a port register may stand off the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 20
set_propagated_clock [all_clocks]

# Constraints on the built tree
# The port delays count from the registers' mean clock arrival, which exists only now, so
# the SDC is read again before any repair.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree 4_cts_tree $reports clk

# Timing repair at both corners
# Hold gets 8 ps in hand, because the tile's hold reads a few ps worse in flat timing at
# the top than alone. With 10 ps, the hold buffers on the phase_mu inputs left those
# paths 0.6 ps short of setup.
set setup_margin [by_grade {1470 10 1600 10}]
set hold_margin [by_grade {1470 8 1600 8}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_clock_tree 4_cts $reports clk
report_stage 4_cts $reports
write_db $build/4_cts.odb
write_def $build/4_cts.def
