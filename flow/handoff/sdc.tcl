# Stand-alone SDC of one mode at one corner: the project's SDC with each budget's reference
# register named

source [file join [file dirname [info script]] session.tcl]

# The corner of this file alone, loaded as the project's own timing session loads it
set corner $::env(CORNER)
set corners [list $corner]
handoff_session $corners
read_sdc $::env(SDC)

# The helper's register at the corner, from the project's own timing session, with its
# early and late arrival
set targets {}
foreach report $::env(REFERENCES) {
  set file [open $report]
  set corner_read ""
  foreach line [split [read $file] \n] {
    if {[regexp {^corner (\S+)$} $line -> corner_read]} {
      continue
    }
    if {[regexp {^reference (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late] && $corner_read eq $corner} {
      dict set targets $clock [list $pin $early $late]
    }
  }
  close $file
}

# The register that the helper takes at this corner, and the amounts that move its early and
# late arrival here onto the project session's (none where both sessions agree)
proc reference {clock} {
  global corner targets
  if {![dict exists $targets $clock]} {
    error "handoff: the project's timing gives no register for $clock at $corner"
  }
  lassign [dict get $targets $clock] pin target_early target_late
  set arrival [handoff_arrival $pin $clock $corner]
  if {![llength $arrival]} {
    error "handoff: no rising $clock edge at $pin"
  }
  lassign $arrival early late
  list $pin [expr {round(($target_early - $early) * 1000) / 1000.0}] \
    [expr {round(($target_late - $late) * 1000) / 1000.0}]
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
    lassign [reference $clock] pin early late
    lappend body "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    lappend body [format "%sset %s_early %.3f" $indent $name $early]
    lappend body [format "%sset %s_late %.3f" $indent $name $late]
    lappend notes [format "%s: %s, early %+.3f ps, late %+.3f ps" $clock $pin $early $late]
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
puts $out "# It serves the corner $corner alone: each budget counts from the clock at the register"
puts $out "# that the project's SDC takes as the mean arrival at that corner, moved by the _early and"
puts $out "# _late amounts where this session reads that register otherwise:"
foreach note $notes {
  puts $out "#   $note"
}
puts $out [join $body \n]
close $out
puts "handoff: [join $notes {; }]"
