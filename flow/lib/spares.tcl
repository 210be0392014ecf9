# Spare cell groups for metal-only changes

# One group: two of the design's own scan flops, the gates of a control term or a mux, an
# adder bit and an XOR for a datapath stage, and inverters and buffers for polarity and drive
set ::spare_kinds {
  sdfh SDFHx1 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  ao22 AO22x1 1
  xor2 XOR2x2 1
  xnor2 XNOR2x2 1
  fa FAx1 1
  inv INVx1 2
  buf2 BUFx2 1
  buf4 BUFx4 1
}
set ::spare_flavour L
set ::spare_row_width 3.3

# Group centres on a grid over a box, one in each cell of at most pitch by pitch (um)
proc spare_grid {x1 y1 x2 y2 pitch} {
  set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($y2 - $y1) / $pitch - 1e-6)))}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
        [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]]
    }
  }
  return $centres
}

# One group centred on x y (um), its cells in short rows so that it takes little of any one
# row. Inputs go to the group's own tie cell and outputs stay open. Gates and the tie are
# dont_touch, so repair never sizes, moves off or removes them. The flops stay free, because
# a dont_touch flop stops the tree builder, and nothing else touches a flop that drives
# nothing. Their clock, scan enable and scan input are tied low with the rest: a used
# spare flop is joined to the clock net of its own domain in the change itself, and the
# spares stay out of the scan chains, so using one leaves every chain as it was.
proc spare_group {name x y region} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$::spare_flavour] ${name}_tie]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$::spare_flavour] ${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  $low setDoNotTouch 1

  set row_y [expr {0.27 * round($y / 0.27)}]
  set left [expr {$x - $::spare_row_width / 2}]
  set at $left
  foreach inst $cells {
    set width [expr {double([[$inst getMaster] getWidth]) / $unit}]
    if {$at + $width > $left + $::spare_row_width && $at > $left} {
      set at $left
      $low setDoNotTouch 1

  set row_y [expr {$row_y + 0.27}]
    }
    $inst setLocation [expr {round($at / 0.054) * round(0.054 * $unit)}] [expr {round($row_y * $unit)}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    if {$region ne ""} {
      [$block findRegion $region] addInst $inst
    }
    set at [expr {$at + $width}]
  }
  return [llength $cells]
}
