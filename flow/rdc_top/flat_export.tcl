# One level's placed netlist and estimated parasitics, for flat timing of the two levels

source $::env(FLOW_LIB)/kit.tcl

set corner SS
read_kit $corner
read_lef -library $::env(TILE_LEF)
read_liberty $::env(TILE_LIB_SLOW)
read_db $::env(FLAT_DB)
source $::env(FLOW_LIB)/rc.tcl

set name [[ord::get_db_block] getName]
set out $::env(BUILD_DIR)/flat
file mkdir $out
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $out/$name.v
estimate_parasitics -placement -spef_file $out/${name}_$corner.spef
