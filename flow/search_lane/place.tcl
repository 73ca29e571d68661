# =============================================================================
# place.tcl
# Search lane global and detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_pdn slow
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook place

# The clock tree is to reach the SRAMs this much ahead of the registers, so
# that read data (up to 6.9 ns at the slow corner) meets the next edge.
# Placement times the ideal clock with that offset.
set_clock_latency -$sram_clock_advance [sram_clock_pins]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -overflow $place_overflow

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_input $scan_output $scan_output_buffer

# Every switching port meets a buffer first
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

insert_spares [spare_regions] $spare_clusters $spare_mix $spare_high_pins $spare_tie_fanout $spare_prefix \
  $site_width $row_height

set worst [report_density 3_1_global [lane_bands] {*}$density_bin]
puts [format "density: worst band %.1f%%" [expr {100.0 * $worst}]]
save_stage 3_1_global

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place
report_stage_cells 3_place
report_density 3_place [lane_bands] {*}$density_bin
save_stage 3_place
