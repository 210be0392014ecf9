# Top ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_route.odb
set block [ord::get_db_block]
routing_settings
define_process_corner -ext_model_index 0 typical
set ::clock_tree_built 1

# Extracted wires
# One SPEF serves both corners, as in the final stage. It is read for each corner, so
# that hold at FF is judged on the same wires as setup at SS.
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_flow_constraints $::env(SDC)
  shift_enable_hold
  tile_chain_ends
  keep_clock_window
  set_propagated_clock [all_clocks]
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# One round
# Setup is repaired by sizing, with 15 ps in hand for the wires that the round's own
# routing changes and for sign-off's extraction (below), then hold by buffers and sizing. The cells that stay as they were are
# locked while the new and resized ones are legalized (repair sizes no locked cell, so
# they are locked only then). The nets of new, resized or moved cells lose their wires,
# and the incremental global route gives them new guides.
proc eco_round {round {delays {}}} {
  set setup_margin 15
  set hold_margin 5
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  foreach name $delays {
    set net [take_out_delay $name]
    dict set touched [$net getName] $net
  }
  if {[info exists ::env(ECO_SETTINGS)]} {
    source $::env(ECO_SETTINGS)
  }
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![$inst isFixed]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  filler_placement $::kit_fillers
  global_connect
  check_placement -verbose

  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set changed [expr {![dict exists $before $name]}]
    incr added $changed
    if {!$changed} {
      lassign [dict get $before $name] master location
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: $added new cells, [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::reports/5_2_eco_drc.rpt -verbose 1
}

# Port registers against the tree's mean
# Sign-off holds each register at a port within 34 ps of the clock tree's mean arrival,
# the reference of the port budgets. The tree stage balances the branches on wires
# estimated from the extraction rules, and this stage reports how far each reader gate's
# port registers lie from the mean on the extracted wires, takes a delay out of a late
# branch (below), and warns of any left beyond port_skew_bound. The bound is 10 ps inside the limit, less the 7 to 8 ps by which
# sign-off's extraction read reader r2's latest port register later than the flow's in
# run P30.
set port_skew_bound 16.0

# For each reader's gate: its port registers' latest and earliest arrival after the
# mean of the clk tree, in ps, as {corner {latest earliest}}
proc gate_port_skew {} {
  set block [ord::get_db_block]
  set tree [clock_sinks [[$block findBTerm clk] getNet]]
  set registers [port_registers]
  set skew [dict create]
  foreach corner $::corners {
    set sum 0.0
    foreach pin $tree {
      set sum [expr {$sum + [arrival $pin $corner]}]
    }
    set mean [expr {$sum / [llength $tree]}]
    foreach gate [lsort [lmap inst [$block getInsts] {
      expr {[string match u_reader_r?.u_clock_gate.* [$inst getName]]
            && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]] {
      set arrivals {}
      foreach pin [clock_sinks [[$gate findITerm GCLK] getNet]] {
        if {[dict exists $registers [file dirname $pin]]} {
          lappend arrivals [expr {[arrival $pin $corner] - $mean}]
        }
      }
      if {![llength $arrivals]} {
        error "eco: [$gate getName] clocks no port register"
      }
      dict set skew [$gate getName] $corner [list [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$arrivals]]
    }
  }
  return $skew
}

proc report_port_skew {skew heading} {
  dict for {gate corners} $skew {
    set text {}
    dict for {corner range} $corners {
      lappend text [format "%s %+.1f to %+.1f ps" $corner [lindex $range 1] [lindex $range 0]]
    }
    puts "eco: $heading, [regsub {\.u_clock_gate.*} $gate {}] port registers [join $text {, }]"
  }
}

proc warn_port_skew {skew} {
  dict for {gate corners} $skew {
    dict for {corner range} $corners {
      lassign $range latest earliest
      if {max($latest, -$earliest) > $::port_skew_bound} {
        puts [format "eco: warning, %s port registers reach %+.1f to %+.1f ps at %s, beyond %.0f ps" \
          [regsub {\.u_clock_gate.*} $gate {}] $earliest $latest $corner $::port_skew_bound]
      }
    }
  }
}

# Reader branches on the extracted wires
# The global-route stage takes the last delay buffer out of a reader branch that lies late
# on the global routes, but a branch can come out later once routed. In P69 reader r2's
# branch lay 7.2 ps after the mean on the global routes and kept its buffer; routed, its
# port registers lay 14.1 to 21.7 ps after the mean at SS, and sign-off read the latest
# 28.2 ps after it (run S14), beyond the release bound of 24 ps. A branch whose port
# registers lie beyond port_skew_bound at a corner loses its last delay buffer here, if
# they then lie within the bound at every corner; the first round then repairs the paths
# into and out of the branch, and routes its clock net again.
proc late_delays {skew} {
  set block [ord::get_db_block]
  set delays {}
  dict for {gate corners} $skew {
    regexp {u_reader_(r\d)} $gate -> reader
    set beyond 0
    dict for {corner range} $corners {
      lassign $range latest earliest
      if {max($latest, -$earliest) > $::port_skew_bound} {
        set beyond 1
      }
    }
    set buffer [[[[$block findITerm clk_tap_gate_${reader}_buf/A] getNet] getFirstOutput] getInst]
    set name [$buffer getName]
    if {!$beyond || ![string match *_delay* $name]} {
      continue
    }
    set within 1
    set text {}
    dict for {corner range} $corners {
      lassign $range latest earliest
      set delay [expr {[arrival $name/Y $corner] - [arrival $name/A $corner]}]
      set latest [expr {$latest - $delay}]
      set earliest [expr {$earliest - $delay}]
      lappend text [format "%s %+.1f to %+.1f ps" $corner $earliest $latest]
      if {max($latest, -$earliest) > $::port_skew_bound} {
        set within 0
      }
    }
    if {$within} {
      lappend delays $name
      puts "eco: $reader branch loses $name, its port registers then [join $text {, }]"
    } else {
      puts "eco: $reader branch keeps $name, without which its port registers would lie [join $text {, }]"
    }
  }
  return $delays
}

# Takes a delay buffer out of a branch and returns the net that drives its loads now.
# The tree's cells are kept from repair, so each load is freed for the move.
proc take_out_delay {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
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
  return $input
}

# Rounds
# Three at most: each reroutes its nets from the start of the router's passes, which
# costs a few minutes however small the change. Rounds run until 8 ps of setup and 5 ps of
# hold are in hand, not just 0, and setup is repaired with 15 ps in hand, because sign-off
# reads long paths across the die below the flow: 10 to 16 ps in the fast grade's P48 and
# P50 (eight stages of long wire from the request register to a reader's read stage) and
# 8.8 ps in the standard grade's P67 (the request register to reader r0's master copies).
# With 20 ps in hand the first round resized 1,178 cells and rerouted 8,638 nets.
set setup_aim 8.0
set hold_aim 5.0
set round 0
lassign [extract_and_time $build/5_route.spef] setup hold
puts [format "eco: routed database, setup %.1f ps, hold %.1f ps" $setup $hold]
set skew [gate_port_skew]
report_port_skew $skew "routed database"
set delays [late_delays $skew]
while {($setup < $setup_aim || $hold < $hold_aim || [llength $delays]) && $round < 3} {
  incr round
  eco_round $round $delays
  set delays {}
  lassign [extract_and_time $build/5_2_eco.spef] setup hold
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
}
set skew [gate_port_skew]
report_port_skew $skew "after the rounds"
warn_port_skew $skew

# Results
write_db $build/5_2_eco.odb
write_def $build/5_2_eco.def
