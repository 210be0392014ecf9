# SLVT cells with slack back to LVT, on a routed database

# Margins (ps)
# After the swaps every setup endpoint keeps VT_SETUP_MARGIN and every hold endpoint
# VT_HOLD_MARGIN, or what it had before the stage where that was less.
set ::vt_setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? double($::env(VT_SETUP_MARGIN)) : 12.0}]
set ::vt_hold_margin [expr {[info exists ::env(VT_HOLD_MARGIN)] ? double($::env(VT_HOLD_MARGIN)) : 5.0}]

# Batches
# Cells are swapped a batch at a time, most slack first, and timed incrementally after each
# batch. A cell whose swap costs a path its margin goes back to SLVT. Cells taken back in
# the first round are tried once more in a second, since a batch often takes back more
# than its failing paths needed.
set ::vt_batch_cells 100
set ::vt_rounds 2

# An LVT cell at SS is about a fifth slower than its SLVT twin, so returning a cell to SLVT
# is taken to win back a fifth of its delay on the failing path. A path that still fails
# loses more of its swaps in the next pass.
set ::vt_delay_share 0.2

# A loss of slack below this (ps) is taken as rounding
set ::vt_tolerance 0.01

# Pins and footprint of a master on the routing and cut layers. The implant shapes are
# left out, since they are the one thing that the two flavours must differ in.
proc vt_outline {master} {
  set outline [list [$master getWidth] [$master getHeight] [$master getType] \
    [[$master getSite] getName] [$master getSymmetryX] [$master getSymmetryY] \
    [$master getSymmetryR90] [$master getOrigin]]
  foreach mterm [lsort -command vt_compare_names [$master getMTerms]] {
    set pins {}
    foreach mpin [$mterm getMPins] {
      lappend pins [lsort [lmap box [$mpin getGeometry] { vt_box $box }]]
    }
    lappend outline [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $pins]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend obstructions [vt_box $box]
    }
  }
  lappend outline [lsort $obstructions]
}

proc vt_box {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc vt_compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Twins
# Returns {twins differ}: the LVT master of each SLVT master whose twin has the same
# footprint and pins, and {master reason} for each one that is left as it is
proc vt_twins {} {
  set db [ord::get_db]
  set twins [dict create]
  set differ {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        lappend differ [list $name "no master $twin_name"]
      } elseif {[vt_outline $master] ne [vt_outline $twin]} {
        lappend differ [list $name "footprint or pins differ from $twin_name"]
      } else {
        dict set twins $name $twin
      }
    }
  }
  list $twins [lsort -index 0 $differ]
}

# Cells counted as the stage reports count them: no tiles, taps, fillers or decaps
proc vt_logic_cell {inst} {
  set master [$inst getMaster]
  expr {!([$master isPad] || [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]])}
}

proc vt_census {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[vt_logic_cell $inst]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  list $cells $slvt
}

# Timing pins of an instance, by name
proc vt_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# A clock tree cell drives the clock network: buffers, inverters and clock gates of a tree
proc vt_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
    if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      return 1
    }
  }
  return 0
}

# Worst setup slack through a cell's data pins in ps, over every scene loaded. A register's
# clock pin is left out, and so are pins that no path reaches.
proc vt_cell_slack {inst} {
  set worst 1e30
  foreach pin [vt_pins $inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints below a margin, as a dict of pin name and worst slack in ps
proc vt_low_ends {delay margin} {
  set low [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $low $name] || $slack < [dict get $low $name]} {
      dict set low $name $slack
    }
  }
  return $low
}

# Path ends that break the rule against the slack before the stage, as {end kind deficit}
proc vt_failures {setup_before hold_before} {
  set failures {}
  foreach {kind delay margin before} [list setup max $::vt_setup_margin $setup_before \
      hold min $::vt_hold_margin $hold_before] {
    set seen [dict create]
    foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set name [get_full_name [$end pin]]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set slack [sta::time_sta_ui [$end slack]]
      set floor $margin
      if {[dict exists $before $name]} {
        set floor [expr {min($margin, [dict get $before $name])}]
      }
      if {$slack < $floor - $::vt_tolerance} {
        lappend failures [list $end $kind [expr {$floor - $slack}]]
      }
    }
  }
  return $failures
}

# Cells that a failing path goes through, as {name delay} with the delay of each on the
# path in ps, and every cell of the path and of its clock paths by name
proc vt_path_cells {end} {
  set through {}
  set previous ""
  foreach point [$end points] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {[$pin is_driver] && $previous ne ""} {
      lappend through [list [get_full_name [$pin instance]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set endpoint [[$end pin] instance]
  if {$endpoint ne "NULL"} {
    lappend through [list [get_full_name $endpoint] 0.0]
  }

  set pins [[$end path] pins]
  set capture [$end target_clk_path]
  if {$capture ne "NULL"} {
    lappend pins {*}[$capture pins]
  }
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      lappend cells [get_full_name $inst]
    }
  }
  list $through [lsort -unique $cells]
}

# Cells that share a signal or clock net with any of the cells named
proc vt_neighbours {names} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        dict set found [[$other getInst] getName] 1
      }
    }
  }
  lsort [dict keys $found]
}

proc vt_swap {inst master} {
  $inst swapMaster $master
}

proc vt_worst {scene delay} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]
}

# Cells, flavour share, SS leakage and the worst slack of each kind at each corner
proc vt_figures {} {
  lassign [vt_census] cells slvt
  dict create cells $cells slvt $slvt slvt_pct [expr {100.0 * $slvt / max($cells, 1)}] \
    leakage_ss [lindex [vt_power SS] 0] setup_ss [vt_worst SS max] setup_ff [vt_worst FF max] \
    hold_ff [vt_worst FF min] hold_ss [vt_worst SS min] \
    tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc vt_slew_cap_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Swaps
# Candidates are the SLVT cells with a twin, outside the clock trees, not dont_touch, with
# their setup slack at least the margin. Returns a dict with the swapped cells (name and
# LVT master), the counts of the cells kept and the figures of each batch.
proc vt_recover {} {
  set block [ord::get_db_block]
  lassign [vt_twins] twins differ
  set kept [dict create clock 0 dont_touch 0 differ 0 slack 0 reverted 0]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || ![vt_logic_cell $inst]} {
      continue
    }
    if {![dict exists $twins $name]} {
      dict incr kept differ
    } elseif {[$inst isDoNotTouch]} {
      dict incr kept dont_touch
    } elseif {[vt_clock_cell $inst]} {
      dict incr kept clock
    } else {
      lappend candidates $inst
    }
  }
  set slvt_masters [dict create]
  foreach inst $candidates {
    dict set slvt_masters [$inst getName] [$inst getMaster]
  }

  # Endpoints below a margin before the stage
  set setup_before [vt_low_ends max $::vt_setup_margin]
  set hold_before [vt_low_ends min $::vt_hold_margin]
  set slew_cap_before [vt_slew_cap_violations]

  set swapped [dict create]
  set tried [dict create]
  set retry {}
  set round 1
  set batches {}
  set batch_index 0
  while {1} {
    if {![llength $candidates]} {
      if {$round >= $::vt_rounds || ![llength $retry]} {
        break
      }
      incr round
      set candidates $retry
      set retry {}
    }
    set start [clock milliseconds]

    # Next batch, most slack first
    set ranked {}
    foreach inst $candidates {
      if {![dict exists $twins [[$inst getMaster] getName]]} {
        continue
      }
      set slack [vt_cell_slack $inst]
      if {$slack >= $::vt_setup_margin} {
        lappend ranked [list $inst $slack [$inst getName]]
      }
    }
    set ranked [lsort -real -decreasing -index 1 [lsort -index 2 $ranked]]
    set batch [lmap entry [lrange $ranked 0 $::vt_batch_cells-1] { lindex $entry 0 }]
    set candidates [lmap entry [lrange $ranked $::vt_batch_cells end] { lindex $entry 0 }]
    if {![llength $batch]} {
      continue
    }
    incr batch_index

    set in_batch [dict create]
    foreach inst $batch {
      set name [$inst getName]
      vt_swap $inst [dict get $twins [[$inst getMaster] getName]]
      dict set in_batch $name $inst
    }

    # Failing paths give back the batch's cells on them
    # A setup path gives back its slowest cells of the batch first, until their estimated
    # gain covers its deficit. A hold path, or a setup path with none of the batch on it,
    # gives back the batch's cells that share a net with it, and failing that with those
    # cells, since a larger slew at a side input slows the path too. A failure still out
    # of reach takes back the whole batch.
    set reverted 0
    set passes 0
    while {[dict size $in_batch] && [llength [set failures [vt_failures $setup_before $hold_before]]]} {
      incr passes
      set back [dict create]
      foreach failure $failures {
        lassign $failure end kind deficit
        lassign [vt_path_cells $end] through cells
        set through [lsort -real -decreasing -index 1 [lsort -index 0 \
          [lmap entry $through { expr {[dict exists $in_batch [lindex $entry 0]] ? $entry : [continue]} }]]]
        if {$kind eq "setup" && [llength $through]} {
          set gained 0.0
          foreach entry $through {
            if {[dict exists $back [lindex $entry 0]]} {
              set gained [expr {$gained + $::vt_delay_share * [lindex $entry 1]}]
            }
          }
          foreach entry $through {
            if {$gained >= $deficit} {
              break
            }
            if {![dict exists $back [lindex $entry 0]]} {
              dict set back [lindex $entry 0] 1
              set gained [expr {$gained + $::vt_delay_share * [lindex $entry 1]}]
            }
          }
          continue
        }
        set near [lmap entry $through { lindex $entry 0 }]
        foreach step {1 2} {
          if {[llength $near]} {
            break
          }
          set cells [vt_neighbours $cells]
          set near [lmap name $cells { expr {[dict exists $in_batch $name] ? $name : [continue]} }]
        }
        foreach name $near {
          dict set back $name 1
        }
      }
      if {![dict size $back]} {
        set back $in_batch
      }
      foreach name [lsort [dict keys $back]] {
        set inst [dict get $in_batch $name]
        vt_swap $inst [dict get $slvt_masters $name]
        lappend retry $inst
        dict unset in_batch $name
        incr reverted
      }
    }

    # A batch that adds a slew or capacitance violation goes back whole
    if {[dict size $in_batch] && [vt_slew_cap_violations] > $slew_cap_before} {
      foreach name [lsort [dict keys $in_batch]] {
        set inst [dict get $in_batch $name]
        vt_swap $inst [dict get $slvt_masters $name]
        lappend retry $inst
        incr reverted
      }
      set in_batch [dict create]
    }

    foreach name [dict keys $in_batch] {
      dict set swapped $name [[[dict get $in_batch $name] getMaster] getName]
    }
    foreach inst $batch {
      dict set tried [$inst getName] 1
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set figures [list $batch_index $round [llength $batch] [dict size $in_batch] $reverted $passes \
      [vt_worst SS max] [vt_worst FF min] $seconds]
    lappend batches $figures
    puts [format "vt batch %d, round %d: %d cells tried, %d swapped, %d reverted in %d passes,\
      setup %.1f ps, hold %.1f ps, %.1f s" {*}$figures]
  }

  foreach name [dict keys $slvt_masters] {
    if {![dict exists $swapped $name]} {
      dict incr kept [expr {[dict exists $tried $name] ? "reverted" : "slack"}]
    }
  }

  # Final check against the rule
  set failures [vt_failures $setup_before $hold_before]
  if {[llength $failures]} {
    lassign [lindex $failures 0] end kind deficit
    error [format "vt: %d endpoints break the margins after the swaps, %s at %s by %.2f ps" \
      [llength $failures] $kind [get_full_name [$end pin]] $deficit]
  }
  if {[vt_slew_cap_violations] > $slew_cap_before} {
    error "vt: the swaps added slew or capacitance violations"
  }

  dict create swapped $swapped kept $kept differ $differ batches $batches
}

# Swaps by name, on a database read again. Each cell must still be the SLVT master that
# was timed.
proc vt_apply {swapped} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name [lsort [dict keys $swapped]] {
    set inst [$block findInst $name]
    set master [dict get $swapped $name]
    if {$inst eq "NULL" || [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin] != 1
        || $twin ne $master} {
      error "vt: $name is not the SLVT twin of $master in the database read again"
    }
    vt_swap $inst [$db findMaster $master]
  }
}

# Leakage and total power in mW at a scene, vectorless
proc vt_power {scene} {
  set power [sta::design_power [sta::find_scene $scene]]
  list [expr {1e3 * [lindex $power 2]}] [expr {1e3 * [lindex $power 3]}]
}

# Power at TT
# The typical corner is a session of its own, because a scene can't be added once the
# Liberty files of the others are read. It reads the database again, times it before and
# after the swaps, and leaves the swapped database loaded.
proc vt_typical_power {database spef sdc swapped extra_liberty} {
  ord::clear
  define_corners TT
  foreach file [kit_liberty_files TT] {
    read_liberty $file
  }
  foreach file $extra_liberty {
    read_liberty $file
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_flow_constraints $sdc
  set_propagated_clock [all_clocks]
  set before [vt_power TT]
  vt_apply $swapped
  list $before [vt_power TT]
}

# Report
# The figures before and after come from the stage's own session, typical holds the TT
# power before and after, and stamps the clock at the start, after the extraction, after
# the swaps and at the end (ms).
proc vt_report {file title result before after typical stamps} {
  foreach figures {before after} pair $typical {
    dict set $figures leakage_tt [lindex $pair 0]
    dict set $figures total_tt [lindex $pair 1]
  }
  set out [open $file w]
  puts $out "Vt recovery of $title"
  puts $out [format "Margins: setup %.1f ps, hold %.1f ps, on extracted wires at SS and FF" \
    $::vt_setup_margin $::vt_hold_margin]
  puts $out ""
  puts $out [format "%-32s %16s %16s" "" before after]
  foreach {label key format} {
    "cells" cells %d
    "SLVT cells" slvt %d
    "SLVT share (%)" slvt_pct %.1f
    "leakage at TT (mW)" leakage_tt %.5f
    "total power at TT (mW)" total_tt %.3f
    "leakage at SS (mW)" leakage_ss %.5f
    "setup WNS at SS (ps)" setup_ss %.1f
    "setup TNS (ps)" tns %.1f
    "hold WNS at FF (ps)" hold_ff %.1f
    "setup WNS at FF (ps)" setup_ff %.1f
    "hold WNS at SS (ps)" hold_ss %.1f
  } {
    puts $out [format "%-32s %16s %16s" $label [format $format [dict get $before $key]] \
      [format $format [dict get $after $key]]]
  }
  puts $out ""
  puts $out "Total power is vectorless (the timer's default activity), so it serves only to compare"
  puts $out "the two columns. Leakage does not depend on activity."
  puts $out ""

  set kept [dict get $result kept]
  puts $out "Cells swapped to LVT: [dict size [dict get $result swapped]]"
  puts $out "SLVT cells kept: [dict get $kept clock] in clock trees, [dict get $kept dont_touch] dont_touch,\
    [dict get $kept differ] without a matching twin, [dict get $kept slack] below the setup margin,\
    [dict get $kept reverted] swapped and taken back"
  set differ [dict get $result differ]
  if {[llength $differ]} {
    puts $out "Twins left out, since their footprint or pins differ:"
    foreach entry $differ {
      puts $out "  [lindex $entry 0]: [lindex $entry 1]"
    }
  } else {
    puts $out "Every SLVT master of the kit has an LVT twin with the same footprint and pins."
  }
  puts $out ""

  puts $out [format "%6s %6s %8s %8s %9s %7s %10s %10s %8s" batch round tried swapped reverted passes \
    "setup ps" "hold ps" seconds]
  foreach batch [dict get $result batches] {
    puts $out [format "%6d %6d %8d %8d %9d %7d %10.1f %10.1f %8.1f" {*}$batch]
  }
  puts $out ""
  lassign $stamps start extracted swapped done
  foreach {step from to} [list extraction $start $extracted swaps $extracted $swapped \
      "power at TT" $swapped $done total $start $done] {
    puts $out [format "%-24s %8.1f s" $step [expr {($to - $from) / 1000.0}]]
  }
  close $out
}
