# =============================================================================
# search_lane.sdc
# Search lane constraints shared by every mode
# =============================================================================
# The mode file sets sdc_mode to func, capture, shift or flow. The flow mode
# runs at the functional period and leaves scan_en and test_mode free, so that
# placement and repair see the shift paths too.
if {![info exists sdc_mode] || $sdc_mode ni {func capture shift flow}} {
    error "search_lane.sdc: set sdc_mode to func, capture, shift or flow first"
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# Each side of a register-to-register path across the lane boundary gets half
# the period less half the setup uncertainty as its first port budget.
if {$sdc_mode in {func flow}} {
    set clock_period 7.8125
    set port_budget  3.78
} else {
    set clock_period 40.0
    set port_budget  19.87
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode: reset synchronizer in use and scan muxes on the data path
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "capture"} {
    # Capture mode: reset bypassed, scan_en stays free so its fall is timed
    set_case_analysis 1 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Shift mode: reset bypassed and every scan mux on the chain input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hyp_inputs  [get_ports {hyp_valid hyp_doppler[*] hyp_tag[*]}]
set hyp_outputs [get_ports hyp_credit]
set_input_delay  {*}$outside -max $port_budget $hyp_inputs
set_input_delay  {*}$outside -min 0.0          $hyp_inputs
set_output_delay {*}$outside -max $port_budget $hyp_outputs
set_output_delay {*}$outside -min 0.0          $hyp_outputs

set code_inputs  [get_ports {code_valid code_chips[*]}]
set code_outputs [get_ports code_credit]
set_input_delay  {*}$outside -max $port_budget $code_inputs
set_input_delay  {*}$outside -min 0.0          $code_inputs
set_output_delay {*}$outside -max $port_budget $code_outputs
set_output_delay {*}$outside -min 0.0          $code_outputs

set read_inputs  [get_ports {rd_data_valid rd_data[*]}]
set read_outputs [get_ports {rd_valid rd_addr[*]}]
set_input_delay  {*}$outside -max $port_budget $read_inputs
set_input_delay  {*}$outside -min 0.0          $read_inputs
set_output_delay {*}$outside -max $port_budget $read_outputs
set_output_delay {*}$outside -min 0.0          $read_outputs

set result_inputs  [get_ports pk_credit]
set result_outputs [get_ports {pk_valid pk_tag[*] pk_phase[*] pk_peak[*] pk_second[*]}]
set_input_delay  {*}$outside -max $port_budget $result_inputs
set_input_delay  {*}$outside -min 0.0          $result_inputs
set_output_delay {*}$outside -max $port_budget $result_outputs
set_output_delay {*}$outside -min 0.0          $result_outputs

set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports scan_out[*]]
set_input_delay  {*}$outside -max $port_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $port_budget $test_outputs
set_output_delay {*}$outside -min 0.0          $test_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
if {$sdc_mode in {func flow}} {
    # rst_n is asynchronous here and only reaches the synchronizer's clear pins
    # (and the test bypass in flow mode), so it gets a one-period bound instead
    # of a port budget, and removal is not checked.
    set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
} else {
    # Under test the synchronizer is bypassed and the tester drives rst_n on
    # the scan clock, so recovery and removal are timed as for any input.
    set_input_delay  {*}$outside -max $port_budget [get_ports rst_n]
    set_input_delay  {*}$outside -min 0.0          [get_ports rst_n]
}
