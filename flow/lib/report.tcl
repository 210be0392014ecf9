# Stage figures: timing, area, utilization, cell count and flavour mix

proc report_stage {stage dir} {
  file mkdir $dir
  set block [ord::get_db_block]

  # Cells by flavour, physical cells aside
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock] || [string match {TAPCELL*} [$master getName]]
        || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getArea]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set area [expr {$area / $unit / $unit}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set figures [dict create \
    stage $stage \
    setup_wns_ps [format %.1f [sta::time_sta_ui $setup_wns]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui $setup_tns]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui $hold_wns]] \
    cells $cells \
    cell_area_um2 [format %.1f $area] \
    core_area_um2 [format %.1f $core_area] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]

  set out [open $dir/$stage.figures w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts "$stage $key $value"
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/$stage.hold.rpt
  report_design_area > $dir/$stage.area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.drv.rpt
}

# Clock tree figures at each corner: the registers' mean arrival (the insertion delay that
# the top must deliver its clock ahead by) and their spread. Arrivals are taken midway
# between early and late by the helper that the SDC sources, as signoff measures port skew,
# so the derates do not widen the spread.
proc report_clock_tree {stage dir clock} {
  file mkdir $dir
  set file $dir/$stage.clock
  set out [open $file w]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set arrivals [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set figures [list registers [llength $arrivals] insertion_delay_ps [format %.1f $mean] \
      skew_ps [format %.1f $spread]]
    foreach {key value} $figures {
      puts $out "$corner $key $value"
      puts "$stage $corner $key $value"
    }
  }
  close $out
  foreach scene [sta::scenes] {
    report_clock_latency -clocks $clock -scenes [$scene name] >> $file
  }
}
