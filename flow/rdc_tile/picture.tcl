# Picture of the routed tile, drawn from its DEF

source $::env(FLOW_LIB)/kit.tcl
foreach file [kit_lef_files] {
  read_lef $file
}
read_def $::env(BUILD_DIR)/6_final.def

# About 0.2 um a pixel, small enough for the README
save_image -resolution 0.2 $::env(PICTURE)
