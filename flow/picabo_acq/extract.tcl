# =============================================================================
# extract.tcl
# Top level extraction and final timing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# A session of its own, since one that has repaired on global-route wires
# keeps timing some nets on those after an extraction.
open_stage 6_final {*}$timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook extract

# Shorts that the router left are read as connection faults, so that the
# layout still reaches sign-off, which counts them.
set extract_options {}
if {[llength [violating_nets $reports_dir/route_final.rpt]] > 0} {
  set extract_options -allow_connection_faults
}
extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
annotate_extraction $results_dir/6_final.spef $timing_corners

report_stage_timing 6_final
report_stage_cells 6_final
report_clock_tree 6_final $timing_corners
report_sram_clocks 6_final $timing_corners
