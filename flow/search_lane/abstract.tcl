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
  set copy $results_dir/$stage.$corner.spef
  scale_spef $results_dir/$stage.spef $copy [rc_factor $corner]
  read_spef $copy
} elseif {$tree_built} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib

# The top's budget views count the port budget from the mean clock arrival
# at the lane's registers behind its clock pin
set handle [open $results_dir/${design}_$corner.clock w]
puts $handle [format "period %.4f mean %.4f" [get_property [get_clocks clk] period] [mean_clock_arrival clk]]
close $handle

# Shapes within 1 um of the edge stay as drawn, so that the top's router
# reaches the pins. Closing every occupied layer over the whole die buried
# them (no access point at the top), and a band of 5 um let the top's wires
# in beside the lane's own (Metal4 spacing at the top).
#
# The top layer is then closed over the whole die in one piece. Its pieces
# along the edge kept the top's power grid from joining the supply pins of
# the lower, mirrored lanes (a cut-off VSS in the top's grid check).
if {$corner == "slow"} {
  set lef $results_dir/$design.lef
  write_abstract_lef -edge_detail 1 $lef

  lassign [die_size] width height
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set pattern "(\n    LAYER $max_routing_layer ;\n)(?:     RECT \[^\n\]*\n)+(  END\nEND $design)"
  if {![regsub $pattern $text "\\1     RECT  0 0 $width $height ;\n\\2" text]} {
    error "abstract: no $max_routing_layer obstruction in $lef"
  }

  # The top places the lane in R0, MY, MX and R180
  if {![regsub {(\n  SIZE [^\n]*;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "abstract: no SIZE statement in $lef"
  }

  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
