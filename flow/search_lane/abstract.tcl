# =============================================================================
# abstract.tcl
# Search lane abstract and timing view of one corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set stage  $::env(ABSTRACT_STAGE)
open_stage $stage $corner

# Stages from 4_cts on have a built tree, and a routed one comes with its
# extracted parasitics.
set routed [file exists $results_dir/$stage.spef]
set tree_built [expr {[scan $stage %d] >= 4}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# The views must not count the slow library's port driver into every arc,
# so set_driving_cell is read as a no-op here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
run_hook abstract

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $results_dir/$stage.spef
} elseif {$tree_built} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
