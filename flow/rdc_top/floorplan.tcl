# Top floorplan: L outline, tiles, regions, taps, power grid, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/1_synth.v
link_design rdc_top
source $::env(FLOW_LIB)/netlist.tcl
merge_shared_inputs
read_flow_constraints $::env(SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::unit)}
}

# Tile outline, as the tile flow publishes it
set tile_master [[ord::get_db] findMaster rdc_tile]
set tile_width [expr {double([$tile_master getWidth]) / $unit}]
set tile_height [expr {double([$tile_master getHeight]) / $unit}]
set tiles [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $tile_master ? [$inst getName] : [continue]}
}]
if {[llength $tiles] != 12} {
  error "expected 12 rdc_tile instances, found [llength $tiles]"
}
puts [format "tile outline %.3f x %.3f um" $tile_width $tile_height]

# Bands and columns
# Widths are whole sites (0.054 um) and heights whole rows (0.27 um), so every edge
# below stays on the placement grid as long as the tile does. The channel between
# tiles carries only the exchange wires that cross it, and the halos of its two
# tiles cover it, so it gets no rows. The tiles close M1 to M6, so every east-west wire of
# the top runs in the spine, and its height is set by routing, not by cell area: at
# 20.52 um the west spine overflowed on M2, M4 and M6, and 24.84 um did not route clean.
set margin 1.08
set west_width 8.1
set channel 2.16
set spine_height 27.0
set port_width 5.4
set detector_height 4.32
set halo_x [expr {$channel / 2}]
set halo_y 0.54

set x0 [expr {$margin + $west_width}]
set slot_pitch [expr {$tile_width + $channel}]
set south_y $margin
set spine_y [expr {$south_y + $tile_height}]
set spine_middle [expr {$spine_y + $spine_height / 2}]
set north_y [expr {$spine_y + $spine_height}]
set detector_y [expr {$north_y + $tile_height}]
set die_width [expr {$x0 + 8 * $tile_width + 7 * $channel + $margin + 0.054}]
set die_height [expr {$detector_y + $detector_height + $margin}]

# Notch for the analog front end
# South of the spine and east of column c, which stands one channel east of S3.
set port_x [expr {$x0 + 3 * $slot_pitch + $tile_width + $channel}]
set notch_x [expr {$port_x + $port_width}]
set notch_y $spine_y
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width - $notch_x}] $notch_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::kit_dir/openRoad/make_tracks.tcl

# Notch clearance
# The rows keep more than the metals, because cell layers such as the well reach past a
# cell's outline: rows south of the spine stop one site short of the west edge, and the
# spine's lowest row stops there too, so no row abuts the north edge. That row is empty
# over the notch anyway, since the readers' regions begin a halo above it.
source [file join [file dirname [info script]] notch.tcl]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y > [dbu $notch_y]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {([dbu $notch_x] - $x) / $spacing - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}

# The notch is closed to cells and to every metal of the top
set notch_blockage [odb::dbBlockage_create $block [dbu $notch_x] 0 [dbu $die_width] [dbu $notch_y]]
dict for {layer gap} $notch_obstruction_gap {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu [expr {$notch_x + $gap}]] 0 [dbu $die_width] [dbu [expr {$notch_y - $gap}]]
}

# Tile pins on tracks
# The tile's pins lie on its own M5 tracks (south edge) and M4 tracks (east and west
# edges). A copy keeps them on the top's tracks only if its origin is moved onto the
# tracks' grid, which for a copy mirrored about the x axis counts from its top edge.
# The move is less than one track pitch and stays within the halo, and the die is one
# site wider for it.
proc pin_centre_on {master layer} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  error "rdc_tile has no pin on $layer"
}

proc track_shift {position layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  expr {(($origin - $position) % $step + $step) % $step}
}

proc place_tile {name x y orient} {
  set master [[$::block findInst $name] getMaster]
  set x [dbu $x]
  set y [dbu $y]
  lassign [pin_centre_on $master M5] pin_x
  lassign [pin_centre_on $master M4] - pin_y
  if {$orient eq "MX"} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  incr x [track_shift [expr {$x + $pin_x}] M5 x]
  incr y [track_shift [expr {$y + $pin_y}] M4 y]
  place_macro -macro_name $name -location [list [expr {double($x) / $::unit}] [expr {double($y) / $::unit}]] \
    -orientation $orient -exact
}

# Tiles
# North tiles keep R0 and face the spine with their south edge. South tiles are mirrored
# about the x axis (MX), so their pin edge faces the spine too. A reader's tiles stand p0,
# p1, p2 from west to east, except that R2's p2 sits in the south row under its p0.
set north_row {u_tile_r2_p0 u_tile_r2_p1 u_tile_r1_p0 u_tile_r1_p1 u_tile_r1_p2 u_tile_r0_p0 u_tile_r0_p1 u_tile_r0_p2}
set south_row {u_tile_r2_p2 u_tile_r3_p0 u_tile_r3_p1 u_tile_r3_p2}
set slot 0
foreach name $north_row {
  place_tile $name [expr {$x0 + $slot * $slot_pitch}] $north_y R0
  incr slot
}
set slot 0
foreach name $south_row {
  place_tile $name [expr {$x0 + $slot * $slot_pitch}] $south_y MX
  incr slot
}
foreach name $tiles {
  set inst [$block findInst $name]
  if {![$inst isPlaced]} {
    error "$name has no slot"
  }
}

# Scan flops
# Swapped before any region takes its members, since a swap makes a new instance.
puts "scan flops: [scan_swap_flops scan_en]"

# Channels stay plain
for {set slot 0} {$slot < 7} {incr slot} {
  set left [dbu [expr {$x0 + $slot * $slot_pitch + $tile_width}]]
  set right [dbu [expr {$x0 + ($slot + 1) * $slot_pitch}]]
  odb::dbBlockage_create $block $left [dbu $north_y] $right [dbu $detector_y]
  if {$slot < 3} {
    odb::dbBlockage_create $block $left [dbu $south_y] $right [dbu $spine_y]
  }
}

# Regions
# Each reader's logic sits in the spine beside its own tiles. A north tile claims the
# upper half of the spine under it and a south tile the lower half over it, and where the
# south row has ended (over column c and the notch) the north tile takes the whole height.
# So R1 and R3 split their shared stretch by height, and R0 and R1 reach down to their
# pins on the notch's north edge.
proc reader_of {tile} {
  regexp {u_tile_r(\d)_p\d} $tile -> reader
  return $reader
}

proc new_region {name type boxes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  return $region
}

set spine_bottom [expr {$spine_y + $halo_y}]
set spine_top [expr {$north_y - $halo_y}]
set reader_boxes [dict create 0 {} 1 {} 2 {} 3 {}]
for {set slot 0} {$slot < 8} {incr slot} {
  set left [expr {$slot == 0 ? $x0 - $halo_x : $x0 + $slot * $slot_pitch - $channel / 2}]
  set right [expr {$slot == 7 ? $die_width - $margin : $x0 + $slot * $slot_pitch + $tile_width + $channel / 2}]
  set north_reader [reader_of [lindex $north_row $slot]]
  if {$slot < 4} {
    dict lappend reader_boxes $north_reader [list $left $spine_middle $right $spine_top]
    dict lappend reader_boxes [reader_of [lindex $south_row $slot]] [list $left $spine_bottom $right $spine_middle]
  } else {
    dict lappend reader_boxes $north_reader [list $left $spine_bottom $right $spine_top]
  }
}

# Port registers, with the cells between them and the pin, are found from the ports, so
# they follow whatever names synthesis gave them. From an input the search passes any gate
# (such as the synchronous reset's AND in front of a port register), up to two levels;
# from an output only buffers and inverters.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

proc port_cone {port_name} {
  set bterm [$::block findBTerm $port_name]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cone {}
  set front [list [$bterm getNet]]
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [lsearch -exact $cone $inst] >= 0} {
          continue
        }
        if {[$master isSequential]} {
          lappend cone $inst
        } elseif {$level < 2 && ($input || [single_input $inst])} {
          lappend cone $inst
          foreach other [$inst getITerms] {
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next_front [$other getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return $cone
}

proc reader_ports {reader} {
  set ports {}
  for {set bit 0} {$bit < 18} {incr bit} {
    lappend ports "adc_data\[[expr {18 * $reader + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "vga_code\[[expr {8 * $reader + $bit}]\]"
  }
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend ports "pi_coarse\[[expr {7 * $reader + $bit}]\]"
  }
  return $ports
}

proc detector_ports {reader} {
  set ports {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend ports "det_data\[[expr {24 * $reader + $bit}]\]"
  }
  lappend ports "det_valid\[$reader\]" "det_sync\[$reader\]"
  lappend ports "det_sync_phase\[[expr {2 * $reader}]\]" "det_sync_phase\[[expr {2 * $reader + 1}]\]"
  return $ports
}

# Taps and end caps
# Every cell must lie within 30 um of a tap along both wells, so taps stand 25 um apart.
# The halos keep rows off the tiles' edges and out of the channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Power grid
# Built ahead of the pins, so the pins can keep clear of its straps.
source [file join [file dirname [info script]] pdn.tcl]

# Pin rows
# Ports go in the order given, one every step along the edge, each on a track of its
# layer and reaching in from the edge. The notch's edges lie inside the die box, so
# every position is given outright. The spine's rows, and with them the M5 supply straps,
# reach down to the notch's north edge, whose pins are on M5 too, so a pin there that
# would stand on a strap or beside it moves east by whole tracks.
set pin_depth 0.192
set notch_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < [dbu [expr {$notch_y + 1.0}]]} {
        lappend notch_straps [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}]]
      }
    }
  }
}

proc on_strap {along} {
  set clearance 0.1
  foreach strap $::notch_straps {
    lassign $strap low high
    if {$along + 0.012 + $clearance > $low && $along - 0.012 - $clearance < $high} {
      return 1
    }
  }
  return 0
}

proc place_pin_row {ports edge from step} {
  set track 0.048
  set offset 0.012
  set place 0
  foreach name $ports {
    set along [expr {$from + $place * $step}]
    set along [expr {$offset + $track * round(($along - $offset) / $track)}]
    while {$edge eq "notch_north" && [on_strap $along]} {
      set along [expr {$along + $track}]
    }
    set inward [expr {$::pin_depth / 2}]
    set notch_west_x [expr {$::notch_x - [dict get $::notch_clearance M4] - $inward}]
    set notch_north_y [expr {$::notch_y + [dict get $::notch_clearance M5] + $inward}]
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list $inward $along] -pin_size [list $::pin_depth 0.024] }
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$::die_height - $inward}]] -pin_size [list 0.024 $::pin_depth] }
      notch_west { place_pin -pin_name $name -layer M4 -location [list $notch_west_x $along] -pin_size [list $::pin_depth 0.024] }
      notch_north { place_pin -pin_name $name -layer M5 -location [list $along $notch_north_y] -pin_size [list 0.024 $::pin_depth] }
    }
    incr place
  }
  return $place
}

proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list $bit $name]
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      if {[lsearch -exact $ports [lindex $entry 1]] < 0} {
        lappend ports [lindex $entry 1]
      }
    }
  }
  return $ports
}

# Detector pins sit on the north edge over the middle of each reader's tiles, and the
# output registers in the band above the north row, within 20 um of their pins.
set pin_step 0.96
set placed 0
set detector_boxes {}
set tile_centre [dict create]
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  dict lappend tile_centre [reader_of $name] [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
}
foreach reader {0 1 2 3} {
  set centres [dict get $tile_centre $reader]
  set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
  set ports [detector_ports $reader]
  set from [expr {$middle - ([llength $ports] - 1) * $pin_step / 2}]
  incr placed [place_pin_row $ports north $from $pin_step]
  dict set detector_boxes $reader [list [expr {$from - 20}] [expr {$detector_y + $halo_y}] \
    [expr {$from + [llength $ports] * $pin_step + 20}] [expr {$die_height - $margin}]]
}

# ADC, VGA and coarse phase pins of actuator 0 on the notch's north edge, R1 just east
# of the inner corner and R0 under the middle of its tiles. Those of actuator 1 go down
# the notch's west edge, R3 above R2, beside column c.
set ports [reader_ports 1]
incr placed [place_pin_row $ports notch_north [expr {$notch_x + 4.0}] $pin_step]
set ports [reader_ports 0]
set centres [dict get $tile_centre 0]
set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
incr placed [place_pin_row $ports notch_north [expr {$middle - ([llength $ports] - 1) * $pin_step / 2}] $pin_step]
set ports [concat [lreverse [reader_ports 3]] [lreverse [reader_ports 2]]]
set from [expr {$notch_y - 4.0 - ([llength $ports] - 1) * $pin_step}]
incr placed [place_pin_row [lreverse $ports] notch_west $from $pin_step]

# The core clock enters at the notch's inner corner, in the middle of the spine.
incr placed [place_pin_row clk notch_north [expr {$notch_x + 1.0}] $pin_step]

# AXI4-Lite, resets and scan on the west edge beside the AXI column, spread evenly
set ports [ports_of {
  rst_n s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* axi_clk s_axi_ar* s_axi_r*
  scan_en scan_in* scan_out*
}]
set from [expr {$margin + 4.0}]
set step [expr {($die_height - 2 * $from) / ([llength $ports] - 1)}]
incr placed [place_pin_row [lreverse $ports] west $from $step]
set signal_ports [llength [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
if {$placed != $signal_ports} {
  error "pins: $placed placed of $signal_ports ports"
}
source $::env(FLOW_LIB)/pin_keepout.tcl; pin_keepout

# Region members
# Each cell takes the first region that claims it: detector port cones, then the other
# port cones, then register file slices, then the module by name. The placer treats
# every region as a fence, so join_regions gives the rest a region too.
set regions [dict create]
foreach reader {0 1 2 3} {
  dict set regions detector_r$reader [new_region detector_r$reader INCLUSIVE \
    [list [dict get $detector_boxes $reader]]]
  dict set regions reader_r$reader [new_region reader_r$reader INCLUSIVE \
    [dict get $reader_boxes $reader]]
}
dict set regions ports_actuator1 [new_region ports_actuator1 INCLUSIVE [list [list \
  [expr {$port_x - $halo_x}] $margin $notch_x $notch_y]]]
dict set regions axi_column [new_region axi_column INCLUSIVE [list [list \
  $margin $margin [expr {$x0 - $halo_x}] [expr {$die_height - $margin}]]]]

set claims [dict create]
proc claim {inst region} {
  if {![dict exists $::claims [$inst getName]]} {
    dict set ::claims [$inst getName] $region
  }
}

foreach reader {0 1 2 3} {
  foreach port [detector_ports $reader] {
    foreach inst [port_cone $port] {
      claim $inst detector_r$reader
    }
  }
  foreach port [reader_ports $reader] {
    foreach inst [port_cone $port] {
      claim $inst [expr {$reader >= 2 ? "ports_actuator1" : "reader_r$reader"}]
    }
  }
}

# Register file slices
# Read stages
# Each reader's read-stage register stands in the AXI column beside the slave. The long
# wire from the reader then lies in the clk to clk cycle into it, where the skew between
# the two clock pins does not count, and the crossing to the slave's axi_clk flops is short.
# The inverter or buffer that a register's output drives goes with it: the scan flop has
# only QN, and synthesis puts its inverter in the reader, whose region took the crossing's
# wire there and back (run P41). In the standard grade so does the logic in front of its D
# input that feeds nothing else (the select, enable and reset of the read stage), up to
# four levels: left in the reader, the select from the request register and the reset
# from the reset pipeline went out to it and back, and sign-off read those paths 13 to
# 16 ps below the flow (P50, P58, P59). The data then crosses the die once. The fast grade
# keeps that logic in the reader, because with it in the column the clock tree came out
# otherwise and the update into reader r3's master copies missed by 16 ps (P60).
proc read_stage_cone {inst levels} {
  set cone {}
  set front [list $inst]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] isSequential] || ![string match u_reader_r* [$gate getName]]
            || [llength [$net getITerms]] != 2} {
          continue
        }
        lappend cone $gate
        lappend next $gate
      }
    }
    set front $next
  }
  return $cone
}

set read_stages 0
set read_drivers 0
set read_cone 0
foreach inst [$block getInsts] {
  if {![regexp {^u_reader_r\d\.read_value} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  claim $inst axi_column
  incr read_stages
  foreach gate [read_stage_cone $inst [by_grade {1470 4 1600 0}]] {
    claim $gate axi_column
    incr read_cone
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [single_input $cell] && ![[$cell getMaster] isSequential]} {
        claim $cell axi_column
        incr read_drivers
      }
    }
  }
}
puts "read-stage registers beside the slave: $read_stages, with $read_drivers output inverters and buffers and $read_cone gates of their input logic"

# A settings register that feeds one reader stands in that reader's region, with the
# enable mux in front of it, so the long wires of a setting are its write and its read
# back, both from the AXI column, and not its path into the reader's datapath. Loads
# in the register file itself or in glue logic are read back.
proc single_reader_load {inst} {
  set readers {}
  set front [list $inst]
  while {[llength $front]} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[regexp {^u_reader_r(\d)[./]} [$cell getName] -> reader]} {
          lappend readers $reader
        } elseif {[string match _* [$cell getName]] && [single_input $cell]} {
          lappend front $cell
        } elseif {![string match u_* [$cell getName]] || [string match u_regfile.* [$cell getName]]} {
          continue
        } else {
          return ""
        }
      }
    }
  }
  set readers [lsort -unique $readers]
  expr {[llength $readers] == 1 ? $readers : ""}
}

set slices 0
foreach inst [$block getInsts] {
  if {![string match u_regfile.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set reader [single_reader_load $inst]
  if {$reader eq ""} {
    continue
  }
  claim $inst reader_r$reader
  incr slices
  set data [[$inst findITerm D] getNet]
  set driver [$data getFirstOutput]
  if {$driver ne "NULL" && [llength [$data getITerms]] == 2
      && [string match u_regfile.* [[$driver getInst] getName]]} {
    claim [$driver getInst] reader_r$reader
  }
}
puts "register file slices beside their readers: $slices"

# The AXI slave, its request register, the register file and the top's control (reset
# pipeline and actuator control) share the west column.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_reader_r(\d)[./]} $name -> reader]} {
    claim $inst reader_r$reader
  } elseif {[regexp {^u_(axi_slave|request_register|regfile|actuator_ctrl|reset_pipe)[./]} $name]} {
    claim $inst axi_column
  }
}

set members [dict create]
dict for {name region} $claims {
  [dict get $regions $region] addInst [$block findInst $name]
  dict incr members $region
}
dict for {region count} $members {
  puts "region $region: $count cells"
}
puts "cells joined by their neighbours: [join_regions]"

# Cells that neither claims nor votes place
# These are the tie cells of the tiles' phase straps, the buffers that hold the unused scan
# outputs low until the chains are stitched, and drivers of nets too wide to vote. Without
# a region of their own they would form a group with hardly any rows near their nets. That
# group never reaches the target density and keeps the placer from its first timing
# reweight, so global placement stalls. Each cell takes the region that most of its loads
# are in, however wide the net, or else the region nearest the middle of its pins.
proc box_distance {box x y} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  expr {hypot($dx, $dy)}
}

set homeless {}
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq "NULL" && ![$inst isFixed] && [[$inst getMaster] isCore]} {
    lappend homeless $inst
  }
}
foreach inst $homeless {
  set votes [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$other_inst getRegion] ne "NULL"} {
        dict incr votes [[$other_inst getRegion] getName]
      }
      if {[$other_inst isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr pins
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
  }
  if {[dict size $votes]} {
    set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  } elseif {$pins} {
    set x [expr {$sum_x / $pins}]
    set y [expr {$sum_y / $pins}]
    set home ""
    set nearest inf
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set distance [box_distance $box $x $y]
        if {$distance < $nearest} {
          set nearest $distance
          set home [$region getName]
        }
      }
    }
  } else {
    error "regions: [$inst getName] has no pin to place it by"
  }
  [$block findRegion $home] addInst $inst
  puts "region $home takes [$inst getName] ([[$inst getMaster] getName])"
}

# Results
report_stage 2_floorplan $reports
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
