# Tile floorplan: outline, rows, taps, pins, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/1_synth.v
link_design rdc_tile
source $::env(FLOW_LIB)/netlist.tcl
read_flow_constraints $::env(SDC)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Outline
# The core holds the scan netlist's cell area, grown by what placement and repair add, at
# 70% utilization, in the 52 by 95 shape of the architecture. Width and height snap to
# whole sites and to an even number of rows. The growth is the one measured from the scan
# netlist to the routed tile, taps included: port and tie buffers, the scan_en tree, the
# clock tree, hold buffers and sizing.
set growth 1.07
set utilization 0.70
set aspect [expr {95.0 / 52.0}]
set site_width 0.054
set row_height 0.270

# The core sits four rows inside the die on every side, so the straps end short of the
# pins and the die stays a whole number of sites and row pairs.
set margin 1.08

set scan_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  incr scan_area [$master getArea]
}
set scan_area [expr {double($scan_area) / $unit / $unit}]
set core_area [expr {$scan_area * $growth / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_area / $core_width / $row_height / 2)}]

# The outline of release 1.1 stands while the estimate fills at least 67% of its core,
# the floor of the utilization window. The top's pins, notch and straps are laid out
# around the tile slots, and a tile shrunk with its cells moved the notch's west edge onto
# a supply strap, which shorted eight notch pins (run P23).
set kept_width 44.010
set kept_height 80.460
if {$scan_area * $growth / ($kept_width * $kept_height) >= 0.67} {
  set core_width $kept_width
  set core_height $kept_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: scan netlist %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $scan_area $core_width $core_height $die_width $die_height]

# Gates with a shared input
# They are merged after the outline is counted, and only where the merged gate is no
# wider, because the kit has several merged functions only at a larger drive, and merging
# those took 25 um2 (1%) more area, which the tile's frozen outline and cell area do not
# allow.
merge_shared_inputs 0

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::kit_dir/openRoad/make_tracks.tcl

# Scan flops
puts "scan flops: [scan_swap_flops scan_en]"

# Taps and end caps
# Every cell must lie within 30 um of a tap along both wells, so taps stand 25 um apart.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# The south edge faces the spine in the north tile row, and the south row holds the same
# macro mirrored about the x axis, so every port to the top sits on the south edge, grouped
# by interface, with clk in the middle. A reader's tiles stand p0, p1, p2 from west to east:
# the inputs from the phase before (in_b) face the west neighbour and the inputs from the
# phase after (in_a) face the east one, with the tile's own exchange outputs beside them.
# Exchange pins keep to the southern quarter of the edge, so the link between the two outer
# tiles drops straight into the spine.
proc place_edge_pins {patterns edge layer from to} {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list $bit $name]
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend ports [lindex $entry 1]
    }
  }

  # M4 and M5 share the track pitch and offset
  set track 0.048
  set offset 0.012
  set count [llength $ports]
  set step [expr {max(1, int(($to - $from) / max($count - 1, 1) / $track))}]
  set start [expr {($from + $to) / 2 - ($count - 1) * $step * $track / 2}]
  set start [expr {$offset + $track * round(($start - $offset) / $track)}]
  set place 0
  foreach name $ports {
    set along [expr {$start + $place * $step * $track}]
    switch $edge {
      south {
        set location [list $along 0]
        set size {0.024 0.192}
      }
      east {
        set location [list $::die_width $along]
        set size {0.192 0.024}
      }
      west {
        set location [list 0 $along]
        set size {0.192 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr place
  }
  return $count
}

set south {
  scan_in* scan_en rst_n clk_en lms_restart cfg_we cfg_addr* cfg_data* adc_word* phase_mu*
  clk tile_phase* eq_sample* ted_error* ged_error* sync_hit sync_metric* lms_valid lms_tap*
  lms_data* scan_out*
}
set placed [place_edge_pins $south south M5 2.0 [expr {$die_width - 2.0}]]
set exchange_top [expr {$die_height / 4}]
incr placed [place_edge_pins {xch_interp_in_b* xch_eq_in_b*} west M4 2.0 $exchange_top]
incr placed [place_edge_pins {xch_interp_out* xch_eq_out* xch_interp_in_a* xch_eq_in_a*} east M4 2.0 $exchange_top]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed placed of [llength [$block getBTerms]] ports"
}
source $::env(FLOW_LIB)/pin_keepout.tcl; pin_keepout

# Power grid
# Rails on M1 and M2, straps on M5 and M6, with the M6 straps as the tile's supply pins.
# The top joins them from M7.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Results
report_stage 2_floorplan $reports
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
