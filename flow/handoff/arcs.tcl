# Timing of the arcs that a Liberty view stands for, on the routed level at one corner

source [file join [file dirname [info script]] session.tcl]

set corner $::env(CORNER)
handoff_session [list $corner]

# The views are written with scan_en left free, as the flow reads its constraints
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Reconvergence credit is left out, so that the path of worst slack is also the one of the
# largest requirement or delay. No arc of a port depends on it.
sta::set_crpr_enabled 0

set out [open $::env(OUT) w]
puts $out "corner $corner"
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clocks $name
  lappend clock_ports $port
  puts $out "clock $name $port [handoff_ps [mean_clock_arrival $name]]"
}

# Conditions at the ports, which the views SDC sets without drivers
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  set object [get_ports $port]
  puts $out "slew $port [handoff_ps [get_property $object slew_max_rise]] [handoff_ps [get_property $object slew_max_fall]]"
}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  set capacitance [sta::port_ext_pin_cap [lindex [get_ports $port] 0] max]
  puts $out "load $port [format %.4f [expr {$capacitance * 1e15}]]"
}

# Setup and hold of each input against each clock, with the SDC's derates. Arrivals come
# from the path itself, which leaves out the offset that a path between clk and axi_clk adds
# at its end.
proc arc_requirement {path_end side} {
  set path [$path_end path]
  set data [expr {[$path arrival] - [[$path start_path] arrival]}]
  set clock [$path_end target_clk_delay]
  set margin [$path_end margin]
  sta::time_sta_ui [expr {$side eq "max" ? $data + $margin - $clock : $clock - $data + $margin}]
}

proc input_arcs {out port clocks} {
  set found 0
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
          -path_delay $side -group_path_count 20 -endpoint_path_count 1]
        set value ""
        foreach path_end $ends {
          incr found
          if {[$path_end is_check]} {
            set requirement [arc_requirement $path_end $side]
            if {$value eq "" || $requirement > $value} {
              set value $requirement
              set endpoint [get_full_name [$path_end pin]]
            }
          } elseif {[$path_end is_output_delay]} {
            puts $out "through $port $clock [get_full_name [$path_end pin]]"
          }
        }
        if {$value ne ""} {
          puts $out "check $port $clock $kind $edge [format %.3f $value] $endpoint"
        }
      }
    }
  }
  return $found
}

set open {}
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if {$port ni $clock_ports && ![input_arcs $out $port $clocks]} {
    lappend open $port
  }
}

# An input that the SDC gives no delay (scan_en) has no arrival, but the view still has its
# arcs. It gets a zero delay against every clock and is timed again. An input with a delay
# and no arcs is one that no register reads.
set undelayed {}
foreach port $open {
  set pin [sta::get_port_pin [lindex [get_ports $port] 0]]
  with_output_to_variable text [list report_arrival $pin]
  if {[regexp {\(\S+ [\^v]\)} $text]} {
    puts $out "unread $port"
    continue
  }
  lappend undelayed $port
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    set add -add_delay
  }
}
foreach port $undelayed {
  puts $out "open $port"
  input_arcs $out $port $clocks
}

# Delays without derates, since the top applies its own to every delay arc of an instance
unset_timing_derate

foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach clock $clocks {
    set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
          -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $ends {
          set delay [sta::time_sta_ui [expr {[[$path_end path] arrival] - $rise}]]
          puts $out "delay $port $clock $side $edge [format %.3f $delay]"
        }
      }
    }
  }
}

# Clock tree, with the internal latency of hardened blocks
foreach clock $clocks source $clock_ports {
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
  set edge ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      puts $out "tree $source $clock min $edge $early"
      puts $out "tree $source $clock max $edge $late"
      lappend found $edge
      set edge ""
    }
  }
  if {[lsort $found] ne {fall rise}} {
    error "handoff: report_clock_latency of $clock gave no latency for both edges"
  }
}
close $out
