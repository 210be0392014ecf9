# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR

lassign $argv top file_list sdc out_dir
set_thread_count $::env(THREADS)
source $::env(FLOW_LIB)/kit.tcl

# Libraries and wires
# Hardened blocks come last, since the first library sets the units.
foreach file [kit_liberty_files SS] {
  read_liberty $file
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach file $::env(SYNTH_MACRO_LIBS) {
    read_liberty $file
  }
}
foreach file [kit_lef_files] {
  read_lef $file
}
set_dont_use $::kit_dont_use
source $::env(FLOW_LIB)/rc.tcl

# Sources
set list [open $file_list]
set sources [split [string trim [read $list]] \n]
close $list

# Modules that the listed files instantiate are found by name in the library folders.
set options {}
if {[info exists ::env(SYNTH_LIBRARY_DIR)]} {
  foreach dir $::env(SYNTH_LIBRARY_DIR) {
    lappend options -library_dir $dir
  }
}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
  }
}

# Kept borders
# The top places each reader's cells in a region by instance path, so every cell of a
# named module must carry that path, not only its registers. Logic is still optimised
# across the other borders.
set hierarchy {}
if {[info exists ::env(SYNTH_HIERARCHY)]} {
  set hierarchy $::env(SYNTH_HIERARCHY)
}
if {[llength $hierarchy]} {
  set_keep_hierarchy -all -across
  set_keep_hierarchy {*}$hierarchy
}

read_rtl -top $top {*}$options {*}$sources

# Registers stay as written
# The rtl check of sign-off pairs registers by name, so constant, equal and duplicated
# registers (the phase accumulator copies among them) are all kept, and none stores its
# complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Registers that must survive by name, such as the duplicated phase accumulators
if {[info exists ::env(SYNTH_KEEP)]} {
  foreach pattern $::env(SYNTH_KEEP) {
    set kept [llength [get_cells -hierarchical -quiet $pattern]]
    puts "kept $pattern: $kept cells"
    if {!$kept} {
      error "no register matches $pattern"
    }
  }
}

# Results
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 4 > $out_dir/reports/synth_paths.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
write_register_record $out_dir/reports/synth_registers.tsv
if {[llength $hierarchy]} {
  write_netlist -flat -paths $out_dir/1_synth.v
} else {
  write_netlist $out_dir/1_synth.v
}
