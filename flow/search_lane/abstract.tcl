# =============================================================================
# abstract.tcl
# Search lane abstract and timing view of one corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
open_stage $::env(ABSTRACT_STAGE) $corner

# The views must not count the slow library's port driver into every arc,
# so set_driving_cell is read as a no-op here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
run_hook abstract

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
