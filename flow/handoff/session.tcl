# Routed level in OpenROAD: kit and tile views, final DEF and SPEF at the corners named

source $::env(FLOW_LIB)/kit.tcl
source $::env(FLOW_LIB)/constraints.tcl

proc handoff_session {corners} {
  read_kit $corners
  set several [expr {[llength $corners] > 1}]
  if {[info exists ::env(TILE_LEF)]} {
    read_lef -library $::env(TILE_LEF)
    foreach corner $corners {
      if {$several} {
        read_liberty -corner $corner $::env(TILE_LIB_$corner)
      } else {
        read_liberty $::env(TILE_LIB_$corner)
      }
    }
  }
  read_def $::env(DEF)

  # One extraction serves every corner, and it comes ahead of the SDC, so that the port
  # budgets count from the mean arrival over extracted clock nets.
  foreach corner $corners {
    if {$several} {
      read_spef -corner $corner $::env(SPEF)
    } else {
      read_spef $::env(SPEF)
    }
  }
  set ::clock_tree_built 1
}

# Slack in ps with three decimals, or the word none where nothing is timed
proc handoff_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.3f $value
}

# Early and late arrival in ps of a clock's rising edge at a pin, at one corner, or nothing
# where no rising edge arrives (behind a clock gate whose test enable is held high)
proc handoff_arrival {pin clock corner} {
  set scenes [lmap scene [sta::scenes] { expr {[llength [info commands $scene]] ? [$scene name] : $scene} }]
  set scene [expr {[llength $scenes] == 1 ? [lindex $scenes 0] : $corner}]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}
