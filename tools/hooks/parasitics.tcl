# =============================================================================
# parasitics.tcl
# Extraction engine and estimates, both levels
# =============================================================================

# Sourced inside a procedure, so the flow's settings are read as globals.
# The engine of commit e6c046fa reads each layer's wires as the sign-off's
# extraction does, within 1 % but Metal4 (-8 %), and its couplings add up to
# the sign-off's. The current engine read short nets up to 10 % high (Metal2
# +6 %, TopMetal1 +10 %, 0.05 fF more at each Via1), which put the lane's
# endpoints 0.027 ns apart from the sign-off's against 0.019 ns with this one.
set_extraction_version e6c046fa

# Estimates before routing forecast the extraction from its rules
set_extraction_rules_file $::rcx_rules
