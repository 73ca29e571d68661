# =============================================================================
# route.tcl
# Top level detailed route, repair on extracted wires and fill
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
# Repair on extracted wires
# -----------------------------------------------------------------------------

# Hold into the SRAMs reads worse on extracted wires than on global routes,
# so one round of repair follows with the touched nets routed again.
extract_parasitics -ext_model_file $rcx_rules
report_stage_timing 5_2_route
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/5_3_repair.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports_dir/5_3_repair.antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 6_final
write_verilog $results_dir/6_final.v

# -----------------------------------------------------------------------------
# Final timing
# -----------------------------------------------------------------------------

# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/6_final.spef
report_stage_timing 6_final
report_stage_cells 6_final
report_clock_tree 6_final $timing_corners
report_sram_clocks 6_final $timing_corners
