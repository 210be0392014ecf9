# Pin access: slots in the hand-off LEF's obstructions and keep-outs in the floorplan

# Slot spacing
# An SoC router takes a block's obstruction as wide metal, and on M4 to M7 the kit's
# spacing table then asks 72 nm of every wire beside it, where two narrow wires need only
# 24 or 32 nm. A slot is therefore 72 nm wider than its pin on both sides and beyond its
# inner end, so a minimum-width wire of the SoC can run in on the pin's track. M1 to M3
# and M8 to M9 have one spacing for every width.
set pin_access_spacing [dict create M1 0.018 M2 0.018 M3 0.018 M4 0.072 M5 0.072 \
  M6 0.072 M7 0.072 M8 0.040 M9 0.040]

# The keep-out ring is wider than the 24 nm of a minimum wire, so the router gives it the
# wide-metal spacing too, and no wire of another net fits between a pin and its ring.
set pin_keepout_width 0.048

proc pin_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The notch is the placement blockage at the die's south-east corner, where there is one
proc pin_access_notch {block} {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

# Slots of every signal pin shape, in database units: {pin layer side x0 y0 x1 y1}. Each
# pin is reached from the nearest edge of the outline, the notch's inner edges included,
# and its slot runs out to that edge.
proc pin_access_slots {block} {
  set die [$block getDieArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set notch [pin_access_notch $block]
  set slots {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [pin_dbu [dict get $::pin_access_spacing $layer]]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set reach [dict create west [list [expr {$x0 - $die_x0}] $die_x0] \
          east [list [expr {$die_x1 - $x1}] $die_x1] \
          south [list [expr {$y0 - $die_y0}] $die_y0] \
          north [list [expr {$die_y1 - $y1}] $die_y1]]
        if {$notch ne ""} {
          lassign $notch notch_x0 - - notch_y1
          if {$y1 <= $notch_y1 && $x1 <= $notch_x0} {
            dict set reach east [list [expr {$notch_x0 - $x1}] $notch_x0]
          }
          if {$x0 >= $notch_x0 && $y0 >= $notch_y1} {
            dict set reach south [list [expr {$y0 - $notch_y1}] $notch_y1]
          }
        }
        set side ""
        dict for {direction entry} $reach {
          if {$side eq "" || [lindex $entry 0] < $distance} {
            set side $direction
            lassign $entry distance edge
          }
        }
        switch $side {
          west { set slot [list $edge [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] }
          east { set slot [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] $edge [expr {$y1 + $spacing}]] }
          south { set slot [list [expr {$x0 - $spacing}] $edge [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] }
          north { set slot [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] $edge] }
        }
        lappend slots [list [$bterm getName] $layer $side {*}$slot]
      }
    }
  }
  return $slots
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A box less another, as up to four boxes
proc box_minus {box cut} {
  if {![boxes_overlap $box $cut]} {
    return [list $box]
  }
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $y0 $cx0 $y1]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $y0 $x1 $y1]
  }
  set middle_x0 [expr {max($x0, $cx0)}]
  set middle_x1 [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} {
    lappend pieces [list $middle_x0 $y0 $middle_x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $middle_x0 $cy1 $middle_x1 $y1]
  }
  return $pieces
}

# Floorplan keep-out
# Routing blockages on each pin's layer close the three inner sides of its slot. The
# router keeps every wire a wide-metal spacing from them, and that spacing is the slot's,
# so no wire of another net enters a slot, while the pin's own net reaches its pin by a
# via on the pin. Call it once the pins are placed.
proc pin_keepout {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set width [pin_dbu $::pin_keepout_width]
  set slots [pin_access_slots $block]
  set count 0
  foreach slot $slots {
    lassign $slot name layer side x0 y0 x1 y1
    switch $side {
      south {
        set ring [list [list [expr {$x0 - $width}] $y0 $x0 [expr {$y1 + $width}]] \
          [list $x1 $y0 [expr {$x1 + $width}] [expr {$y1 + $width}]] [list $x0 $y1 $x1 [expr {$y1 + $width}]]]
      }
      north {
        set ring [list [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 $y1] \
          [list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] $y1] [list $x0 [expr {$y0 - $width}] $x1 $y0]]
      }
      west {
        set ring [list [list $x0 [expr {$y0 - $width}] [expr {$x1 + $width}] $y0] \
          [list $x0 $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]] [list $x1 $y0 [expr {$x1 + $width}] $y1]]
      }
      east {
        set ring [list [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x1 $y0] \
          [list [expr {$x0 - $width}] $y1 $x1 [expr {$y1 + $width}]] [list [expr {$x0 - $width}] $y0 $x0 $y1]]
      }
    }
    foreach box $ring {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {max($bx0, [$die xMin])}] [expr {max($by0, [$die yMin])}] \
        [expr {min($bx1, [$die xMax])}] [expr {min($by1, [$die yMax])}]]
      foreach other $slots {
        if {[lindex $other 1] eq $layer && [boxes_overlap $box [lrange $other 3 6]]} {
          error "pin keep-out: the ring of $name on $layer cuts into the slot of [lindex $other 0]"
        }
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
      incr count
    }
  }
  puts "pin keep-out: [llength $slots] pin slots closed by $count routing blockages"
}

# LEF slots
# Cuts every slot out of the obstruction of its layer in a LEF that the abstract writer
# made for this block.
proc lef_micron {value} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  regsub {\.?0+$} [format %.4f [expr {double($value) / $unit}]] {} text
  return $text
}

# A layer's rectangles less the slots on that layer
proc write_layer_obstructions {out layer boxes indent cuts} {
  if {[dict exists $cuts $layer]} {
    foreach cut [dict get $cuts $layer] {
      set kept {}
      foreach box $boxes {
        lappend kept {*}[box_minus $box $cut]
      }
      set boxes $kept
    }
  }
  foreach box $boxes {
    puts $out "${indent}RECT [join [lmap value $box {lef_micron $value}]] ;"
  }
}

proc pin_access_cut_lef {source target} {
  set cuts [dict create]
  foreach slot [pin_access_slots [ord::get_db_block]] {
    dict lappend cuts [lindex $slot 1] [lrange $slot 3 6]
  }
  set file [open $source]
  set lines [split [read -nonewline $file] \n]
  close $file

  # Rectangles of a layer are held until the layer ends
  set out [open $target w]
  set in_obstructions 0
  set layer ""
  set boxes {}
  set indent "     "
  set slotted {}
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {!$in_obstructions} {
      puts $out $line
      set in_obstructions [expr {$word eq "OBS"}]
      continue
    }
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {pin_dbu $value}]
      continue
    }
    write_layer_obstructions $out $layer $boxes $indent $cuts
    if {[dict exists $cuts $layer] && [llength $boxes]} {
      lappend slotted $layer
    }
    set boxes {}
    if {$word eq "END"} {
      set in_obstructions 0
      set layer ""
    } elseif {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $word ne ""} {
      close $out
      error "pin slots: line not understood in the obstructions of $source: $line"
    }
    puts $out $line
  }
  close $out

  # Every pin layer must have had an obstruction to cut
  set layers [lsort [dict keys $cuts]]
  if {[lsort -unique $slotted] ne $layers} {
    error "pin slots: $source has obstructions on [lsort -unique $slotted] of the pin layers $layers"
  }
  puts "pin slots: [llength [concat {*}[dict values $cuts]]] slots cut on $layers"
}
