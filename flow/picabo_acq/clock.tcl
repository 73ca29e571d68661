# =============================================================================
# clock.tcl
# Top level clock tree and timing repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_place {*}$timing_corners
read_constraints
set_dont_use $dont_use_cells
run_hook clock

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The lane's mean clock latency behind its pin, from its views
foreach corner $timing_corners {
  set handle [open $::env(LANE_CLOCKS)/search_lane_$corner.clock]
  if {![regexp {^period \S+ mean (\S+)} [read $handle] -> latency]} {
    error "clock: no mean clock latency in $::env(LANE_CLOCKS)/search_lane_$corner.clock"
  }
  close $handle
  dict set lane_latency $corner $latency
}

set srams [detach_sram_clocks]
clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lanes [detach_block_clocks search_lane clk]
estimate_parasitics -placement

set root_net [[[ord::get_db_block] findBTerm clk] getNet]
set advance [mean $sram_clock_window]
hang_sram_clocks $srams $root_net $advance slow $clock_max_fanout $sram_tap_trials \
  $sram_clock_buffers $sram_clock_inverters
hang_block_clocks $lanes $root_net [dict get $lane_latency slow] $lane_clock_offsets slow $clock_max_fanout \
  $lane_tap_trials $lane_clock_buffers $lane_clock_inverters $clock_root_delay_cell $clock_root_delays \
  $lane_clock_tolerance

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
report_block_clocks 4_cts $lanes $lane_latency $timing_corners
save_stage 4_cts
