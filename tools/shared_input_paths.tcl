# Worst paths through gates with one net on two inputs, timed input by input and jointly

# laypnr's set_joint_inputs 0 times the two inputs one at a time, as sign-off's OpenSTA
# does, and 1, its default, has them switch together. Every path is timed both ways on the
# final database, its SPEF and the functional SDC, setup at SS and hold at FF.
set level $::env(LEVEL)
source flow/$level/setup.tcl
source $::env(FLOW_LIB)/netlist.tcl

read_db $build/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set margin $::env(MARGIN)
set count $::env(PATHS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set checks {setup max SS hold min FF}
set ways {input 0 joint 1}

# Gates and their shared pins
set gates {}
set gate_of [dict create]
set all_pins {}
foreach inst [shared_input_gates] {
  set name [$inst getName]
  dict for {net pins} [shared_input_pins $inst] {
    set pin_names [lmap pin $pins { string cat $name / $pin }]
    lappend gates [list $name [[$inst getMaster] getName] [$net getName] $pin_names]
    foreach pin $pin_names {
      dict set gate_of $pin $name
      lappend all_pins $pin
    }
  }
}
set gate_count [llength [lsort -unique [lmap gate $gates { lindex $gate 0 }]]]
puts "shared inputs: $gate_count gates in $level, [llength $gates] nets on two or more inputs of one gate"

# The worst slack, in ps, of the paths through these pins, or {} where none is timed
proc worst_slack {pins delay scene args} {
  set worst {}
  foreach end [find_timing_paths -through [get_pins $pins] -path_delay $delay -scenes $scene \
                 -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  format %.2f $slack
}

# A path's start or end as -from and -to take it: the port, or else the pin's cell for a
# start and the pin itself for an end
proc terminal {name side} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins $name]
  expr {$side eq "from" ? [get_cells -of_objects $pin] : $pin}
}

# Each gate's worst slack, both ways
set gate_slacks [dict create]
dict for {way joint} $ways {
  set_joint_inputs $joint
  foreach gate $gates {
    lassign $gate name cell net pins
    foreach {check delay scene} $checks {
      dict set gate_slacks "$name $net" $check $way [worst_slack $pins $delay $scene]
    }
  }
}

set table [open $out_dir/shared_input_gates.tsv w]
puts $table [join {instance cell net pins setup_SS_input_ps setup_SS_joint_ps hold_FF_input_ps hold_FF_joint_ps} \t]
foreach gate [lsort -index 0 -dictionary $gates] {
  lassign $gate name cell net pins
  set row [list $name $cell $net [join [lmap pin $pins { file tail $pin }] ,]]
  foreach {check delay scene} $checks {
    foreach way {input joint} {
      lappend row [slack_text [dict get $gate_slacks "$name $net" $check $way]]
    }
  }
  puts $table [join $row \t]
}
close $table

# Worst paths to distinct endpoints through any such gate
# Each way picks its own worst paths, and every path it picks is then timed the other way
# from the same start, through the same shared pins, to the same end.
set report [open $out_dir/shared_input_paths.rpt w]
set missed [dict create]
set untimed 0
set summary {}
puts $report "$level: $gate_count gates with one net on two inputs, paths through them, margin $margin ps"
foreach {check delay scene} $checks {
  set worst [dict create input {} joint {}]
  dict for {way joint} $ways {
    set other [expr {$way eq "input" ? "joint" : "input"}]
    set_joint_inputs $joint
    set rows {}
    if {[llength $all_pins]} {
      set ends [find_timing_paths -through [get_pins $all_pins] -path_delay $delay -scenes $scene \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    } else {
      set ends {}
    }
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set through {}
      foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        if {[dict exists $gate_of $pin]} {
          set through $pin
          break
        }
      }
      if {$through eq ""} {
        error "shared inputs: a path to $finish passes none of the shared pins"
      }
      set name [dict get $gate_of $through]
      lappend rows [list $start $name [file tail $through] $finish [get_property $end slack]]
    }

    # The same paths the other way
    set_joint_inputs [dict get $ways $other]
    set timed {}
    foreach row $rows {
      lassign $row start name pin finish slack
      set pins [lmap {pin_name owner} $gate_of { expr {$owner eq $name ? $pin_name : [continue]} }]
      set other_slack [worst_slack $pins $delay $scene -from [terminal $start from] -to [terminal $finish to]]
      lappend timed [concat $row [list $other_slack]]
    }

    puts $report ""
    puts $report "$check at $scene, the $count worst paths timed [expr {$way eq "input" ? "input by input" : "jointly"}]"
    puts $report [format "%-9s %-9s %-6s %s" input joint margin "path (start, gate/pin, end)"]
    foreach row $timed {
      lassign $row start name pin finish slack other_slack
      set input_slack [expr {$way eq "input" ? $slack : $other_slack}]
      set joint_slack [expr {$way eq "joint" ? $slack : $other_slack}]
      set met 1
      foreach value [list $input_slack $joint_slack] {
        if {$value eq ""} {
          incr untimed
          set met 0
        } elseif {$value < $margin} {
          set met 0
        }
      }
      if {!$met} {
        dict set missed "$check $start $name $finish" 1
      }
      puts $report [format "%-9s %-9s %-6s %s %s/%s %s" [slack_text $input_slack] [slack_text $joint_slack] \
        [expr {$met ? "met" : "MISSED"}] $start $name $pin $finish]
      foreach {kind value} [list input $input_slack joint $joint_slack] {
        if {$value ne "" && ([dict get $worst $kind] eq "" || $value < [dict get $worst $kind])} {
          dict set worst $kind $value
        }
      }
    }
    if {![llength $timed]} {
      puts $report "no timed path"
    }
  }
  lappend summary [format "%s %s worst %s input by input, %s jointly" $check $scene \
    [slack_text [dict get $worst input]] [slack_text [dict get $worst joint]]]
}

# The worst path of each check in full, both ways
foreach {check delay scene} $checks {
  dict for {way joint} $ways {
    set_joint_inputs $joint
    puts $report ""
    puts $report "Worst $check path at $scene through a shared input, timed [expr {$joint ? "jointly" : "input by input"}]"
    if {[llength $all_pins]} {
      with_output_to_variable text {
        report_checks -through [get_pins $all_pins] -path_delay $delay -scenes $scene \
          -format full_clock_expanded -digits 2
      }
      puts $report $text
    }
  }
}
close $report

set misses [dict size $missed]
set verdict [expr {$misses ? "FAIL" : "PASS"}]
set line "$verdict  shared-input paths $level: $gate_count gates, [join $summary {; }] (ps), $misses paths below $margin ps"
if {$untimed} {
  append line ", $untimed slacks not found"
}
puts $line
set file [open $out_dir/shared_input_paths.summary w]
puts $file $line
close $file
if {$misses} {
  exit 1
}
