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
  keep_clock_window
  set_propagated_clock [all_clocks]
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# One round
# Setup is repaired by sizing, with 10 ps in hand for the wires that the round's own
# routing changes, then hold by buffers and sizing. The cells that stay as they were are
# locked while the new and resized ones are legalized (repair sizes no locked cell, so
# they are locked only then). The nets of new, resized or moved cells lose their wires,
# and the incremental global route gives them new guides.
proc eco_round {round} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin 10
  repair_timing -hold -hold_margin 5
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

  set touched [dict create]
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

# Rounds
# Three at most: each reroutes its nets from the start of the router's passes, which
# costs a few minutes however small the change. A round runs until 5 ps of setup and hold
# are in hand, not just 0, because sign-off's own extraction read the top's setup 1.5 ps
# below the flow's in run S1.
set aim 5.0
set round 0
lassign [extract_and_time $build/5_route.spef] setup hold
puts [format "eco: routed database, setup %.1f ps, hold %.1f ps" $setup $hold]
while {($setup < $aim || $hold < $aim) && $round < 3} {
  incr round
  eco_round $round
  lassign [extract_and_time $build/5_2_eco.spef] setup hold
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
}

# Results
write_db $build/5_2_eco.odb
write_def $build/5_2_eco.def
