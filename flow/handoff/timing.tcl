# Worst setup and hold slack of one mode at one corner, for the whole level and at every port

source [file join [file dirname [info script]] session.tcl]

set corner $::env(CORNER)
handoff_session [list $corner]
read_sdc $::env(SDC)

# The stand-alone SDC must not bring in the helper by any route
set helper [expr {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]}]
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "sdc $::env(SDC)"
puts $out "corner $corner"
puts $out "helper $helper"
puts $out "setup [handoff_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "hold [handoff_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# The register that each clock's budgets count from, with its early and late arrival
if {$helper} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      continue
    }
    set pin [get_full_name [lindex $words 3]]
    set arrival [handoff_arrival $pin $clock $corner]
    if {![llength $arrival]} {
      error "handoff: no rising arrival of $clock at $pin"
    }
    lassign $arrival early late
    puts $out "reference $clock $pin [handoff_ps $early] [handoff_ps $late]"
  }
}

# Every port, then again without reconvergence credit, which depends on where the budget's
# register sits in the tree and so on the register as well as on the budget
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
foreach port $ports {
  set object [get_ports $port]
  puts $out "port $port [handoff_ps [get_property $object slack_max]] [handoff_ps [get_property $object slack_min]]"
}
sta::set_crpr_enabled 0
foreach port $ports {
  set object [get_ports $port]
  puts $out "budget $port [handoff_ps [get_property $object slack_max]] [handoff_ps [get_property $object slack_min]]"
}
close $out
