# Top final database, extraction and timing

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_3_vt.odb

# Final layout
# Written ahead of the extraction, which drops the patches that the router added.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $::kit_fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# Extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Timing on extracted wires
# The SDC is read after the SPEF, so the port delays count from the mean arrival over
# extracted clock nets.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Tiles against the top's registers
# Each tile's flops see the clock at its pin's arrival plus its own insertion delay. They
# are set against the mean arrival of the top registers that drive the tile's inputs or
# take its outputs, through buffers and inverters only.
proc interface_registers {tile} {
  set found {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set front [list [list $net [$iterm isInputSignal]]]
    while {[llength $front]} {
      lassign [lindex $front 0] net backward
      set front [lrange $front 1 end]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $tile || ($backward ? ![$other isOutputSignal] : ![$other isInputSignal])} {
          continue
        }
        set master [$cell getMaster]
        if {[$master isBlock]} {
          continue
        } elseif {[$master isSequential]} {
          lappend found [$cell getName]/CLK
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set next [$cell findITerm [expr {$backward ? "A" : "Y"}]]
          if {[$next getNet] ne "NULL"} {
            lappend front [list [$next getNet] $backward]
          }
        }
      }
    }
  }
  lsort -unique $found
}

set out [open $reports/6_final.tiles w]
foreach corner $corners {
  set insertion [tile_insertion $::env(TILE_CLOCK) $corner]
  foreach tile [lsort [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    set registers [interface_registers [[ord::get_db_block] findInst $tile]]
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [arrival $pin $corner]}]
    }
    set top [expr {$sum / [llength $registers]}]
    set flops [expr {[arrival $tile/clk $corner] + $insertion}]
    set line [format "%s %s tile_flops_ps %.1f top_registers_ps %.1f registers %d skew_ps %.1f" \
      $corner $tile $flops $top [llength $registers] [expr {$flops - $top}]]
    puts $out $line
    puts "6_final $line"
  }
}
close $out

# Results
report_clock_tree 6_final $reports clk
report_clock_tree 6_final_axi $reports axi_clk
report_stage 6_final $reports
