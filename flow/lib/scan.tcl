# Scan flops and chains, by odb queries

# The scan flop of the same size and flavour, or "" where a master has none
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> size flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
}

# Every plain flop becomes its scan twin with SE on the enable port. SDFH has only QN, like
# DFFHQN, so the function is unchanged and each chain inverts at every stage.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach term {CLK D QN} {
      set net [[$inst findITerm $term] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }
  return $count
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net on an output pin, made if the pin has none
proc scan_output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$term]
    $iterm connect $net
  }
  return $net
}

# The clock that reaches a flop's clock pin, "" where none does
proc scan_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {![llength $clocks]} {
    return ""
  }
  get_name [lindex $clocks 0]
}

# The tree that clocks a flop before the clock trees are built: the clock gate that drives
# its clock pin, else the first of the named groups that it belongs to, else its clock's
# free-running tree. Each entry of groups is {pattern tree}.
proc scan_tree {inst clock groups} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach group $groups {
    if {[string match [lindex $group 0] [$inst getName]]} {
      return [lindex $group 1]
    }
  }
  return $clock
}

# Lock-up latch
# A latch that is open while the clock is low stands where a chain passes from one tree to
# the next, clocked like the last flop before it, whose name it takes. It passes that
# flop's new value only after the falling edge, so the flops of the next tree see it half a
# period after their own rising edge, and the hold check across the two trees gets half a
# period. Its input is not timed through it in the same phase, so nothing borrows time.
proc scan_lockup {flop net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set latch [odb::dbInst_create $block $master [$flop getName]_lockup]
  lassign [scan_center $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block [$flop getName]_lockup_Q]
  [$latch findITerm Q] connect $output
  return $output
}

# One chain through runs of flops, each run a list of {x y inst} on one tree, sorted by x.
# Each run snakes up and down an even number of vertical strips of about 300 flops, so it
# starts and ends near the same edge, and a lock-up latch stands between each run and the
# next. The scan output port leaves the tie cell that held it low, which is then removed.
# Returns {flops latches}.
proc scan_chain {runs in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops 0
  set latches 0
  foreach run $runs {
    set strips [expr {2 * max(1, round([llength $run] / 600.0))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * [llength $run] / $strips}]
      set last [expr {($strip + 1) * [llength $run] / $strips - 1}]
      set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $direction -index 1 [lrange $run $first $last]]
    }
    if {$flops > 0} {
      set net [scan_lockup $inst $net]
      incr latches
    }
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst QN]
      incr flops
    }
  }

  set port [$block findBTerm $out_port]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL"} {
    scan_remove_dead $tied
  }
  return [list $flops $latches]
}

# Synthesis ties each scan output low, through a buffer of its own. Once the port has left
# that net, the net, its buffer and the tie cell behind it drive nothing and are removed.
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength $drivers] != 1} {
    return
  }
  set driver [lindex $drivers 0]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      scan_remove_dead $input
    }
  }
}

# Chains by location, after a first global placement. Each entry of chains is
# {clock scan_in_port scan_out_port}, and groups names flops that form a tree of their own
# (see scan_tree). The flops of a clock are shared evenly among its chains, tree by tree in
# the order of their mean x, and each tree's flops in vertical strips from west to east. A
# chain thus crosses from one tree to the next at most a few times, and never mixes
# clocks. Returns {out_port flops latches ...}.
proc scan_stitch {chains {groups {}}} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_center $inst] x y
      set clock [scan_clock $inst]
      dict lappend flops $clock [list $x $y $inst [scan_tree $inst $clock $groups]]
    }
  }
  foreach clock [dict keys $flops] {
    if {[lsearch -index 0 $chains $clock] < 0} {
      error "scan: [llength [dict get $flops $clock]] flops on clock '$clock' have no chain"
    }
  }

  set lengths {}
  foreach clock [lsort -unique [lmap chain $chains { lindex $chain 0 }]] {
    set ports [lsearch -all -inline -index 0 $chains $clock]
    set count [llength $ports]

    # Trees in the order of their mean x, each sorted by x
    set trees [dict create]
    foreach entry [dict get $flops $clock] {
      dict lappend trees [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {tree members} $trees {
      set sum 0
      foreach entry $members {
        incr sum [lindex $entry 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set apart [lmap group $groups { lindex $group 1 }]
    set order {}
    set later {}
    foreach entry [lsort -real -index 0 $keyed] {
      set tree [lindex $entry 1 0 3]
      if {![llength $order] && $tree in $apart} {
        lappend later $entry
      } else {
        lappend order $entry
        lappend order {*}$later
        set later {}
      }
    }
    lappend order {*}$later
    set sorted {}
    foreach entry $order {
      lappend sorted {*}[lsort -integer -index 0 [lindex $entry 1]]
    }

    # A group's tree is clocked apart from the others, and the flops at either end of a
    # chain are port registers in the functional mode, which sign-off holds near the
    # tree's mean. So no chain starts or ends in a group: the first tree is none of
    # them, and each boundary moves on until the flops on both sides of it are not.
    set total [llength $sorted]
    set bounds {0}
    for {set chain 1} {$chain < $count} {incr chain} {
      set bound [expr {max($chain * $total / $count, [lindex $bounds end] + 1)}]
      while {$bound < $total - 1 && ([lindex $sorted $bound 3] in $apart
                                     || [lindex $sorted [expr {$bound - 1}] 3] in $apart)} {
        incr bound
      }
      lappend bounds $bound
    }
    lappend bounds $total
    if {[lindex $sorted end 3] in $apart} {
      error "scan: the last flop on clock '$clock' is in a group that is clocked apart"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $ports $chain] -> in_port out_port
      set first [lindex $bounds $chain]
      set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
      set runs {}
      set run {}
      set tree ""
      foreach entry [lrange $sorted $first $last] {
        if {[lindex $entry 3] ne $tree && [llength $run]} {
          lappend runs $run
          set run {}
        }
        set tree [lindex $entry 3]
        lappend run $entry
      }
      lappend runs $run
      lappend lengths $out_port {*}[scan_chain $runs $in_port $out_port]
    }
  }
  global_connect
  return $lengths
}
