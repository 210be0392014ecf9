# Top placement: global placement, scan chains, port buffers, repair and legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
read_flow_constraints $::env(SDC)
keep_clock_window
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Global placement
# The density is that of the top's own rows, which the tiles and the notch do not count.
# Nets are weighted by timing, but the placer keeps its own buffers out of the netlist,
# because they would belong to no region and be pushed out of the spine.
set density 0.55
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# Scan chains
# The top's clk flops form chains 16 to 19 and the AXI interface's flops chain 20, so no
# chain mixes the two clocks. Chains 0 to 15 already run through the tiles in the netlist.
# The request register and the readers' read stages get clock trees of their own in the
# clock stage, so their flops form runs of their own.
set chains {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend chains [list clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend chains [list axi_clk {scan_in[20]} {scan_out[20]}]
puts "scan chains: [scan_stitch $chains {{u_request_register.* request} {u_reader_r?.read_value* read}}]"

# Synthesis held the unused scan outputs low through buffers, which now drive nothing.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isSequential]} {
    continue
  }
  set loaded 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend outputs $net
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
  }
  if {[llength $outputs] && !$loaded} {
    puts "removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Tie cells
# One tie cell drove every tile's phase strap and the unused scan outputs, so each
# load gets its own beside it.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Spare cells
# Groups on a grid of at most 36 um in every region, placed once the chains are stitched
# and the dead cells removed, so the spares stay out of both.
source $::env(FLOW_LIB)/spares.tcl
set spare_cells 0
set spare_groups 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach centre [spare_grid [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
        [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}] 36.0] {
      lassign $centre x y
      incr spare_cells [spare_group spare_[$region getName]_$spare_groups $x $y [$region getName]]
      incr spare_groups
    }
  }
}
puts "spare cells: $spare_groups groups, $spare_cells cells"

# Port buffers and electrical repair
# scan_en reaches every flop, so repair_design builds its buffer tree here.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L
repair_design

# Timing repair with ideal clocks
# Repair closes every end that it can reach, rather than stopping at the worst one.
set_opt_config -close_reachable 1
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_stage 3_place $reports

# Utilization of each region
set unit [$block getDbUnitsPerMicron]
set out [open $reports/3_place.regions w]
foreach region [$block getRegions] {
  set box_area 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + double([$box dx]) * [$box dy] / $unit / $unit}]
  }
  set cell_area 0.0
  set insts [$region getRegionInsts]
  foreach inst $insts {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getArea]) / $unit / $unit}]
  }
  set line [format "%-16s %6d cells %8.1f um2 in %8.1f um2 %5.1f%%" [$region getName] \
    [llength $insts] $cell_area $box_area [expr {100 * $cell_area / $box_area}]]
  puts $out $line
  puts "region $line"
}
close $out
write_db $build/3_place.odb
write_def $build/3_place.def
