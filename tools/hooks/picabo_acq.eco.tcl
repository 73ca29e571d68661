# =============================================================================
# picabo_acq.eco.tcl
# Routed-timing repair of the ECO stage
# =============================================================================

# Sourced inside a procedure, so the flow's settings are read as globals
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::eco_rules]
