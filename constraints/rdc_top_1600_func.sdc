# rdc_top, functional mode, 1.6 GHz grade (ps, fF)

# Grade
# The port budgets are the neighbours' delays and stay the same picoseconds in every grade.
set clk_period 625
set adc_budget 240
set analog_budget 270
set detector_budget 340
set reset_budget 340

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-Lite clock
# axi_clk is clk divided by two in the SoC and rises with every other clk
# edge. Both clocks are timed together at that phase, so a transfer between
# the AXI interface and the register file is an ordinary one-period path of clk.
set axi_period [expr {2 * $clk_period}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $clk_period] [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held low
# Shift paths are timed in the shift mode, where scan_en is free.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Core reset
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# ADC words
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$core -max $adc_budget $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# VGA and coarse phase codes
set analog_outputs [get_ports {vga_code* pi_coarse*}]
set_output_delay {*}$core -max $analog_budget $analog_outputs
set_output_delay {*}$core -min 0 $analog_outputs

# Detector bus
set detector_outputs [get_ports det_*]
set_output_delay {*}$core -max $detector_budget $detector_outputs
set_output_delay {*}$core -min 0 $detector_outputs

# AXI4-Lite slave and its reset, half of axi_clk
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max [expr {$axi_period / 2}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {$axi_period / 2}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan chains
# The chains carry nothing while scan_en is low, and the shift mode holds their ports to
# their real budget. Here they get a token 100 ps, because a far tile's chain end is a
# whole spine away from the west edge. Chain 20 holds the AXI interface's flops and the
# others clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max 100 [get_ports {scan_in[20]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$axi -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[20]}]
