# =============================================================================
# global_route.tcl
# Search lane global route, repair and antennas
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 4_cts {*}$timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook global_route

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports_dir/5_1_grt.congestion.rpt
clear_route_markers
global_route -congestion_report_file $reports_dir/5_1_grt.congestion.rpt -verbose {*}$global_route_args
report_overflow first $reports_dir/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_routed

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

clear_route_markers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental {*}$global_route_args

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/5_1_grt.antenna.rpt

# -----------------------------------------------------------------------------
# Routes for detailed routing
# -----------------------------------------------------------------------------

settle_overflow $reports_dir/5_1_grt.congestion.rpt $overflow_rounds $global_route_args

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_stage_cells 5_1_grt
save_stage 5_1_grt
