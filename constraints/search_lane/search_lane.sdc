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
if {$sdc_mode in {func flow}} {
    set clock_period 7.8125
} else {
    set clock_period 40.0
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
# Port groups
# -----------------------------------------------------------------------------
set hyp_inputs     [get_ports {hyp_valid hyp_doppler[*] hyp_tag[*]}]
set hyp_outputs    [get_ports hyp_credit]
set code_inputs    [get_ports {code_valid code_chips[*]}]
set code_outputs   [get_ports code_credit]
set read_inputs    [get_ports {rd_data_valid rd_data[*]}]
set read_outputs   [get_ports {rd_valid rd_addr[*]}]
set result_inputs  [get_ports pk_credit]
set result_outputs [get_ports {pk_valid pk_tag[*] pk_phase[*] pk_peak[*] pk_second[*]}]
set chain_inputs   [get_ports scan_in[*]]
set chain_outputs  [get_ports scan_out[*]]
set test_controls  [get_ports {test_mode scan_en}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# The weakest drivers and the largest loads that the top's extracted port
# nets put on any instance, the loads with 20% to spare.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X \
    [concat $hyp_inputs $code_inputs $read_inputs $result_inputs $test_controls]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $chain_inputs [get_ports rst_n]]

set_load 0.150 $hyp_outputs
set_load 0.130 $code_outputs
set_load 0.190 $read_outputs
set_load 0.190 $result_outputs
set_load 0.065 $chain_outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Each figure is the top's side of the slowest instance plus 0.2 ns (max), or
# of the quickest less 0.2 ns (min), from the flat timing of both levels. The
# functional groups keep their figures under test, where the top's logic on
# them is the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max  2.95 $hyp_inputs
set_input_delay  {*}$outside -min -0.05 $hyp_inputs
set_output_delay {*}$outside -max  0.56 $hyp_outputs
set_output_delay {*}$outside -min -0.22 $hyp_outputs

set_input_delay  {*}$outside -max  2.97 $code_inputs
set_input_delay  {*}$outside -min  0.01 $code_inputs
set_output_delay {*}$outside -max  1.35 $code_outputs
set_output_delay {*}$outside -min  0.02 $code_outputs

set_input_delay  {*}$outside -max  3.01 $read_inputs
set_input_delay  {*}$outside -min  0.03 $read_inputs
set_output_delay {*}$outside -max  3.59 $read_outputs
set_output_delay {*}$outside -min  0.03 $read_outputs

set_input_delay  {*}$outside -max  1.53 $result_inputs
set_input_delay  {*}$outside -min -0.04 $result_inputs
set_output_delay {*}$outside -max  4.20 $result_outputs
set_output_delay {*}$outside -min -0.16 $result_outputs

# Scan chains: the top's chain ports come in at 3.9 ns in functional mode
# and at 10 ns under test.
if {$sdc_mode in {func flow}} {
    set_input_delay  {*}$outside -max  5.08 $chain_inputs
    set_output_delay {*}$outside -max  5.27 $chain_outputs
} else {
    set_input_delay  {*}$outside -max 11.18 $chain_inputs
    set_output_delay {*}$outside -max 11.37 $chain_outputs
}
set_input_delay  {*}$outside -min -0.09 $chain_inputs
set_output_delay {*}$outside -min -0.02 $chain_outputs

# Test controls: held by case analysis, except scan_en in capture and both
# in flow, where they keep the first budget. The capture figure comes from
# the top's scan_en tree.
if {$sdc_mode eq "capture"} {
    set_input_delay {*}$outside -max 19.87 [get_ports test_mode]
    set_input_delay {*}$outside -min  0.0  [get_ports test_mode]
    set_input_delay {*}$outside -max 13.90 [get_ports scan_en]
    set_input_delay {*}$outside -min  0.65 [get_ports scan_en]
} else {
    set control_budget [expr {$sdc_mode eq "shift" ? 19.87 : 3.78}]
    set_input_delay {*}$outside -max $control_budget $test_controls
    set_input_delay {*}$outside -min 0.0             $test_controls
}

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
    set_input_delay  {*}$outside -max 12.58 [get_ports rst_n]
    set_input_delay  {*}$outside -min  0.48 [get_ports rst_n]
}
