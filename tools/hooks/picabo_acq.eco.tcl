# =============================================================================
# picabo_acq.eco.tcl
# Routed-timing repair of the ECO stage
# =============================================================================

# Sourced inside a procedure, so the flow's settings are read as globals.
# Setup slack beyond the margin is given back for power in the first round.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin -recover \
  -extract_args [list -ext_model_file $::eco_rules]
