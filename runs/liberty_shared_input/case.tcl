# One AO32x1 with A2 and A3 on one net, timed at SS

source $::env(FLOW_LIB)/kit.tcl

# Only the kit's AO library is needed. Plain sta has no LEF reader, and OpenROAD links
# only after one.
if {[llength [info commands read_lef]]} {
  foreach file [lrange [kit_lef_files] 0 1] {
    read_lef $file
  }
}
read_liberty [lsearch -inline -glob [kit_liberty_files SS] *_AO_LVT_SS_*]
read_verilog [file join [file dirname [info script]] shared_input.v]
link_design shared_input

# Slews and load of u_axi_slave._0700_ in the routed top
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition -rise 67.96 [get_ports b]
set_input_transition -fall 53.61 [get_ports b]
set_load 0.88 [get_ports y]

if {[info exists ::env(CASE_SETTINGS)]} {
  source $::env(CASE_SETTINGS)
}

foreach side {max min} {
  foreach edge {rise fall} {
    set path [find_timing_paths -from [get_ports b] -${edge}_to [get_ports y] -path_delay $side]
    puts [format "case: %s %s %.2f" $side $edge [sta::time_sta_ui [[$path path] arrival]]]
  }
}
