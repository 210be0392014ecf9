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

# One chain through the flops listed as {x y inst}, climbing the west half of their strip
# and coming back down the east half, so that it starts and ends near the south edge. The
# scan output port leaves the tie cell that held it low, which is then removed.
proc scan_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set half [expr {[llength $flops] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $half end]]]

  set net [[$block findBTerm $in_port] getNet]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst QN]
  }

  set port [$block findBTerm $out_port]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL"} {
    scan_remove_dead $tied
  }
  return [llength $order]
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
# {clock scan_in_port scan_out_port}. The flops of a clock are shared evenly among its
# chains, in vertical strips from west to east, so no chain mixes clocks.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_center $inst] x y
      dict lappend flops [scan_clock $inst] [list $x $y $inst]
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
    set sorted [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $ports $chain] -> in_port out_port
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      lappend lengths $out_port [scan_chain [lrange $sorted $first $last] $in_port $out_port]
    }
  }
  return $lengths
}
