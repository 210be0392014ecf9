# Tile session: kit views, wires and the cells the flow may use

source $::env(FLOW_LIB)/kit.tcl
source $::env(FLOW_LIB)/grade.tcl
source $::env(FLOW_LIB)/constraints.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/report.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

# Views are written with one corner loaded, other sessions load both
set corners {SS FF}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
read_kit $corners
source $::env(FLOW_LIB)/rc.tcl
set_dont_use $::kit_dont_use_layout
