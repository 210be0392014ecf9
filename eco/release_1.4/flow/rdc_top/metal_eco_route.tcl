# Routing of the ECO's nets alone, in a scratch session

source $::env(FLOW_LIB)/kit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set tech 1
foreach file [kit_lef_files] {
  if {$tech} {
    read_lef -tech $file
    set tech 0
  } else {
    read_lef -library $file
  }
}
read_lef -library $::env(TILE_LEF)
read_def $build/7_1_connect.def
set block [ord::get_db_block]

set changed {}
set in [open $build/eco_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  dict set changed $name 1
}
close $in

# Held wiring
# The router rips up and moves neighbours of the nets it routes, whatever their wire type.
# Every other net's wires become special wires of a special net here, which the router
# keeps as they are and routes around, and only the changed nets' routing is taken from
# this session.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, [dict size $changed] to route"

# Route
# The change stays below M5, which keeps the straps and the long routes above it as 1.3
# left them. The global router takes the tiles' pins on M5 to M7 into account whether it
# routes their nets or not, so those layers stay in its range with no capacity.
set_routing_layers -signal M2-M7
foreach layer {M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 1.0
}
global_route -congestion_report_file $reports/7_2_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $reports/7_2_route_drc.rpt -verbose 1

write_def $build/7_2_route_scratch.def
