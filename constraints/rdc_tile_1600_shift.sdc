# rdc_tile, scan shift, 1.6 GHz grade (ps, fF)

# Grade
# The same shares as in the functional mode, at the shift period
set period 5000
set inputs_outside 0.60
set phase_outside 0.75
set outputs_outside 0.60
set errors_outside 0.75
set exchange_outside 0.70

# Earliest arrivals from the top's registers, in ps at FF (review row S3)
# The phase and the ADC words come from the top's registers through at most one gate, and
# the flat run of release 1.4's layout read their fastest arrivals at the tile's pins 17.8 ps
# (phase_mu, from a phase_acc_fanout register through one AOI21 and a buffer) and 15.5 ps
# (adc_word, from an ADC relay register) after the tile registers' clock. With 0 here, hold
# repair put two buffers on the phase_mu paths, which are the tile's worst setup paths. The
# flat timing run holds the boundary in both directions.
set phase_earliest 15
set adc_earliest 12

# Shift clock, 200 MHz on the core clock port
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan on
# scan_en selects the scan data of every flop and holds the clock gate open while the
# chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain ends and the other inputs, 60% outside
set inputs [get_ports {scan_in* rst_n clk_en tile_phase* lms_restart cfg_* xch_*_in_*}]
set_input_delay {*}$outside -max [expr {$inputs_outside * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

set adc [get_ports adc_word*]
set_input_delay {*}$outside -max [expr {$inputs_outside * $period}] $adc
set_input_delay {*}$outside -min $adc_earliest $adc

set phase [get_ports phase_mu*]
set_input_delay {*}$outside -max [expr {$phase_outside * $period}] $phase
set_input_delay {*}$outside -min $phase_earliest $phase

set outputs [get_ports {scan_out* eq_sample* sync_* lms_valid lms_tap* lms_data*}]
set_output_delay {*}$outside -max [expr {$outputs_outside * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

set errors [get_ports {ted_error* ged_error*}]
set_output_delay {*}$outside -max [expr {$errors_outside * $period}] $errors
set_output_delay {*}$outside -min 0 $errors

set exchange [get_ports {xch_interp_out* xch_eq_out*}]
set_output_delay {*}$outside -max [expr {$exchange_outside * $period}] $exchange
set_output_delay {*}$outside -min 0 $exchange
