# =============================================================================
# picabo_acq.sdc
# Top-level constraints shared by every mode
# =============================================================================
# The mode file sets sdc_mode to func, capture, shift or flow. The flow mode
# runs at the functional period and leaves scan_en and test_mode free, so that
# placement and repair see the shift paths too.
if {![info exists sdc_mode] || $sdc_mode ni {func capture shift flow}} {
    error "picabo_acq.sdc: set sdc_mode to func, capture, shift or flow first"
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
    # Functional mode: reset synchronizers in use and scan muxes on the data path
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "capture"} {
    # Capture mode: resets bypassed, scan_en stays free so its fall is timed
    set_case_analysis 1 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Shift mode: resets bypassed and every scan mux on the chain input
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
# The sample front end is adjacent, the navigation processor is across the
# die, and every port gets 10 ns under test.
if {$sdc_mode in {func flow}} {
    set sample_budget  3.1
    set command_budget 3.9
    set result_budget  3.9
    set other_budget   3.9
} else {
    set sample_budget  10.0
    set command_budget 10.0
    set result_budget  10.0
    set other_budget   10.0
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set sample_inputs  [get_ports {smp_tdata[*] smp_tvalid smp_tuser}]
set sample_outputs [get_ports smp_tready]
set_input_delay  {*}$outside -max $sample_budget $sample_inputs
set_input_delay  {*}$outside -min 0.0            $sample_inputs
set_output_delay {*}$outside -max $sample_budget $sample_outputs
set_output_delay {*}$outside -min 0.0            $sample_outputs

set command_inputs  [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast}]
set command_outputs [get_ports cmd_tready]
set_input_delay  {*}$outside -max $command_budget $command_inputs
set_input_delay  {*}$outside -min 0.0             $command_inputs
set_output_delay {*}$outside -max $command_budget $command_outputs
set_output_delay {*}$outside -min 0.0             $command_outputs

set result_inputs  [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay  {*}$outside -max $result_budget $result_inputs
set_input_delay  {*}$outside -min 0.0            $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0.0            $result_outputs

# The flow times the test controls from the edge itself. Their own budget is
# 10 ns of the 40 ns scan period, more than the functional period holds, and a
# functional budget here would send repair after their trees into every flop.
# The chain inputs keep their functional budget, which the lanes' views time.
set test_controls [get_ports {test_mode scan_en}]
set chain_inputs  [get_ports scan_in[*]]
set test_outputs  [get_ports scan_out[*]]
if {$sdc_mode eq "flow"} {
    set control_budget 0.0
} else {
    set control_budget $other_budget
}
set_input_delay  {*}$outside -max $control_budget $test_controls
set_input_delay  {*}$outside -min 0.0             $test_controls
set_input_delay  {*}$outside -max $other_budget   $chain_inputs
set_input_delay  {*}$outside -min 0.0             $chain_inputs
# The layout's stages see the lanes as views, so the top's ports count from
# a register of the top, which arrives about 0.33 ns after the register near
# the mean of every register, lanes included, that the flat timing and the
# lanes' port budget count from at the slow corner. The chain outputs, which
# the lanes drive straight, are bound by that budget and are therefore timed
# 0.15 ns tighter in the layout.
# At the fast corner the same register of the top arrives about 0.12 ns
# after the flat timing's reference, so the layout held the chain outputs'
# earliest figure that much above the lanes' budget, and its hold repair
# padded them with delay that their latest figure then lacked. Their
# earliest figure is therefore held 0.1 ns looser in the layout.
if {$sdc_mode eq "flow"} {
    set chain_output_budget [expr {$other_budget + 0.15}]
    set chain_output_floor  0.1
} else {
    set chain_output_budget $other_budget
    set chain_output_floor  0.0
}
set_output_delay {*}$outside -max $chain_output_budget $test_outputs
set_output_delay {*}$outside -min $chain_output_floor  $test_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # rst_n is asynchronous here and only reaches the synchronizers' clear pins,
    # so it gets a one-period bound instead of a port budget, and removal is
    # not checked.
    set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
} elseif {$sdc_mode eq "flow"} {
    # The layout times rst_n from the clock edge, as it does the test controls,
    # so that its paths to the lanes keep the lanes' budget under test, which
    # the lanes' budget views state, and recovery and removal at the top's own
    # registers are timed as under test.
    set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
    # Under test the synchronizers are bypassed and the tester drives rst_n on
    # the scan clock, so recovery and removal are timed as for any input.
    set_input_delay  {*}$outside -max $other_budget [get_ports rst_n]
    set_input_delay  {*}$outside -min 0.0           [get_ports rst_n]
}
