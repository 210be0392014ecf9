# Top clock trees and repair on them

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_flow_constraints $::env(SDC)
routing_settings
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::unit)}
}

# Regions end with placement
# The tree builder puts its buffers only where no region lies, which would leave the
# spine without clock buffers. The placed cells keep their places, and later
# legalization moves them locally.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# A clock buffer of our own, centred on x y (um), driving a new net of the given name. The
# buffer takes the name with _buf, since a net and a cell of one name trouble some checkers.
proc clock_buffer {name master x y input} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $master ${name}_buf]
  set x [expr {$x - double([$master getWidth]) / $::unit / 2}]
  set y [expr {0.27 * round(($y - 0.135) / 0.27)}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# Core clock sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
set register_gate_pins [lmap iterm $gate_pins {
  expr {[string match u_reader_r?.u_clock_gate.* [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
set gate_pins [lmap iterm $gate_pins {
  expr {[string match u_reader_r?.u_clock_gate.* [[$iterm getInst] getName]] ? $iterm : [continue]}
}]
if {[llength $tile_pins] != 12 || [llength $gate_pins] != 4} {
  error "clock: expected 12 tile clock pins and 4 reader clock gates on clk,\
    found [llength $tile_pins] and [llength $gate_pins]"
}

# Clock gates
# Each reader's gate, and the register file's read gate, moves to the middle of the
# registers that it clocks, so its tree spreads from there.
foreach iterm [concat $gate_pins $register_gate_pins] {
  set gate [$iterm getInst]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} {
      if {[$load getInst] ne $gate} {
        lassign [pin_centre $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
  }
  $gate setLocation [dbu [expr {$sum_x / $sinks}]] [dbu [expr {$sum_y / $sinks}]]
}

# Root at the port
# clk enters on the notch's north edge at the inner corner, which is the bottom of the
# spine. The root buffer stands just inside and drives the trunk both ways and the root
# of the free-running register tree.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x spine_bottom
set spine_top 0
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  set spine_top [expr {max($spine_top, $y)}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set spine_net [clock_buffer clk_root BUFx16f_ASAP7_75t_L $port_x [expr {$spine_bottom + 0.8}] $clock_net]
set register_net [clock_buffer clk_register_root BUFx12f_ASAP7_75t_L $port_x [expr {$spine_bottom + 2.0}] $spine_net]
set request_net [clock_buffer clk_request_root BUFx12f_ASAP7_75t_L $port_x [expr {$spine_bottom + 2.6}] $spine_net]
set read_net [clock_buffer clk_read_root BUFx12f_ASAP7_75t_L $port_x [expr {$spine_bottom + 3.2}] $spine_net]
# Register gates
# The register file's read gate gets a root of its own beside the register tree's. In the
# standard grade the master copies' gates get roots by reader once the trunk stands (below):
# on the shared root their branch crossed the die and reached them 33 ps after the aim on
# the routed wires of P51, and the update's path out of them to the settings port missed.
# In the fast grade they share the read gate's root: on roots by reader the paths into them
# from the reader's gated tree missed by 3.7 ps after the ECO in P52 and P56, and on the
# shared root the routed top kept +11.3 ps (P54).
set master_roots [by_grade {1470 reader 1600 shared}]
set gate_roots [dict create]
set group_gates [dict create]
set master_gate_pins [dict create]
foreach iterm $register_gate_pins {
  if {$master_roots eq "reader"
      && [regexp {^u_reader_(r\d)\.u_lms_update\.g_master} [[$iterm getInst] getName] -> reader]} {
    dict lappend master_gate_pins $reader $iterm
    continue
  }
  if {![dict exists $gate_roots register]} {
    dict set gate_roots register [clock_buffer clk_register_gate_root BUFx12f_ASAP7_75t_L $port_x \
      [expr {$spine_bottom + 3.8}] $spine_net]
  }
  $iterm connect [dict get $gate_roots register]
  dict lappend group_gates register [$iterm getInst]
}
set request_pins 0
set read_pins 0
foreach iterm $register_pins {
  if {[string match u_request_register.* [[$iterm getInst] getName]]} {
    $iterm connect $request_net
    incr request_pins
  } elseif {[string match u_reader_r?.read_value* [[$iterm getInst] getName]]} {
    $iterm connect $read_net
    incr read_pins
  } else {
    $iterm connect $register_net
  }
}
if {$request_pins == 0 || $read_pins == 0} {
  error "clock: $request_pins request register flops and $read_pins read-stage flops on clk"
}

# Trunk
# A trunk buffer on the middle of the spine serves two tile slots and stands between
# them, chained west and east from the root, so the farthest tile is four stages from the
# port. Every tile clock pin and every reader clock gate gets a tap of its own on the
# trunk buffer nearest to it, so no tile shares its last stage with another.
set slots [dict create]
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  dict lappend slots [format %.3f $x] $iterm
}
set west {}
set east {}
foreach x [dict keys $slots] {
  if {$x < $port_x} {
    lappend west $x
  } else {
    lappend east $x
  }
}
set west [lsort -real -decreasing $west]
set east [lsort -real -increasing $east]

set trunk {}
set taps {}
foreach side {west east} {
  set feed $spine_net
  set index 0
  foreach {near far} [set $side] {
    set x [expr {$far eq "" ? $near : ($near + $far) / 2}]
    set feed [clock_buffer clk_trunk_${side}_$index BUFx16f_ASAP7_75t_L $x $spine_middle $feed]
    lappend trunk [list $x $feed]
    foreach slot [list $near $far] {
      if {$slot eq ""} {
        continue
      }
      foreach iterm [dict get $slots $slot] {
        set tile [[$iterm getInst] getName]
        lassign [pin_centre $iterm] pin_x pin_y
        set tap_y [expr {$pin_y > $spine_middle ? $pin_y - 0.8 : $pin_y + 0.8}]
        set tap [clock_buffer clk_tap_[string range $tile 7 end] BUFx4_ASAP7_75t_L $pin_x $tap_y $feed]
        $iterm connect $tap
        dict set taps $tile/clk [$tap getName]_buf
      }
    }
    incr index
  }
}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  lassign [pin_centre $iterm] gate_x gate_y
  set nearest [lindex [lsort -real -index 0 [lmap entry $trunk {
    list [expr {abs([lindex $entry 0] - $gate_x)}] [lindex $entry 1]
  }]] 0 1]
  regexp {u_reader_(r\d)} [$gate getName] -> reader
  set tap [clock_buffer clk_tap_gate_$reader BUFx4_ASAP7_75t_L $gate_x $gate_y $nearest]
  $iterm connect $tap
  dict set taps [$gate getName]/CLK [$tap getName]_buf
}

# Master copy gates
# In the standard grade a reader's fourteen master copy gates hang on a root of their own,
# a tap on the trunk buffer nearest to them, as the reader's own gate does.
dict for {reader pins} $master_gate_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root_x [expr {$sum_x / [llength $pins]}]
  set root_y [expr {$sum_y / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $trunk {
    list [expr {abs([lindex $entry 0] - $root_x)}] [lindex $entry 1]
  }]] 0 1]
  set root [clock_buffer clk_master_${reader}_gate_root BUFx4_ASAP7_75t_L $root_x $root_y $nearest]
  dict set gate_roots master_$reader $root
  foreach iterm $pins {
    $iterm connect $root
    dict lappend group_gates master_$reader [$iterm getInst]
  }
}
detailed_placement
puts "clock trunk: [llength $trunk] trunk buffers, [dict size $taps] taps, [dict size $master_gate_pins] master copy roots"

# Register trees
# Built on the free-running register root, behind each reader's clock gate, and on
# axi_clk, which enters on the west edge beside the AXI column. Each tree keeps its own
# skew within 30 ps, or the builder would spend it on data paths. The trees are balanced
# against each other below.
set tree_nets [list [$register_net getName] [$request_net getName] [$read_net getName] \
  [[[$block findBTerm axi_clk] getNet] getName]]
foreach net [dict values $gate_roots] {
  lappend tree_nets [$net getName]
}
foreach iterm [concat $gate_pins $register_gate_pins] {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Registers below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Delay by buffers
# Small buffers go in front of a pin one at a time while what the pin drives arrives before
# the aim, as long as each brings it nearer. A branch that lies later than the aim loses
# its last delay buffer if that brings it nearer. Each change is legalized before the next
# measurement, because a shift of half a micron of one load moved the estimate of a long
# trunk net by 5 ps. Returns the buffers added, or -1 for one taken out.
proc balance_pin {pin measure offset aim corner} {
  set block [ord::get_db_block]
  set name [string map {/ _ . _ [ _ ] _ \\ {}} $pin]
  set now [expr {[mean_arrival $measure $corner] + $offset}]
  set added 0
  while {$now < $aim} {
    if {$added == 24} {
      error "clock: $pin is still [expr {$aim - $now}] ps early after $added buffers"
    }
    lassign [pin_centre [$block findITerm $pin]] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    detailed_placement
    estimate_parasitics -placement
    set later [expr {[mean_arrival $measure $corner] + $offset}]
    if {$later - $aim > $aim - $now} {
      remove_delay $pin
      return $added
    }
    set now $later
    incr added
  }
  set driver [[[$block findITerm $pin] getNet] getFirstOutput]
  if {$added == 0 && $driver ne "NULL" && [string match *_delay* [[$driver getInst] getName]]} {
    set buffer [[$driver getInst] getName]
    set delay [expr {[arrival $buffer/Y $corner] - [arrival $buffer/A $corner]}]
    if {$now - $aim > $delay / 2} {
      remove_delay $pin
      return -1
    }
  }
  return $added
}

# Takes out the delay buffer that drives a pin, its loads moving to its input net
proc remove_delay {pin} {
  set block [ord::get_db_block]
  set output [[$block findITerm $pin] getNet]
  set buffer [[$output getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Balance
# Every tile pin should see the clock early by the tile's own insertion delay, so the
# tiles' flops and the top's registers switch together. The latest of the register trees
# and the tiles sets the aim, and every other branch is delayed up to it at the root of its
# own part of the tree. axi_clk is balanced with them too, since the two clocks are timed
# together.
set corner SS
set tile_insertion [tile_insertion $::env(TILE_CLOCK) $corner]

# Wires for the balance
# The tree is legalized, and from here on the wires are estimated from the extraction rules
# rather than from the kit's per-length values, for the balance and the repairs after it.
# Against the routed extraction, the per-length values put the branches of release 1.2
# up to 11 ps off (reader r3), and the rules put those of this flow 5 ps off at most.
detailed_placement
set_extraction_rules_file $::kit_dir/rcx_patterns.rules
estimate_parasitics -placement

# Each branch: the pin in front of which it is delayed, the pins whose mean arrival
# counts, and what comes on top of that arrival
set branches [list [list clk_register_root_buf/A [tree_sinks $register_net] 0.0]]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  lappend branches [list [dict get $taps [$gate getName]/CLK]/A [tree_sinks [[$gate findITerm GCLK] getNet]] 0.0]
}
set axi_root [lindex [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] 0]
lappend branches [list [get_full_name $axi_root] [tree_sinks [[$block findBTerm axi_clk] getNet]] 0.0]
dict for {pin tap} $taps {
  if {[string match */clk $pin]} {
    lappend branches [list $tap/A [list $pin] $tile_insertion]
  }
}

set aim 0.0
foreach branch $branches {
  lassign $branch pin measure offset
  set aim [expr {max($aim, [mean_arrival $measure $corner] + $offset)}]
}
puts [format "clock balance: aim %.1f ps at %s, tile insertion %.1f ps" $aim $corner $tile_insertion]

# The request register leads the aim
# Its outputs cross the die to every reader's master copies and settings in one cycle,
# from the west column, where the register tree arrives late. It gets a tree of its own,
# which is balanced to arrive 50 ps before the others and takes no part in the aim. The
# paths into it come from axi_clk flops beside it and gain that lead in hold, and the
# short paths from it to the register file get hold buffers for it.
set request_lead 50.0
lappend branches [list clk_request_root_buf/A [tree_sinks $request_net] $request_lead]

# The read stages lag the aim
# Their flops stand in the AXI column, and their data comes from the readers across the
# die in one cycle, with the select from the request register going out first. Their only
# loads are the slave's axi_clk flops beside them, which the crossing gives a whole core
# period. Sign-off's extraction read those paths 13.7 to 15.6 ps below the flow's in P48
# and P50, so the read stages get a tree of their own that arrives 25 ps after the aim.
# A lag of 40 ps in the fast grade moved the rest of the tree and left the routed top at
# -25 ps (P62).
set read_lag 25.0
lappend branches [list clk_read_root_buf/A [tree_sinks $read_net] [expr {-$read_lag}]]

# Register gates
# A root is delayed until its latest gate's registers meet the aim, and each earlier gate
# then in front of its own clock pin. A gate whose registers come later than the aim gets
# no buffer of its own.
dict for {group root} $gate_roots {
  set gated {}
  foreach gate [dict get $group_gates $group] {
    lappend gated [list [$gate getName]/CLK [tree_sinks [[$gate findITerm GCLK] getNet]]]
  }
  set latest [lindex [lsort -real -decreasing -index 0 [lmap entry $gated {
    list [mean_arrival [lindex $entry 1] $corner] [lindex $entry 1]
  }]] 0 1]
  lappend branches [list clk_${group}_gate_root_buf/A $latest 0.0]
  foreach entry $gated {
    lappend branches [list {*}$entry 0.0]
  }
}

# Passes
# Every branch is measured again once all have been balanced, because the buffers of later
# branches and their legalization move the estimate of the trunk nets that earlier ones
# hang on. Up to four passes, until no branch changes.
set pass 0
set changed 1
while {$changed && $pass < 4} {
  incr pass
  set changed 0
  foreach branch $branches {
    lassign $branch pin measure offset
    set now [expr {[mean_arrival $measure $corner] + $offset}]
    set count [balance_pin $pin $measure $offset $aim $corner]
    if {$count != 0 || $pass == 1} {
      puts [format "clock balance %d: %-28s %6.1f ps, %+2d buffers, then %6.1f ps" $pass $pin $now $count \
        [expr {[mean_arrival $measure $corner] + $offset}]]
    }
    if {$count != 0} {
      set changed 1
    }
  }
}
set_dont_touch [get_cells {clk_root_buf clk_register_root_buf clk_request_root_buf clk_read_root_buf clk_*_gate_root_buf \
  clk_trunk_* clk_tap_* *_delay*}]
detailed_placement
global_connect

# Port budgets
# at_mean_arrival now gives each budget a reference pin at the mean arrival of the tree.
read_flow_constraints $::env(SDC)
keep_clock_window
estimate_parasitics -placement
report_clock_tree 4_cts_tree $reports clk

# Repair with the tree
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_clock_tree 4_cts $reports clk
report_clock_tree 4_cts_axi $reports axi_clk
report_stage 4_cts $reports
report_clock_skew > $reports/4_cts.skew.rpt
write_db $build/4_cts.odb
write_def $build/4_cts.def
