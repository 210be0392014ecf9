# rdc_tile, functional mode, 1.6 GHz grade (ps, fF)

# Grade
# Shares of the period used outside the tile, counted from the mean clock arrival at the
# tile's registers
set period 625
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

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan off
# scan_en only selects the scan data of the flops and holds the clock gate open, so it is
# held low in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every input goes straight to a register and every output comes straight from one, so the
# tile needs little of the cycle at its pins. The delays below are the share of the period
# used outside the tile, counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from the top and the siblings, 60% outside
set inputs [get_ports {rst_n clk_en tile_phase* lms_restart cfg_* xch_*_in_* scan_in*}]
set_input_delay {*}$outside -max [expr {$inputs_outside * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

set adc [get_ports adc_word*]
set_input_delay {*}$outside -max [expr {$inputs_outside * $period}] $adc
set_input_delay {*}$outside -min $adc_earliest $adc

# Fractional phase, 75% outside
# The top computes phase_mu in the same cycle as a subtract and saturate behind the
# accumulator copy, then drives it along the spine to three tiles.
set phase [get_ports phase_mu*]
set_input_delay {*}$outside -max [expr {$phase_outside * $period}] $phase
set_input_delay {*}$outside -min $phase_earliest $phase

# Outputs to the top's registers, 60% outside
set outputs [get_ports {eq_sample* sync_* lms_valid lms_tap* lms_data* scan_out*}]
set_output_delay {*}$outside -max [expr {$outputs_outside * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Detector errors, 75% outside
# The top adds the three tiles' errors and shifts the sum before its register.
set errors [get_ports {ted_error* ged_error*}]
set_output_delay {*}$outside -max [expr {$errors_outside * $period}] $errors
set_output_delay {*}$outside -min 0 $errors

# Exchange outputs, 70% outside
# The link between the two outer tiles of a reader runs around the middle tile through
# the spine.
set exchange [get_ports {xch_interp_out* xch_eq_out*}]
set_output_delay {*}$outside -max [expr {$exchange_outside * $period}] $exchange
set_output_delay {*}$outside -min 0 $exchange
