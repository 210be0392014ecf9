# Top session: kit and tile views, wires and the cells the flow may use

source $::env(FLOW_LIB)/kit.tcl
source $::env(FLOW_LIB)/grade.tcl
source $::env(FLOW_LIB)/constraints.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/report.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Both corners, so repair sees hold at the fast one
set corners {SS FF}
read_kit $corners
read_lef -library $::env(TILE_LEF)
read_liberty -corner SS $::env(TILE_LIB_SLOW)
read_liberty -corner FF $::env(TILE_LIB_FAST)
source $::env(FLOW_LIB)/rc.tcl
set_dont_use $::kit_dont_use_layout

# Region membership
# The placer and the legalizer keep every cell that no region holds out of all regions,
# so each cell must belong somewhere. A placed cell that no region claims by name (a port
# buffer, or a buffer that repair put on a long wire) takes the region it stands in, so
# legalization leaves it where repair wanted it. Cells still without one (glue between
# modules before placement) take the region that most of their neighbours are in. Clock,
# reset and enable nets are too wide to vote.
proc region_at {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

proc join_regions {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && ![$inst isFixed] && [[$inst getMaster] isCore]} {
      lappend loose $inst
    }
  }
  set joined 0

  set voters {}
  foreach inst $loose {
    set region [expr {[$inst isPlaced] ? [region_at $inst] : "NULL"}]
    if {$region ne "NULL"} {
      $region addInst $inst
      incr joined
    } else {
      lappend voters $inst
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $voters {
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set region [[$other getInst] getRegion]
          if {$region ne "NULL"} {
            dict incr votes [$region getName]
          }
        }
      }
      if {[dict size $votes]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        [$block findRegion $best] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

# Routing layers and global route capacity
# Tiles close M1 to M6 over their whole outline, so every east-west wire of the top runs
# in the spine, the detector band or the west column, on M2, M4 and M6. Those layers keep
# their full capacity, and in the west spine they still run near the limit of what the
# router can fill. The vertical layers carry a fifth of the demand and give up a share to
# the vias of the others.
proc routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M7 0.20
}

# Registers of the top that a data port reaches or that reach one; the clocks and the
# scan enable, which reaches every register, don't count
proc port_registers {} {
  set ports [delete_from_list [all_inputs] [get_ports {clk axi_clk scan_en}]]
  set pins [concat [get_fanout -from $ports -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set registers [dict create]
  set block [ord::get_db_block]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [$block findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] 1
    }
  }
  return $registers
}

# Repair margins of the ECO and the Vt stages
# Chain ends of the tiles: flat timing counts the port budgets from the mean arrival of
# every register, the tiles' flops included, and in P48 that mean came 31 ps before the
# top's own. The chains that end in a tile cross the die to the west edge on small
# buffers, and scan_out[14] kept +1.0 ps in flat timing where the top's own timing read it
# some 30 ps better. These stages therefore time chain ends 0 to 15 with 35 ps more than
# the SDC's token 100 ps of the functional mode.
proc tile_chain_ends {} {
  set ports {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend ports "scan_out\[$chain\]"
  }
  set_output_delay {*}[at_mean_arrival clk] -max 135 -add_delay [get_ports $ports]
}

# Scan enable: the flow leaves scan_en free but gives it no budget, so no stage before the
# ECO times its paths, and sign-off's shift mode read them at +4.5 ps of hold in run S5.
# These stages give it the shift mode's earliest arrival, less 5 ps, so that the ECO's
# rounds hold those paths to 10 ps on the flow's wires: sign-off's extraction read the
# worst of them 4.5 ps below the flow's extraction on S5's layout (reader r2's timing loop,
# +4.5 against +9.0 ps at FF). Its latest arrival is not set: the shift mode gives it
# 1000 ps at 5 ns, which the functional clocks can't judge. Its paths to the axi_clk
# registers would take on the 20 ps of pin skew that the repair keeps between the two
# clocks, which the shift mode, with both clocks from the tester, doesn't have. They are
# left to sign-off; on S5's layout the flow read them 33 ps over their hold at FF.
proc shift_enable_hold {} {
  set_input_delay {*}[at_mean_arrival clk] -min -5 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks axi_clk]
}

# Arrivals
# A pin's arrival is taken midway between early and late, at the rising edge, as the SDC's
# helper takes the registers' mean.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at $pin in $corner"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Registers clocked through a net, through buffers and clock gates
proc clock_sinks {net} {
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
      set master [$inst getMaster]
      set output ""
      if {[string match ICG* [$master getName]]} {
        set output GCLK
      } elseif {[$master isSequential]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[string match BUF* [$master getName]]} {
        set output Y
      }
      # A buffer or gate on the tree whose output drives nothing has no sinks
      if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
        lappend front [[$inst findITerm $output] getNet]
      }
    }
  }
  return $sinks
}

# The tile's insertion delay at a corner: the mean arrival at its registers from its clock
# pin, as its own flow reports it
proc tile_insertion {report corner} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line "^$corner insertion_delay_ps (\\S+)" $text -> delay]} {
    error "clock: $report gives no insertion delay at $corner"
  }
  return $delay
}

# Skew between the clock pins
# The SoC may deliver axi_clk up to 20 ps before or after clk at the pins, at every
# corner. Repair therefore keeps 20 ps more setup and hold on the paths between the two
# clocks than the specification's uncertainty asks for. Only the repair stages call this,
# so their reports show the wider margins, while the final report and every check keep the
# specification's uncertainty.
proc keep_clock_window {} {
  set window 20
  foreach {from to} {axi_clk clk clk axi_clk} {
    set_clock_uncertainty -setup [expr {20 + $window}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $window}] -from [get_clocks $from] -to [get_clocks $to]
  }
}
