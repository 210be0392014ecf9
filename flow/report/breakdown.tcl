# Clock arrivals and hold paths of one level at one corner, for checks/breakdown.py

source [file join [file dirname [info script]] .. handoff session.tcl]

set corner $::env(CORNER)
handoff_session [list $corner]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "corner $corner"
puts $out "sdc $::env(SDC)"
puts $out "def $::env(DEF)"
puts $out "spef $::env(SPEF)"

# Rising arrival in ps, early then late, or the falling one where no rising edge arrives
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    set early [get_property $pin arrival_min_fall]
    set late [get_property $pin arrival_max_fall]
  }
  if {![string is double -strict $late] || abs($late) > 1e6} {
    return "none none"
  }
  format "%.3f %.3f" $early $late
}

# Clock sinks
# Register clock pins, clock gate inputs and the tiles' clock pins. The tiles are timed
# from their Liberty views, so their flops are added from the tile's own session.
set sinks [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend sinks [get_pins [get_full_name $cell]/CLK]
}
if {[info exists ::env(MACRO)]} {
  foreach cell [get_cells -quiet -filter "ref_name == $::env(MACRO)" *] {
    lappend sinks [get_pins [get_full_name $cell]/$::env(MACRO_CLOCK_PIN)]
  }
}
foreach pin $sinks {
  puts $out "sink [get_full_name $pin] [arrivals $pin]"
}

# Worst hold paths
# Each path gives its launch and capture clock paths from the source on, so the last pin
# that the two share is where they part. The arrivals there and at both clock pins give
# the reconvergence credit and the late-early spread that the uncommon parts keep.
set count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 0}]
if {$count > 0} {
  set ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach end $ends {
    set data [lreverse [[$end path] pins]]
    set launch {}
    foreach pin $data {
      lappend launch $pin
      if {[get_property $pin is_register_clock]} {
        break
      }
    }
    if {![get_property [lindex $launch end] is_register_clock]} {
      set launch {}
    }
    set capture_path [$end target_clk_path]
    set capture [expr {$capture_path eq "NULL" ? [list [$end pin]] : [lreverse [$capture_path pins]]}]
    set common ""
    foreach a $launch b $capture {
      if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
        break
      }
      set common $a
    }
    set launch_pin [expr {[llength $launch] ? [lindex $launch end] : [lindex $data 0]}]
    set start [lindex $data [llength $launch]]
    lappend found [list [format %.3f [sta::time_sta_ui [$end slack]]] [get_name [$end target_clk]] \
      $start [lindex $data end] $launch_pin [lindex $capture end] $common]
  }

  # Arrivals are read once every path is taken, since a query can clear the path ends
  set index 0
  foreach path $found {
    lassign $path slack clock start endpoint launch_pin capture_pin common
    set fields [list hold $index $slack $clock [get_full_name $start] [get_full_name $endpoint] \
      [get_full_name $launch_pin] {*}[arrivals $launch_pin] [get_full_name $capture_pin] {*}[arrivals $capture_pin]]
    if {$common eq ""} {
      lappend fields none none none
    } else {
      lappend fields [get_full_name $common] {*}[arrivals $common]
    }
    puts $out [join $fields "\t"]
    incr index
  }
}
puts $out "end"
close $out
