# Stand-alone SDC of one mode: the project's SDC with each budget's reference register named

source [file join [file dirname [info script]] session.tcl]

# All three corners are loaded, so that one register and a fixed correction can stand for the
# register that the helper picks at each corner.
set corners {SS TT FF}
handoff_session $corners
read_sdc $::env(SDC)

# The helper's register at each corner, from the project's own timing sessions
set targets {}
foreach report $::env(REFERENCES) {
  set file [open $report]
  set corner ""
  foreach line [split [read $file] \n] {
    if {[regexp {^corner (\S+)$} $line -> corner]} {
      continue
    }
    if {[regexp {^reference (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late]} {
      dict set targets $clock $corner [list $early $late]
    }
  }
  close $file
}

# Half the spread of the gaps over the corners, and their middle
proc centre {gaps} {
  set low [tcl::mathfunc::min {*}$gaps]
  set high [tcl::mathfunc::max {*}$gaps]
  list [expr {($high - $low) / 2}] [expr {($high + $low) / 2}]
}

# The register whose early and late arrivals follow the targets most closely over the corners,
# once each side is moved by a fixed amount
proc reference {clock} {
  global corners targets
  if {![dict exists $targets $clock] || [llength [dict keys [dict get $targets $clock]]] != [llength $corners]} {
    error "handoff: the project's timing gives no register for $clock at every corner"
  }
  set best {}
  foreach pin [lsort [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] { get_full_name $pin }]] {
    if {[get_property [get_cells -of_objects [get_pins $pin]] is_macro]} {
      continue
    }
    set early_gaps {}
    set late_gaps {}
    foreach corner $corners {
      set arrival [handoff_arrival $pin $clock $corner]
      if {![llength $arrival]} {
        break
      }
      lassign $arrival early late
      lassign [dict get $targets $clock $corner] target_early target_late
      lappend early_gaps [expr {$target_early - $early}]
      lappend late_gaps [expr {$target_late - $late}]
    }
    if {[llength $early_gaps] < [llength $corners]} {
      continue
    }
    lassign [centre $early_gaps] early_spread early_shift
    lassign [centre $late_gaps] late_spread late_shift
    set residual [expr {max($early_spread, $late_spread)}]
    if {![llength $best] || $residual < [lindex $best 0]} {
      set best [list $residual $pin $early_shift $late_shift]
    }
  }
  if {![llength $best]} {
    error "handoff: $clock clocks no register"
  }
  return $best
}

set file [open $::env(SDC)]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Budget lines take the correction of their side, the late one for -max and the early one
# for -min, since the timer takes the named register's arrival on the side of the data for
# outputs as well as for inputs.
set names {}
set body {}
set notes {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
    lassign [reference $clock] residual pin early late
    lappend body "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    lappend body [format "%sset %s_early %.3f" $indent $name $early]
    lappend body [format "%sset %s_late %.3f" $indent $name $late]
    lappend notes [format "%s: %s, within %.3f ps" $clock $pin $residual]
    lappend names $name
    continue
  }
  set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^\}]*\}\]|\S+)\s+(.+)$}
  if {[regexp $pattern $line -> indent command name side value rest] && $name in $names} {
    if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
      set value $inner
    }
    set input [expr {$command eq "set_input_delay"}]
    set shift [expr {$side eq "max" ? "late" : "early"}]
    set sign [expr {$input ? "+" : "-"}]
    lappend body "$indent$command {*}\$$name -$side \[expr {$value $sign \$${name}_$shift}\] $rest"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]
      || ([regexp {\$(\w+)} $line -> name] && $name in $names && [regexp {_delay} $line])} {
    error "handoff: a line of the SDC is not resolved: $line"
  }
  lappend body $line
}
if {![llength $names]} {
  error "handoff: $::env(SDC) has no port budget to resolve"
}

set out [open $::env(OUT) w]
puts $out [lindex $lines 0]
puts $out "# Written by flow/handoff/sdc.tcl from the final DEF and SPEF, so that no helper is sourced."
puts $out "# Each budget counts from the clock at a named register, and the _early and _late amounts"
puts $out "# move it to the register nearest the mean arrival that the project's SDC takes at SS, TT"
puts $out "# and FF in turn:"
foreach note $notes {
  puts $out "#   $note"
}
puts $out [join $body \n]
close $out
puts "handoff: [join $notes {; }]"
