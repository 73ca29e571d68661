# =============================================================================
# clock.tcl
# Search lane clock tree and timing repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_place {*}$timing_corners
read_constraints
set_dont_use $dont_use_cells
run_hook clock

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set srams [detach_sram_clocks]
clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set root_net [[[ord::get_db_block] findBTerm clk] getNet]
set advance [mean $sram_clock_window]
hang_sram_clocks $srams $root_net $advance slow $clock_max_fanout $sram_tap_trials \
  $sram_clock_buffers $sram_clock_inverters

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_1_tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 4_cts
report_stage_cells 4_cts
report_clock_tree 4_cts $timing_corners
report_sram_clocks 4_cts $timing_corners
save_stage 4_cts
