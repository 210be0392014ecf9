# Top power grid
# The top's rows get rails on M1 and M2 and straps on M5 and M6, as in the tile. M7
# straps run across everything and pick up both those M6 straps and the tiles' M6 supply
# pins, and the M8 and M9 mesh above carries the supply from the block's M9 pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0

# Column c
# The M5 pair that falls at the west side of column c overlaps the halo of the tile beside
# it, so pdngen drops it along the tile's whole height, and the column's rows would reach
# M5 only at their east end, 5 um from the clock buffers and port registers at their west
# end. One more pair goes a third of the way from the rows' west end to that east pair,
# whole M5 tracks from it, and runs the height of the die.
set strap_track 0.048
set column_west [tcl::mathfunc::max {*}[lmap row [$block getRows] {
  lassign [$row getOrigin] x y
  expr {$y < [dbu $notch_y] ? $x / double($unit) : [continue]}
}]]
set column_east_strap [expr {$margin + $strap_offset \
  + $strap_pitch * ceil(($column_west - $margin - $strap_offset) / $strap_pitch)}]
set column_strap [expr {$column_east_strap \
  - $strap_track * round(($column_east_strap - $column_west) * 2 / 3 / $strap_track)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$column_strap - $margin}] -number_of_straps 1

# Via pitches
# pdngen's own via arrays put V6 cuts closer than the deck's 45 nm spacing and V8 cuts
# closer than the GDS writer accepts, so the cut pitch is given for each joint above M6,
# V7 taking that of V6.
set upper_cut_pitch 0.078
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Their M6 supply straps meet the M7 straps above them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rdc_tile \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $upper_cut_pitch

pdngen
