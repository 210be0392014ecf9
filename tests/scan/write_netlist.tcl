# Gate netlist of a stage database, without taps, fill and decap
read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(NETLIST)
