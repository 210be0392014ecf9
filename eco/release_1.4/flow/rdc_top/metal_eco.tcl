# Release 1.4 ordering change of the AXI slave, in metal only on 1.3's routed top

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $::env(START_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "ECO-ERROR: $message"
  exit 1
}

# Queries
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register {name} {
  set inst [[ord::get_db_block] findInst "u_axi_slave.$name\$_DFFE_PP_"]
  if {$inst eq "NULL"} {
    fail "no register u_axi_slave.$name"
  }
  return [[$inst findITerm QN] getNet]
}

# The one cell of the given kind that reads every net in the list
proc reader_of {nets pattern} {
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? [$other getNet] : [continue]} }]
    set all 1
    foreach net $nets {
      if {[lsearch -exact $inputs $net] < 0} {
        set all 0
      }
    }
    if {$all && [lsearch -exact $found $inst] < 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] cells $pattern read [lmap net $nets {$net getName}]"
  }
  return [lindex $found 0]
}

proc inverted {net} {
  output_net [reader_of [list $net] INVx*]
}

# Pin of the register's next-state gate, through the hold buffers ahead of D
proc next_state_pin {name pin} {
  set net [[[[ord::get_db_block] findInst "u_axi_slave.$name\$_DFFE_PP_"] findITerm D] getNet]
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$inst findITerm $pin]
}

# Changed logic
# The slave's registers keep their synthesized names, so each point of the change is found
# from the registers' outputs. The register file's acknowledges are compared with the
# requests in the done terms, and core_reset appears only inverted (its QN). The change
# reads no net with wiring on M5 or above (the two resets' outputs have some), because
# rerouting such a net would change those layers.
set aw_held_n [register aw_held]
set w_held_n [register w_held]
set write_busy_n [register write_busy]
set read_busy_n [register read_busy]
set core_reset_n [[[$block findInst {u_axi_slave.core_reset$_DFF_P_}] findITerm QN] getNet]
set axi_reset_n [[[$block findInst {u_axi_slave.axi_reset$_DFF_P_}] findITerm QN] getNet]

set aw_held [inverted $aw_held_n]
set w_held [inverted $w_held_n]
set write_busy [inverted $write_busy_n]
set read_busy [inverted $read_busy_n]
set axi_reset [inverted $axi_reset_n]
set write_done [output_net [reader_of [list $write_busy $core_reset_n] AND3*]]
set write_done_n [inverted $write_done]
set read_done [output_net [reader_of [list $read_busy $core_reset_n] AND3*]]
set read_done_n [inverted $read_done]

# The complement of write_issue: no W, no AW, or a write in progress. Its inputs give the
# handshakes' complements, and its last input is where the write's new term goes in.
set write_issue_gate [reader_of [list $w_held_n $aw_held_n $write_busy] AO221*]
set write_issue_n [output_net $write_issue_gate]
set w_handshake_n [[$write_issue_gate findITerm A2] getNet]
set aw_handshake_n [[$write_issue_gate findITerm B2] getNet]
set write_issue_busy_pin [$write_issue_gate findITerm C]
if {[$write_issue_busy_pin getNet] ne $write_busy} {
  fail "the write issue's last input is not write_busy"
}

# The read's write term: no write held, in progress or arriving
set write_open_n [output_net [reader_of [list $aw_held_n $w_held_n $write_busy_n] AND5*]]

# The abort of 1.3: core_reset with any part of a write
set write_abort_n [output_net [reader_of [list $write_busy_n $w_held_n $aw_held_n $core_reset_n] AO31*]]

# The clear term of the held halves
set held_keep_pins [list [next_state_pin aw_held A2] [next_state_pin w_held A2]]
foreach iterm $held_keep_pins {
  if {![string match AO21* [[[$iterm getInst] getMaster] getName]]} {
    fail "the held halves' next state is not an AO21"
  }
}

set points {aw_held w_held write_busy read_busy axi_reset write_done write_done_n read_done read_done_n
  w_handshake_n aw_handshake_n write_issue_n write_open_n write_abort_n}
set out [open $reports/eco_points.txt w]
foreach point $points {
  puts $out [format "%-14s %s" $point [[set $point] getName]]
}
close $out

# Patch
# Gates of the change, each as function, output net name and input nets. The mapping
# follows the patched RTL's equations, written over the points above:
#   write_issue' = write_issue & (!read_busy | read_done), by a new last input of the
#                  complement's gate: write_busy | read_busy & !read_done
#   read term'   = !write_busy & !(both halves here or arriving)
#   write_abort' = core_reset & (write_busy | aw_held & w_held), that is 1.3's abort
#                  (core_reset & any part of a write) & (write_busy | aw_held & w_held)
#   held keep'   = !(axi_reset | write_done | write_abort')
# The read term leaves out the new write term, because a read can only be issued with
# read_busy low, where write_issue' equals write_issue. That keeps the register file's
# read acknowledge, a clk path, off the read's issue and its coefficient select.
set gates [list \
  read_free    nand2 [list $read_busy $read_done_n] \
  issue_block  nand2 [list $write_busy_n eco_read_free] \
  halves       aoi22 [list $w_held_n $w_handshake_n $aw_held_n $aw_handshake_n] \
  write_idle   nor2  [list $write_busy eco_halves] \
  both_n       nand2 [list $aw_held $w_held] \
  abort_n      ao22  [list $write_busy_n eco_both_n $write_abort_n $write_abort_n] \
  abort        inv   [list eco_abort_n] \
  no_clear     nor2  [list $axi_reset $write_done] \
  clear        inv   [list eco_no_clear] \
  keep         nor2  [list eco_clear eco_abort]]

# Pins that move to the new nets: the write issue's busy input, the read's write term,
# the abort and the held halves' keep
set moves [list $write_issue_busy_pin eco_issue_block]
foreach iterm [$write_open_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend moves $iterm eco_write_idle
  }
}
foreach iterm [$write_abort_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend moves $iterm eco_abort_n
  }
}
foreach iterm $held_keep_pins {
  lappend moves $iterm eco_keep
}

# Spares
# Each gate takes the nearest free spare of its function to the cells it connects, a gate
# of the change counting at the spare already taken for it. A spare is free while its
# output is open.
set placed {}
proc centre {nets} {
  global placed
  set xs {}
  set ys {}
  foreach net $nets {
    if {[string match eco_* $net]} {
      if {[dict exists $placed $net]} {
        lassign [dict get $placed $net] x y
        lappend xs $x
        lappend ys $y
      }
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set used {}
set spare_of {}
foreach {name kind inputs} $gates {
  set nets $inputs
  foreach {iterm target} $moves {
    if {$target eq "eco_$name"} {
      lappend nets [$iterm getNet]
    }
  }
  lassign [centre $nets] cx cy
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]] || [lsearch -exact $used $inst] >= 0} {
      continue
    }
    if {[output_net $inst] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind for $name"
  }
  lappend used $best
  dict set spare_of $name $best
  dict set placed eco_$name [$best getLocation]
  puts [format "eco: %-11s %-6s %-32s %6.1f um from its cells" $name $kind [$best getName] [expr {double($best_distance) / $unit}]]
}

# Reconnection
# Each spare leaves its group's tie net and drives a new net. The spares and the tie nets
# are dont_touch, which the database also applies to connecting them, so the flag is taken
# off for the change and set again after it.
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

foreach {name kind inputs} $gates {
  set net [odb::dbNet_create $block eco_$name]
  touch $net
}

foreach {name kind inputs} $gates {
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  if {[llength $pins] != [llength $inputs]} {
    fail "[$inst getName] has [llength $pins] inputs, $name needs [llength $inputs]"
  }
  foreach iterm $pins input $inputs {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    touch $tie
    $iterm disconnect
    set net [expr {[string match eco_* $input] ? [$block findNet $input] : $input}]
    $iterm connect $net
    touch $net
    $tie setDoNotTouch 1
  }
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  $output connect [$block findNet eco_$name]
  $inst setDoNotTouch 1
}

foreach {iterm target} $moves {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $target]
}

# Gates of 1.3 whose every reader moved drive nothing now. Their outputs are opened like a
# spare's, and their nets removed.
set opened {}
set removed {}
foreach net [list $write_open_n] {
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $readers] || [llength [$net getBTerms]]} {
    fail "[$net getName] still has readers"
  }
  foreach iterm [$net getITerms] {
    lappend opened [[$iterm getInst] getName]
    $iterm disconnect
  }
  set touched [lsearch -all -inline -not -exact $touched $net]
  lappend removed [$net getName]
  odb::dbNet_destroy $net
}

# Rerouted nets
# Every net whose pins changed loses its wiring, and the routing session routes these alone.
set out [open $build/eco_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out [$net getName]
}
close $out

set out [open $reports/eco_spares.txt w]
foreach {name kind inputs} $gates {
  set inst [dict get $spare_of $name]
  lassign [$inst getLocation] x y
  puts $out [format "%-11s %-6s %-32s %-26s %8.3f %8.3f" eco_$name $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
puts $out "opened [join $opened { }]"
close $out
# Nets removed with their wiring, which count among the nets whose wiring the change touches
set out [open $reports/eco_removed_nets.txt w]
foreach name $removed {
  puts $out $name
}
close $out
puts "eco: [expr {[llength $gates] / 3}] spares used, [expr {[llength $moves] / 2}] pins moved, [llength $touched] nets to reroute, outputs opened on [join $opened { }], nets removed: [join $removed { }]"

write_db $build/7_1_connect.odb
write_def $build/7_1_connect.def
