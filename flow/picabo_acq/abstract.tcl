# =============================================================================
# abstract.tcl
# Top level abstract and timing view of one corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, with the lanes read by their Liberty of the same
# corner. With several corners loaded, the fast view took the slow corner's
# clock-to-output.
set corner $::env(CORNER)
open_stage 6_final $corner
set ::clock_tree_built 1

# The view must not count the slow library's port driver into every arc,
# so set_driving_cell is read as a no-op here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
run_hook abstract

set_propagated_clock [all_clocks]
set copy $results_dir/6_final.$corner.spef
scale_spef $results_dir/6_final.spef $copy [rc_factor $corner]
read_spef $copy
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib

# Shapes within 1 um of the edge stay as drawn, so that the pins on the
# west edge keep their access, and the rest of each used layer is closed.
# The chip may mirror the block but not turn it, since its straps and pins
# run in their layers' preferred directions.
if {$corner == "slow"} {
  set lef $results_dir/$design.lef
  write_abstract_lef -edge_detail 1 $lef

  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regsub {(\n  SIZE [^\n]*;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "abstract: no SIZE statement in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
