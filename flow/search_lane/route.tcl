# =============================================================================
# route.tcl
# Search lane detailed route, repair on extracted wires and fill
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_1_grt {*}$timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook route

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/5_2_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -verbose 1
save_stage 5_2_route

# -----------------------------------------------------------------------------
# ECO on the router's last violations
# -----------------------------------------------------------------------------

# The nets still in violation lose their wires and are routed again. What is
# left after that is reported, and extraction then reads the shorts as
# connection faults, so that the layout goes on to sign-off, which counts them.
set violations [reroute_violations $reports_dir/5_3_eco $eco_rounds $min_routing_layer $max_routing_layer]
set extract_options [expr {$violations > 0 ? "-allow_connection_faults" : ""}]

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# Setup and hold read worse on extracted wires than on global routes, so one
# round of repair follows with the touched nets routed again. The timing
# repair would work on global-route wires here and take the detailed wires
# off every net that it touches (5,310 in one run), so the slow nets get
# buffers and the memory pins delay cells, both judged on the extraction.
extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
annotate_extraction $results_dir/5_2_route.spef $timing_corners
report_stage_timing 5_2_route
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss  [expr {[sta::worst_slack -min] < 0}]
if {$setup_miss || $hold_miss} {
  # The incremental route times by its own estimates, so the repair is
  # given the extraction again.
  global_route -start_incremental
  extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
  annotate_extraction $results_dir/5_2_route.spef $timing_corners
  if {$setup_miss} {
    buffer_slow_nets $slew_limit $slew_buffer_cell
  }
  if {$hold_miss} {
    pad_hold_pins $hold_margin $hold_pad_cell $hold_pad_delay
  }
  detailed_placement
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports_dir/5_3_repair.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -verbose 1
  set violations [reroute_violations $reports_dir/5_4_eco $eco_rounds $min_routing_layer $max_routing_layer]
}

check_antennas -report_file $reports_dir/5_3_repair.antenna.rpt

save_stage 5_5_route
