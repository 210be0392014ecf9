# Top abstract for the SoC: LEF, and Liberty at the one corner loaded

source $::env(FLOW_LIB)/kit.tcl
source $::env(FLOW_LIB)/constraints.tcl

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_kit $corner
read_lef -library $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The SPEF comes ahead of the SDC, so the port delays count from the mean arrival over
# extracted clock nets, and the arcs hold the top's own insertion delay.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Timer settings of the tool in use, so that the views are timed as sign-off times them
if {[info exists ::env(VIEWS_SETTINGS)]} {
  source $::env(VIEWS_SETTINGS)
}

set views $build/views
file mkdir $views
write_timing_model -library_name rdc_top_$corner -cell_name rdc_top $views/rdc_top_$corner.lib

# LEF with the L outline
# The die is a rectangle with the notch closed by blockages, so the abstract covers the
# notch too. The kit's technology LEF has no overlap layer, so the L is given by the
# obstructions alone: each one that covers the die is cut into the two rectangles of the
# L. The notch and its clearance on that layer are left free for the analog front end.
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] notch.tcl]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "views: no blockage at the die's south-east corner to take the notch from"
  }
  set width [expr {[$die xMax] / double($unit)}]
  set height [expr {[$die yMax] / double($unit)}]
  set notch_x [expr {[$notch xMin] / double($unit)}]
  set notch_y [expr {[$notch yMax] / double($unit)}]

  write_abstract_lef -bloat_occupied_layers $views/rdc_top.full.lef
  set file [open $views/rdc_top.full.lef]
  set lines [split [read $file] \n]
  close $file
  set out [open $views/rdc_top.notch.lef w]
  set cut 0
  set layer ""
  foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x2 y2]
        && abs($x2 - $width) < 0.001 && abs($y2 - $height) < 0.001} {
      set clearance [notch_clearance_of $layer]
      set north [expr {$notch_y + $clearance}]
      puts $out [format "%sRECT 0 %g %g %g ;" $indent $north $width $height]
      puts $out [format "%sRECT 0 0 %g %g ;" $indent [expr {$notch_x - $clearance}] $north]
      incr cut
    } else {
      puts $out $line
    }
  }
  close $out
  file delete $views/rdc_top.full.lef
  puts [format "views: LEF obstructions on %d layers cut to the L, notch %.3f x %.3f um" \
    $cut [expr {$width - $notch_x}] $notch_y]

  # A slot at every pin, out to the die or notch edge
  source $::env(FLOW_LIB)/pin_keepout.tcl
  pin_access_cut_lef $views/rdc_top.notch.lef $views/rdc_top.lef
  file delete $views/rdc_top.notch.lef
}
