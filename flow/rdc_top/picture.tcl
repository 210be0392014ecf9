# Picture of the top, drawn from a DEF with the tiles as abstracts

source $::env(FLOW_LIB)/kit.tcl
foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# About 0.5 um a pixel, small enough for the README. The supply nets are left out, since
# the mesh on M8 and M9 would cover everything else.
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
