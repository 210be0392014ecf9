# Gates with one net on two inputs, and their merge into the kit gate of the merged function

# Synthesis often maps a small function onto a larger AND-OR or OR-AND gate with two pins
# of one group on the same net (AO32 with A2 = A3 is AO22). We swap each such gate for the
# gate with that group shortened, because the router's timer and sign-off's timer disagree
# by several picoseconds on inputs that switch together. A plain AND, OR, NAND or NOR gate
# counts as one group. A gate with one net in two groups has no plain kit twin and stays.
set ::merge_families {AO OA AOI OAI AND OR NAND NOR}

# Input pins by group: {size pins} for each group, largest first
proc gate_groups {family pins} {
  set groups [dict create]
  foreach pin [lsort -dictionary $pins] {
    set key [expr {$family in {AND OR NAND NOR} ? "" : [string index $pin 0]}]
    dict lappend groups $key $pin
  }
  set sized {}
  foreach pins [dict values $groups] {
    lappend sized [list [llength $pins] $pins]
  }
  lsort -integer -decreasing -index 0 $sized
}

# Input pins that share a net with another input of the same instance, as {net {pin ...}}
proc shared_input_pins {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend pins [$iterm getNet] [[$iterm getMTerm] getName]
    }
  }
  dict filter $pins script {net names} { expr {[llength $names] > 1} }
}

# Standard cells of the block with one net on two or more inputs
proc shared_input_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && [dict size [shared_input_pins $inst]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The merged gate for an instance, as {master {pin net ...}}, or nothing
proc merged_gate {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+)[0-9]+x([0-9p]+)_ASAP7_75t_([A-Z]+)$} $name -> family drive flavour]
      || $family ni $::merge_families} {
    return {}
  }

  set pin_nets [dict create]
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        return {}
      }
      dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }

  # Each group keeps its distinct nets
  set merged {}
  set seen {}
  foreach group [gate_groups $family [dict keys $pin_nets]] {
    set nets {}
    foreach pin [lindex $group 1] {
      set net [dict get $pin_nets $pin]
      if {$net in $nets} {
        continue
      }
      if {$net in $seen} {
        return {}
      }
      lappend nets $net
      lappend seen $net
    }
    lappend merged [list [llength $nets] $nets]
  }
  set merged [lsort -integer -decreasing -index 0 $merged]

  # Same drive where the kit has it, else the smallest whole drive
  set sizes [join [lmap group $merged { lindex $group 0 }] ""]
  set master NULL
  foreach strength [list $drive 1 2 3 4 5 6] {
    set master [[ord::get_db] findMaster ${family}${sizes}x${strength}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} {
      break
    }
  }
  if {$master eq "NULL"} {
    return {}
  }

  set inputs {}
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  set connections [list $output $output_net]
  foreach group [gate_groups $family $inputs] merged_group $merged {
    if {[lindex $group 0] != [lindex $merged_group 0]} {
      return {}
    }
    foreach pin [lindex $group 1] net [lindex $merged_group 1] {
      lappend connections $pin $net
    }
  }
  list $master $connections
}

# Swaps every gate that has a merged twin, and prints what was swapped and what stays. With
# grow 0, a gate whose merged twin is larger stays as it is (the kit has several merged
# functions only at a larger drive).
proc merge_shared_inputs {{grow 1}} {
  set block [ord::get_db_block]
  set replaced [dict create]
  set left [dict create]
  foreach inst [shared_input_gates] {
    set old_master [[$inst getMaster] getName]
    set gate [merged_gate $inst]
    if {$gate eq ""} {
      dict incr left $old_master
      continue
    }
    lassign $gate master connections
    if {!$grow && [$master getWidth] > [[$inst getMaster] getWidth]} {
      dict incr left $old_master
      continue
    }

    # Swap in place
    set name [$inst getName]
    set keep [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master ${name}_merged]
    }
    $inst setDoNotTouch $keep
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    dict incr replaced "$old_master [$master getName]"
  }

  # Summary
  set total_replaced [tcl::mathop::+ 0 {*}[dict values $replaced]]
  set total_left [tcl::mathop::+ 0 {*}[dict values $left]]
  puts "merged gates: $total_replaced replaced, $total_left left with one net on two inputs"
  foreach {swap count} [lsort -stride 2 -index 1 -integer -decreasing $replaced] {
    puts [format "  %6d  %s -> %s" $count {*}$swap]
  }
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $left] {
    puts [format "  %6d  %s left" $count $master]
  }
  list $total_replaced $total_left
}
